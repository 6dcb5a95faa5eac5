# Timing session for the flat and the top-alone reports

# Each session loads one corner and one mode, and writes the slack lists and
# the clock arrival at every sink to SESSION_OUT for the report scripts.
set started [clock seconds]
proc say {message} {
  puts [format "timing_session: %4d s  %s" [expr {[clock seconds] - $::started}] $message]
}

proc stop {message} {
  puts "timing_session: FAIL $message"
  exit 1
}

foreach name {SESSION_VIEW SESSION_CORNER SESSION_MODE SESSION_LIBS SESSION_SDC SESSION_OUT
              SESSION_TOP_VERILOG SESSION_TOP_SPEF SESSION_PARTITIONS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
set view $::env(SESSION_VIEW)
set corner $::env(SESSION_CORNER)
set mode $::env(SESSION_MODE)
set out $::env(SESSION_OUT)
set partitions $::env(SESSION_PARTITIONS)
if {$view eq "flat"} {
  set inputs [list $::env(SESSION_PARTITION_VERILOG) $::env(SESSION_PARTITION_SPEF)]
} elseif {$view eq "abstract"} {
  set inputs [list $::env(SESSION_PARTITION_LIB)]
} else {
  stop "unknown view $view (flat or abstract)"
}
foreach file [concat $::env(SESSION_LIBS) $::env(SESSION_SDC) $::env(SESSION_TOP_VERILOG) $::env(SESSION_TOP_SPEF) $inputs] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
file mkdir $out
file delete -force $out/session.done
say "$view view, corner $corner, mode $mode"

# read the cells and the netlists
# Run a reading command, or stop with its message.
proc read_or_stop {args} {
  if {[catch {uplevel 1 $args} message]} {
    stop "cannot read [lindex $args end]: [string trim $message]"
  }
}

foreach lib $::env(SESSION_LIBS) {
  read_or_stop read_liberty $lib
}
if {$view eq "abstract"} {
  read_or_stop read_liberty $::env(SESSION_PARTITION_LIB)
}
read_or_stop read_verilog $::env(SESSION_TOP_VERILOG)
if {$view eq "flat"} {
  read_or_stop read_verilog $::env(SESSION_PARTITION_VERILOG)
}
if {[catch {link_design -no_black_boxes tru_top} linked] || !$linked} {
  stop "tru_top did not link ($linked)"
}

# make sure that each partition is there, as a netlist or as its view
foreach partition $partitions {
  set cell [get_cells -quiet $partition]
  if {[llength $cell] != 1} {
    stop "no instance $partition in tru_top"
  }
  if {$view eq "flat"} {
    set leaves [llength [get_cells -quiet $partition/*]]
    if {$leaves == 0} {
      stop "$partition has no cells, the partition netlist did not link"
    }
    say "$partition holds $leaves cells"
  } elseif {[get_property $cell is_hierarchical]} {
    stop "$partition is a netlist, not the partition view"
  }
}

# read the parasitics, the partition's once for each copy
say "reading $::env(SESSION_TOP_SPEF)"
read_or_stop read_spef $::env(SESSION_TOP_SPEF)
if {$view eq "flat"} {
  foreach partition $partitions {
    say "reading $::env(SESSION_PARTITION_SPEF) for $partition"
    read_or_stop read_spef -path $partition $::env(SESSION_PARTITION_SPEF)
  }
}
report_parasitic_annotation -report_unannotated > $out/annotation.txt

# count the loads of each driver left without parasitics
# An unused port has no wire to annotate, so only a driver with loads
# matters. The driver's own pin is on its net and is not counted.
set stream [open $out/annotation.txt]
set listed [split [read $stream] \n]
close $stream
set stream [open $out/unannotated.txt w]
foreach line $listed {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } elseif {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    stop "no port or pin $name, which the annotation report names"
  }
  set loads 0
  if {[llength $net]} {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_full_name $pin] ne $name} {
        incr loads
      }
    }
  }
  puts $stream "$name $loads"
}
puts $stream "# complete"
close $stream

# read the constraints with the clocks propagated
set ::clock_tree_built 1
foreach sdc $::env(SESSION_SDC) {
  say "reading $sdc"
  read_or_stop source $sdc
}
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] == 0} {
  stop "the constraints define no clock"
}

# write the slack of every group
# The worst endpoints of each group, whatever their slack, and then every
# violating endpoint, once each, for the total.
# Each list ends on a line of its own, so that a cut list is seen.
proc close_list {path} {
  set stream [open $path a]
  puts $stream "# complete"
  close $stream
}

foreach {check delay} {setup max hold min} {
  say "writing $check slack"
  report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -format end -digits 2 > $out/${check}_worst.txt
  close_list $out/${check}_worst.txt
  report_checks -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -slack_max 0 -format end -digits 2 > $out/${check}_violators.txt
  close_list $out/${check}_violators.txt
  report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 2 > $out/${check}_paths.txt
}

# write the clock arrival at every sink
# Latency is taken midway between the early and the late arrival of the
# rising edge, so the 5% derates fall out of it. SRAM clock pins are listed
# as well, since the SRAMs have no sequential cells in their views.
say "writing the clock arrival at the sinks"
set sinks [all_registers -clock_pins]
foreach cell [get_cells *] {
  if {![string match fakeram_* [get_property $cell ref_name]]} continue
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "clk" && [lsearch -exact $sinks $pin] < 0} {
      lappend sinks $pin
    }
  }
}
set stream [open $out/latency.txt w]
set written 0
set sram_clocks {}
set domains {}
foreach pin $sinks {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  if {$early eq "" || $late eq "" || ![llength $clocks]} {
    puts $stream "unclocked [get_full_name $pin] [get_property [$pin instance] ref_name]"
    continue
  }
  set ref [get_property [$pin instance] ref_name]
  puts $stream [format "%s %s %s %.2f %.2f" [join $clocks ,] [get_full_name $pin] $ref $early $late]
  incr written

  # Sum the domains' registers for the nominal arrival. A register without a
  # finite arrival is left out, which in the scan mode is most of them, so
  # the schedule is taken from the functional mode.
  if {[llength $clocks] != 1 || abs($early) > 1e9 || abs($late) > 1e9} continue
  if {[string match fakeram_* $ref]} {
    dict set sram_clocks [get_full_name $pin] [list $clocks $early $late]
  } else {
    dict update domains $clocks sums {
      lassign [expr {[info exists sums] ? $sums : {0 0.0 0.0}}] count early_sum late_sum
      set sums [list [incr count] [expr {$early_sum + $early}] [expr {$late_sum + $late}]]
    }
  }
}
puts $stream "# complete"
close $stream
say "$written clock pins written"

# write the worst paths into and out of each SRAM
# These are the paths that the SRAMs' scheduled clock offset serves. Each
# line names the far end of the worst path: its start into the SRAM, its end
# out of it.
proc write_sram_paths {path} {
  set stream [open $path w]
  foreach cell [get_cells *] {
    if {![string match fakeram_* [get_property $cell ref_name]]} continue
    set name [get_full_name $cell]
    foreach {direction option far_end} {into -to startpoint out_of -from endpoint} {
      foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths $option $cell -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        set slack none
        set far none
        foreach end $ends {
          set value [get_property $end slack]
          if {$slack eq "none" || $value < $slack} {
            set slack $value
            set far [get_full_name [get_property $end $far_end]]
          }
        }
        puts $stream "$name $direction $check $slack $far"
      }
    }
  }
  puts $stream "# complete"
  close $stream
}

say "writing the SRAM paths"
write_sram_paths $out/sram_paths.txt

# time the SRAM paths again with the offsets taken out
# Only the flat view holds every register of a domain, so only it has the
# nominal arrival. A latency set on a pin replaces the propagated one and
# loses the tree's common-path credit, so the paths are timed once with each
# SRAM clock at its own arrival and once at the nominal, and the report takes
# the difference of the two.
if {$view eq "flat"} {
  set stream [open $out/nominal.txt w]
  dict for {clock sums} $domains {
    lassign $sums count early_sum late_sum
    puts $stream [format "%s %d %.2f %.2f" $clock $count [expr {$early_sum / $count}] [expr {$late_sum / $count}]]
  }
  puts $stream "# complete"
  close $stream

  say "writing the SRAM paths with each SRAM clock at its own arrival"
  dict for {name arrival} $sram_clocks {
    lassign $arrival clock early late
    set_clock_latency -min $early [get_pins $name]
    set_clock_latency -max $late [get_pins $name]
  }
  write_sram_paths $out/sram_paths_own.txt

  set missing {}
  dict for {name arrival} $sram_clocks {
    if {![dict exists $domains [lindex $arrival 0]]} {
      lappend missing [lindex $arrival 0]
    }
  }
  if {[llength $missing]} {
    say "no finite register arrival on [join [lsort -unique $missing] {, }], so no nominal pass"
  } else {
    say "writing the SRAM paths with each SRAM clock at the nominal arrival"
    dict for {name arrival} $sram_clocks {
      lassign [dict get $domains [lindex $arrival 0]] count early_sum late_sum
      set_clock_latency -min [expr {$early_sum / $count}] [get_pins $name]
      set_clock_latency -max [expr {$late_sum / $count}] [get_pins $name]
    }
    write_sram_paths $out/sram_paths_nominal.txt
  }
}

set stream [open $out/session.done w]
puts $stream "$view $corner $mode [llength $sinks]"
close $stream
say "done"
