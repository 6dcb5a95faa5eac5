# Hold buffers of a level

set report_name hold_buffers
source [file join [file dirname [info script]] database.tcl]
need_env {REPORT_LEVEL REPORT_ODB HOLD_BUDGET HOLD_PREFIX HOLD_CROSSING}
set budget $::env(HOLD_BUDGET)
load_database $::env(REPORT_ODB)
sort_instances

# find the hold buffers
# The resizer names each buffer of its hold repair with the prefix and a
# number (hold123). Registers from the RTL can share the word (hold_addr),
# so only a buffer with exactly that name form counts.
set pattern "^$::env(HOLD_PREFIX)\[0-9\]+\$"
set buffers {}
set odd {}
foreach inst $::cells {
  if {![regexp $pattern [$inst getName]]} continue
  if {[regexp {^(BUF|HB|DLY|CKBUF)} [[$inst getMaster] getName]]} {
    dict set buffers $inst 1
  } else {
    lappend odd $inst
  }
}
foreach inst $odd {
  fail "[$inst getName] carries the hold prefix but is a [[$inst getMaster] getName], not a buffer"
}

# Return the class of a sink that a chain of hold buffers ends on.
proc sink_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set master_name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match fakeram_* $master_name]} {
    return sram
  }
  if {[$master isBlock]} {
    return partition
  }
  if {[regexp {^(SDF|DFF|ASYNC)} $master_name]} {
    if {$pin eq "SI"} {
      return scan
    }
    set name [string map {\\ ""} [$inst getName]]
    regsub {\$.*$} $name {} name
    if {[regexp $::env(HOLD_CROSSING) $name]} {
      return crossing
    }
  }
  return other
}

# follow each chain from its first buffer to the sinks it ends on
# Plain buffers after the chain (port, repair and tree buffers) are walked
# through to the cells behind them. A chain is counted under the first class
# that one of its sinks has, in the order below.
set classes {sram crossing scan partition other}
foreach class $classes {
  set chain_count($class) 0
  set buffer_count($class) 0
  set buffer_area($class) 0.0
  set example($class) ""
}
set walked 0
dict for {head unused} $buffers {
  set input_net [[$head findITerm A] getNet]
  set driver [expr {$input_net eq "NULL" ? "NULL" : [$input_net getFirstOutput]}]
  if {$driver ne "NULL" && [dict exists $buffers [$driver getInst]]} continue

  set members {}
  set through {}
  set found {}
  set sinks {}
  set seen {}
  set queue [list $head]
  set in_chain 1
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    if {[dict exists $seen $inst]} continue
    dict set seen $inst 1
    if {$in_chain} {
      lappend members $inst
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[dict exists $buffers $load]} {
        # A hold buffer behind a plain one starts a chain of its own.
        if {$in_chain} {
          lappend queue $load
        }
      } elseif {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
        lappend through $load
      } else {
        lappend found [sink_class $iterm]
        lappend sinks "[$iterm getInst] [[$iterm getMTerm] getName]"
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend found other
      lappend sinks "port [[lindex [$net getBTerms] 0] getName]"
    }
    if {![llength $queue] && [llength $through]} {
      set queue $through
      set through {}
      set in_chain 0
    }
  }
  set class other
  foreach candidate $classes {
    if {$candidate in $found} {
      set class $candidate
      break
    }
  }
  incr chain_count($class)
  incr buffer_count($class) [llength $members]
  set buffer_area($class) [expr {$buffer_area($class) + [area_sum $members]}]
  if {$example($class) eq "" && [llength $sinks]} {
    lassign [lindex $sinks 0] sink_inst sink_pin
    set example($class) [string map {\\ ""} [expr {$sink_inst eq "port" ? "port $sink_pin" : "[$sink_inst getName]/$sink_pin"}]]
  }
  incr walked [llength $members]
}
if {$walked != [dict size $buffers]} {
  fail "[expr {[dict size $buffers] - $walked}] hold buffers lie on a loop of hold buffers and were not walked"
}

# compare the area with the budget
set cell_area [area_sum [concat $::cells $::taps]]
set hold_area [area_sum [dict keys $buffers]]
set share [expr {100.0 * $hold_area / $cell_area}]
set masters {}
dict for {inst unused} $buffers {
  dict incr masters [[$inst getMaster] getName]
}
say [format "%d hold buffers, %.2f um2, of %.1f um2 of standard cells and taps" [dict size $buffers] $hold_area $cell_area]
dict for {master count} $masters {
  say [format "  %6d %s" $count $master]
}
say "by what each chain ends on:"
foreach class $classes {
  say [format "  %-9s %5d chains %6d buffers %8.2f um2  %s" $class $chain_count($class) $buffer_count($class) \
    $buffer_area($class) [expr {$example($class) eq "" ? "" : "(e.g. $example($class))"}]]
}

set line [format "hold buffers %s %d, %.2f um2, %.2f%% of %.1f um2, target under %s%% (%s)" $::env(REPORT_LEVEL) \
  [dict size $buffers] $hold_area $share $cell_area $budget [file tail $::env(REPORT_ODB)]]
if {$share < $budget} {
  ok $line
} else {
  fail $line
}
finish
