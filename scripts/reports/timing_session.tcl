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
foreach pin $sinks {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  if {$early eq "" || $late eq "" || ![llength $clocks]} {
    puts $stream "unclocked [get_full_name $pin] [get_property [$pin instance] ref_name]"
    continue
  }
  puts $stream [format "%s %s %s %.2f %.2f" [join $clocks ,] [get_full_name $pin] \
    [get_property [$pin instance] ref_name] $early $late]
  incr written
}
puts $stream "# complete"
close $stream
say "$written clock pins written"

# write the worst paths into and out of each SRAM
# These are the paths that the SRAMs' scheduled clock offset serves.
say "writing the SRAM paths"
set stream [open $out/sram_paths.txt w]
foreach cell [get_cells *] {
  if {![string match fakeram_* [get_property $cell ref_name]]} continue
  set name [get_full_name $cell]
  foreach {direction option} {into -to out_of -from} {
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths $option $cell -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      set slack none
      foreach end $ends {
        set value [get_property $end slack]
        if {$slack eq "none" || $value < $slack} {
          set slack $value
        }
      }
      puts $stream "$name $direction $check $slack"
    }
  }
}
puts $stream "# complete"
close $stream

set stream [open $out/session.done w]
puts $stream "$view $corner $mode [llength $sinks]"
close $stream
say "done"
