# Flow check of constraints, macros and supplies

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(SDC_FILE)}]
puts "check_flow: [file tail $::env(CHECK_ODB)] with [file tail $sdc]"

set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "check_flow: FAIL $message"
}

# Read the SDC, recording every pattern that matches nothing
# The queries are wrapped only while the SDC is read, so that the tool's own
# use of them stays as it is. Each pattern of a query is tried alone, because
# one that matches can hide another that does not.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
foreach query $queries {
  rename ::$query ::plain_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::plain_QUERY {*}$args]
    if {"-quiet" in $args} {
      return $found
    }
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set arg [lindex $args $i]
      if {$arg in {-filter -of_objects}} {
        lappend options $arg [lindex $args [incr i]]
      } elseif {[string match -* $arg]} {
        lappend options $arg
      } else {
        lappend patterns {*}$arg
      }
    }
    foreach pattern $patterns {
      if {![llength [::plain_QUERY {*}$options -quiet $pattern]]} {
        lappend ::unmatched "QUERY $pattern"
      }
    }
    if {![llength $patterns] && ![llength $found]} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $sdc
foreach query $queries {
  rename ::$query {}
  rename ::plain_$query ::$query
}
foreach query $unmatched {
  fail "the SDC's $query matches nothing"
}
if {![llength $unmatched]} {
  puts "check_flow: ok   every name in the SDC matches"
}

# Find the ports that a false path or a max delay of their own starts from,
# in the constraints as the tool holds them, so that an endpoint fed only by
# such ports counts as excepted rather than unconstrained. check_setup lists
# an endpoint of an unclocked port although a max delay from the port times
# it, as for a reset port into a plain synchronizer.
set written [file join [file dirname $::env(CHECK_ODB)] check_flow_written.sdc]
write_sdc $written
set stream [open $written]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
file delete $written
set false_from {}
foreach command [split $text "\n"] {
  if {([regexp {^set_false_path\s+-from\s+(.*)$} [string trim $command] -> rest]
       || [regexp {^set_max_delay\s+(?:-ignore_clock_latency\s+)?-from\s+(.*)$} [string trim $command] -> rest])
      && ![regexp -- {-(to|through|setup|hold|rise|fall)\M} $rest]} {
    foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $rest] {
      lappend false_from $port
    }
  }
}

# check for unconstrained endpoints and other gaps
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set report [sta::redirect_string_end]
set gaps 0
set excepted 0
set section ""
foreach line [split $report "\n"] {
  if {[string match Warning* $line]} {
    set section [expr {[string match "*unconstrained endpoints*" $line] ? "endpoints" : "other"}]
    if {$section eq "other"} {
      fail [string trim $line]
      incr gaps
    }
  } elseif {$section eq "endpoints" && [string trim $line] ne ""} {
    # An endpoint passes only if every start point of its fan-in is a port
    # that an explicit false path or max delay starts from.
    set endpoint [string trim $line]
    set object [get_pins -quiet $endpoint]
    if {![llength $object]} {
      set object [get_ports -quiet $endpoint]
    }
    if {![llength $object]} {
      fail "unconstrained endpoint $endpoint, which the check cannot find"
      incr gaps
      continue
    }
    set starts [get_fanin -to $object -startpoints_only -flat]
    set outside {}
    foreach start $starts {
      if {[get_full_name $start] ni $false_from} {
        lappend outside [get_full_name $start]
      }
    }
    if {[llength $starts] && ![llength $outside]} {
      incr excepted
    } else {
      incr gaps
      if {$gaps <= 20} {
        fail "unconstrained endpoint $endpoint"
      }
    }
  }
}
if {$gaps > 20} {
  fail "[expr {$gaps - 20}] more unconstrained endpoints"
}
if {$gaps == 0} {
  puts "check_flow: ok   no unconstrained endpoint, unclocked register or loop ($excepted endpoints fed only by false-path or max-delay ports)"
}

# check the macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {![$macro isFixed]} {
    fail "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$macro getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    fail "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMax] > [$second xMin] && [$second xMax] > [$first xMin] &&
        [$first yMax] > [$second yMin] && [$second yMax] > [$first yMin]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "check_flow: ok   [llength $macros] macros checked"

# check the supplies
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$loose > 10} {
  fail "[expr {$loose - 10}] more supply pins unconnected"
}

# Check the grid alone while the cells are not yet legal, because until then
# they need not sit on the rails.
set grid_args {}
if {[catch {check_placement}]} {
  set grid_args -floorplanning
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![llength [$net getBTerms]]} {
    fail "supply $net_name has no pin"
    continue
  }
  if {[catch {check_power_grid -net $net_name {*}$grid_args} result] || !$result} {
    fail "supply $net_name does not pass check_power_grid $grid_args"
  }
}
if {$loose == 0} {
  puts "check_flow: ok   every supply pin connected"
}

if {$failures} {
  puts "check_flow: $failures FAILED"
  exit 1
}
puts "check_flow: PASSED"
