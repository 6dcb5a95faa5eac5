# Hold cells of a level

set report_name hold_buffers
source [file join [file dirname [info script]] database.tcl]
need_env {REPORT_LEVEL REPORT_ODB HOLD_BUDGET HOLD_PREFIX HOLD_FIFO HOLD_CROSSBAR}
set budget $::env(HOLD_BUDGET)
load_database $::env(REPORT_ODB)
sort_instances

set rule "A hold cell is every delay cell (HB*) on a signal net that is not a port's own buffer, whatever its name, every plain buffer (BUF*) on a signal net that a counted delay cell drives, and every plain buffer on a signal net that carries the hold resolver's name ($::env(HOLD_PREFIX)<number>): hold repair uses plain buffers where no delay cell is allowed, as at global route."
say "rule: $rule"
say "A port's own buffer is the plain buffer furthest from the port in the run of single-load buffers and delay cells at the port, or, in a run without one, the cell furthest from an input port or the cell that drives an output port."

# Return the class of a master: delay, buffer or other.
proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(HB|DLY)} $master]} {
    return delay
  }
  if {[regexp {^BUF} $master]} {
    return buffer
  }
  return other
}

# Return the input and output nets of a buffer or delay cell.
proc cell_nets {inst} {
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  if {$input eq "NULL" || $output eq "NULL"} {
    return {NULL NULL}
  }
  return [list [$input getNet] [$output getNet]]
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Return the buffers that the ports of a block own.
# The run at each port holds the single-load buffers and delay cells in
# series with it. Hold repair puts delay cells on either side of a port
# buffer, and the partition's port buffers are delay cells themselves, so
# the port buffer is found by kind first and by position second.
proc port_buffers {block} {
  set owned {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set run {}
    if {[$bterm getIoType] eq "INPUT"} {
      while {1} {
        set loads [signal_loads $net]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {[cell_kind $inst] eq "other" || $inst in $run} break
        lappend run $inst
        set net [lindex [cell_nets $inst] 1]
        if {$net eq "NULL"} break
      }
    } else {
      while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[cell_kind $inst] eq "other" || $inst in $run} break
        lappend run $inst
        set net [lindex [cell_nets $inst] 0]
        if {$net eq "NULL" || [llength [signal_loads $net]] != 1} break
      }
    }
    if {![llength $run]} continue
    set own [lindex $run [expr {[$bterm getIoType] eq "INPUT" ? "end" : 0}]]
    foreach inst [lreverse $run] {
      if {[cell_kind $inst] eq "buffer"} {
        set own $inst
        break
      }
    }
    dict set owned $own [$bterm getName]
  }
  return $owned
}

# Return the hold cells of a block, by the rule above.
proc hold_cells {block cells} {
  set owned [port_buffers $block]
  set delays {}
  set buffers {}
  foreach inst $cells {
    set kind [cell_kind $inst]
    if {$kind eq "other" || [dict exists $owned $inst]} continue
    lassign [cell_nets $inst] input output
    if {$input eq "NULL" || $output eq "NULL"} continue
    if {[$input getSigType] eq "CLOCK" || [$output getSigType] eq "CLOCK"} continue
    if {$kind eq "delay"} {
      dict set delays $inst 1
    } else {
      lappend buffers $inst
    }
  }
  set found $delays
  set named_pattern "^$::env(HOLD_PREFIX)\[0-9\]+\$"
  foreach inst $buffers {
    set driver [[lindex [cell_nets $inst] 0] getFirstOutput]
    if {$driver ne "NULL" && [dict exists $delays [$driver getInst]]} {
      dict set found $inst 1
    } elseif {[regexp $named_pattern [$inst getName]]} {
      dict set found $inst 1
    }
  }
  return [list $found [dict size $owned]]
}

proc clean_name {name} {
  set name [string map {\\ ""} $name]
  regsub {\$.*$} $name {} name
  return $name
}

proc is_endpoint {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC|DHL|DLL|ICG)} [$master getName]]}]
}

# Return the class of an endpoint pin, and a name for it.
# A partition pin at the top is followed into the partition's own database
# when there is one.
proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  set name [clean_name [$inst getName]]
  if {[string match fakeram_* [$master getName]]} {
    return [list sram $name/$pin]
  }
  if {[$master isBlock]} {
    if {[info exists ::partition_block] && [$master getName] eq [$::partition_block getName]} {
      return [partition_pin_class $pin "[$inst getName]/"]
    }
    return [list other $name/$pin]
  }
  if {$pin eq "SI"} {
    return [list scan $name/$pin]
  }
  if {[regexp $::env(HOLD_FIFO) $name]} {
    return [list fifo $name/$pin]
  }
  if {[regexp $::env(HOLD_CROSSBAR) $name]} {
    return [list crossbar $name/$pin]
  }
  return [list other $name/$pin]
}

# Walk from some load pins through buffers and logic to the nearest
# endpoints, and return their classes and names.
# A hold path is short, so the first level of the cone that reaches an
# endpoint decides. A cone that reaches none in a dozen levels is other.
proc nearest_ends {loads} {
  set seen {}
  set level $loads
  for {set depth 0} {$depth < 12 && [llength $level]} {incr depth} {
    set ends {}
    set next {}
    foreach iterm $level {
      set inst [$iterm getInst]
      if {[is_endpoint $inst]} {
        lappend ends [endpoint_class $iterm]
        continue
      }
      if {[dict exists $seen $inst]} continue
      dict set seen $inst 1
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} continue
        set net [$output getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
          lappend ends [list other "port [$bterm getName]"]
        }
        if {[llength $next] < 4000} {
          lappend next {*}[signal_loads $net]
        }
      }
    }
    if {[llength $ends]} {
      return $ends
    }
    set level $next
  }
  return [list [list other "no endpoint within 12 levels"]]
}

proc partition_pin_class {pin prefix} {
  if {![dict exists $::partition_pins $pin]} {
    set bterm [$::partition_block findBTerm $pin]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      dict set ::partition_pins $pin [list other "partition pin $pin"]
    } else {
      dict set ::partition_pins $pin [pick_class [nearest_ends [signal_loads [$bterm getNet]]]]
    }
  }
  lassign [dict get $::partition_pins $pin] class name
  incr ::resolved
  return [list $class $prefix$name]
}

# A chain whose ends fall into several classes is counted under the first
# of them in this order.
set classes {sram fifo crossbar scan other}
array set class_title {
  sram "SRAM inputs"
  fifo "FIFO pointers"
  crossbar "crossbar"
  scan "scan chains"
  other "other"
}

proc pick_class {ends} {
  foreach class $::classes {
    foreach end $ends {
      if {[lindex $end 0] eq $class} {
        return $end
      }
    }
  }
  return [lindex $ends 0]
}

# Count the hold cells of a block by source, and return the figures.
# Each chain runs from a hold cell whose driver is no hold cell through the
# hold cells in series behind it. A hold cell behind a plain buffer starts a
# chain of its own.
proc count_by_source {block cells detail_stream} {
  lassign [hold_cells $block $cells] found port_count
  foreach class $::classes {
    dict set figures $class [list 0 0 0.0 ""]
  }
  set walked 0
  dict for {head unused} $found {
    set driver [[lindex [cell_nets $head] 0] getFirstOutput]
    if {$driver ne "NULL" && [dict exists $found [$driver getInst]]} continue
    set members {}
    set loads {}
    set queue [list $head]
    while {[llength $queue]} {
      set queue [lassign $queue inst]
      if {$inst in $members} continue
      lappend members $inst
      foreach iterm [signal_loads [lindex [cell_nets $inst] 1]] {
        if {[dict exists $found [$iterm getInst]]} {
          lappend queue [$iterm getInst]
        } else {
          lappend loads $iterm
        }
      }
    }
    set output [lindex [cell_nets [lindex $members end]] 1]
    set ends {}
    foreach bterm [$output getBTerms] {
      lappend ends [list other "port [$bterm getName]"]
    }
    if {[llength $loads]} {
      lappend ends {*}[nearest_ends $loads]
    }
    if {![llength $ends]} {
      set ends [list [list other "no load"]]
    }
    lassign [pick_class $ends] class example
    lassign [dict get $figures $class] chains count area first
    set area [expr {$area + [area_sum $members]}]
    if {$first eq ""} {
      set first $example
    }
    dict set figures $class [list [incr chains] [expr {$count + [llength $members]}] $area $first]
    if {$class eq "other"} {
      regsub -all {\[[0-9]+\]} $example {} group
      regsub {^u_channel[0-9]+/} $group {u_channel*/} group
      dict update ::other_ends $::counting groups {
        dict incr groups $group [llength $members]
      }
    }
    incr walked [llength $members]
    if {$detail_stream ne ""} {
      puts $detail_stream "$class [llength $members] [clean_name [$head getName]] $example"
    }
  }
  if {$walked != [dict size $found]} {
    fail "[expr {[dict size $found] - $walked}] hold cells of [$block getName] lie on a loop of hold cells and were not walked"
  }
  return [list $found $port_count $figures]
}

# Print the figures of one level and judge its share.
proc report_level {label found figures cell_area budget database {detailed 1} {judged 1}} {
  set hold_area [area_sum [dict keys $found]]
  set share [expr {100.0 * $hold_area / $cell_area}]
  set masters {}
  dict for {inst unused} $found {
    dict incr masters [[$inst getMaster] getName]
  }
  set allowed [expr {$cell_area * $budget / 100.0}]
  if {$detailed} {
    say [format "%s: %d hold buffers, %.2f um2, of %.1f um2 of standard cells and taps" $label [dict size $found] \
      $hold_area $cell_area]
    dict for {master count} $masters {
      say [format "  %6d %s" $count $master]
    }
    say [format "%s by source, against %.2f um2 (%s%% of the cell area):" $label $allowed $budget]
    say [format "  %-14s %6s %6s %9s %7s %9s" source chains cells um2 "% area" "% budget"]
    foreach class $::classes {
      lassign [dict get $figures $class] chains count area example
      set of_budget [expr {$allowed > 0 ? [format %.1f [expr {100.0 * $area / $allowed}]] : "none"}]
      say [format "  %-14s %6d %6d %9.2f %7.2f %9s  %s" $::class_title($class) $chains $count $area \
        [expr {100.0 * $area / $cell_area}] $of_budget [expr {$example eq "" ? "" : "(e.g. $example)"}]]
    }
    set groups {}
    foreach {name cells} [dict get $::other_ends [expr {$label eq $::env(REPORT_LEVEL) ? "level" : "partition"}]] {
      lappend groups [list $name $cells]
    }
    set largest {}
    foreach group [lrange [lsort -integer -decreasing -index 1 $groups] 0 4] {
      lappend largest "[lindex $group 0] [lindex $group 1]"
    }
    if {[llength $largest]} {
      say "  largest endpoint groups in other, by cells: [join $largest {, }]"
    }
  }
  set line [format "hold buffers %s %d, %.2f um2, %.2f%% of %.1f um2, target under %s%% (%s)" $label \
    [dict size $found] $hold_area $share $cell_area $budget [file tail $database]]
  if {!$judged} {
    return $hold_area
  }
  if {$share < $budget} {
    ok $line
  } else {
    fail $line
  }
  return $hold_area
}

# read the partition's own database
# The top holds each partition as a block, so the copies are counted from the
# partition's database, and a top chain that ends on a partition pin is
# followed inside it.
set partition_copies {}
set ::resolved 0
set ::other_ends {level {} partition {}}
if {[info exists ::env(HOLD_PARTITION_ODB)] && $::env(HOLD_PARTITION_ODB) ne ""} {
  need_env {HOLD_PARTITION_BUDGET}
  set path $::env(HOLD_PARTITION_ODB)
  set partition_db [odb::dbDatabase_create]
  if {![file readable $path] || [catch {odb::read_db $partition_db $path}] || [$partition_db getChip] eq "NULL"} {
    stop "cannot read the partition database $path"
  }
  set ::partition_block [[$partition_db getChip] getBlock]
  set ::partition_pins {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq [$::partition_block getName]} {
      lappend partition_copies [$inst getName]
    }
  }
  if {![llength $partition_copies]} {
    stop "no instance of [$::partition_block getName] in [$::block getName]"
  }
  say "read [file tail $path] ($path), design [$::partition_block getName], placed as [join $partition_copies {, }]"
}

# count this level's hold cells
set detail_stream ""
if {[info exists ::env(REPORT_TEXT)] && $::env(REPORT_TEXT) ne ""} {
  file mkdir [file dirname $::env(REPORT_TEXT)]
  set detail_path [file rootname $::env(REPORT_TEXT)].chains.txt
  set detail_stream [open $detail_path w]
  puts $detail_stream "# class, cells, first cell, nearest endpoint of each chain of [$::block getName]"
}
set ::counting level
lassign [count_by_source $::block $::cells $detail_stream] found port_count figures
say "$port_count port buffers left out"
if {$::resolved} {
  say "$::resolved chains end on partition pins and are classed by what the pin reaches inside the partition"
}

# compare the count with the resolver's names
set pattern "^$::env(HOLD_PREFIX)\[0-9\]+\$"
set named 0
set unnamed {}
foreach inst $::cells {
  set is_named [regexp $pattern [$inst getName]]
  incr named $is_named
  if {$is_named && ![dict exists $found $inst]} {
    fail "[$inst getName] ([[$inst getMaster] getName]) carries the resolver's hold name but is not counted by the rule"
  }
  if {!$is_named && [dict exists $found $inst]} {
    lappend unnamed [clean_name [$inst getName]]
  }
}
say [format "%d of them carry the resolver's hold name (%s<number>), %d do not%s" $named $::env(HOLD_PREFIX) \
  [llength $unnamed] [expr {[llength $unnamed] ? " (e.g. [join [lrange $unnamed 0 2] {, }])" : ""}]]

set cell_area [area_sum [concat $::cells $::taps]]
set top_area [report_level $::env(REPORT_LEVEL) $found $figures $cell_area $budget $::env(REPORT_ODB)]

# count each partition copy
if {[llength $partition_copies]} {
  if {$detail_stream ne ""} {
    puts $detail_stream "# chains of [$::partition_block getName]"
  }
  set partition_cells {}
  set partition_taps {}
  foreach inst [$::partition_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend partition_taps $inst
    } else {
      lappend partition_cells $inst
    }
  }
  set saved [list $::block $::dbu]
  set ::block $::partition_block
  set ::dbu [$::block getDbUnitsPerMicron]
  set ::counting partition
  lassign [count_by_source $::partition_block $partition_cells $detail_stream] partition_found unused partition_figures
  set partition_area [area_sum [concat $partition_cells $partition_taps]]
  report_level [$::partition_block getName] $partition_found $partition_figures $partition_area \
    $::env(HOLD_PARTITION_BUDGET) $::env(HOLD_PARTITION_ODB) 1 0
  set copy_area 0.0
  foreach copy $partition_copies {
    set copy_area [report_level $copy $partition_found $partition_figures $partition_area \
      $::env(HOLD_PARTITION_BUDGET) $::env(HOLD_PARTITION_ODB) 0]
  }
  lassign $saved ::block ::dbu
  set copies [llength $partition_copies]
  set total_cells [expr {$cell_area + $copies * $partition_area}]
  set total_hold [expr {$top_area + $copies * $copy_area}]
  say [format "hierarchy: %d hold buffers, %.2f um2, %.2f%% of %.1f um2 (top and %d partition copies), no target" \
    [expr {[dict size $found] + $copies * [dict size $partition_found]}] $total_hold \
    [expr {100.0 * $total_hold / $total_cells}] $total_cells $copies]
}
if {$detail_stream ne ""} {
  close $detail_stream
}
finish
