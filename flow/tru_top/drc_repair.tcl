# TRU top: route again the nets of the detailed route's last violations

# Sourced before the filler cells (PRE_FILLCELL_TCL), on the routed database
# that the route stage wrote. The detailed route of top-route-9 stood at ten
# violations from its 17th pass on, all in the column between banks 2 and 3,
# where signal wires on M6 meet the M6 pads of the grid's stacks from M5 to
# M8 and the rails on M3 and M4 (runs/tru_top_route_9.rst). The route stage
# now stops after 17 passes (DETAILED_ROUTE_END_ITERATION), and this step
# destroys the wires of every signal net that the stage's last report names,
# and of every other signal net with a global-route guide within
# DRC_REPAIR_HALO um of a violation on its layer, so that the nets start
# again from their guides with room around them. Clock nets keep their wires
# unless a violation names them. It then runs the detailed
# route once more. A report line that does not parse, a violation with no
# signal net near it, or a route that stops is an error: the stage fails.
# DRC_REPAIR_DRY_RUN = 1 stops after choosing the nets.

set drc_repair_report $::env(REPORTS_DIR)/5_route_drc.rpt
set drc_repair_out $::env(REPORTS_DIR)/5_4_drc_repair.rpt
if {![info exists ::env(DRC_REPAIR_HALO)]} {
  set ::env(DRC_REPAIR_HALO) 0.3
}
if {![info exists ::env(DRC_REPAIR_END_ITERATION)]} {
  set ::env(DRC_REPAIR_END_ITERATION) 20
}

# the violations of a detailed route report
# Each is three lines: its type, its sources and its box with the layer.
proc drc_repair_read {path} {
  if {![file readable $path]} {
    error "drc_repair: cannot read $path"
  }
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set violations {}
  set type ""
  set srcs {}
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      set srcs {}
    } elseif {[regexp {^srcs: (.*)$} $line -> src_text]} {
      set srcs [regexp -all -inline {\S+} $src_text]
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                 $line -> x1 y1 x2 y2 layer]} {
      if {$type eq ""} {
        error "drc_repair: $path line $number: a box without its violation type"
      }
      lappend violations [list $type $srcs $x1 $y1 $x2 $y2 $layer]
      set type ""
      set srcs {}
    } else {
      error "drc_repair: $path line $number does not parse: $line"
    }
  }
  return $violations
}

proc drc_repair_signal {net} {
  return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]}]
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(DRC_REPAIR_HALO) * $dbu)}]

set violations [drc_repair_read $drc_repair_report]
puts "drc_repair: [llength $violations] violations in $drc_repair_report"

if {[llength $violations] > 0} {
  # the windows, each with the routing levels that it covers
  set windows {}
  set repair_nets [dict create]
  foreach violation $violations {
    lassign $violation type srcs x1 y1 x2 y2 layer_name
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "drc_repair: layer $layer_name of a violation not in the technology"
    }
    set level [$layer getRoutingLevel]
    lappend windows [list [expr {round($x1 * $dbu) - $halo}] [expr {round($y1 * $dbu) - $halo}] \
                       [expr {round($x2 * $dbu) + $halo}] [expr {round($y2 * $dbu) + $halo}] \
                       $level]
    foreach src $srcs {
      if {[regexp {^net:(.+)$} $src -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "drc_repair: net $name of a violation not in the database"
        }
        if {[drc_repair_signal $net]} {
          dict set repair_nets $name 1
        }
      }
    }
  }
  set named [dict size $repair_nets]

  # the signal nets whose guides come near a violation
  set guided 0
  foreach net [$block getNets] {
    if {![drc_repair_signal $net] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach guide [$net getGuides] {
      incr guided
      set box [$guide getBox]
      set level [[$guide getLayer] getRoutingLevel]
      foreach window $windows {
        lassign $window wx1 wy1 wx2 wy2 window_level
        if {$level == $window_level &&
            [$box xMin] <= $wx2 && [$box xMax] >= $wx1 &&
            [$box yMin] <= $wy2 && [$box yMax] >= $wy1} {
          dict set repair_nets [$net getName] 1
          break
        }
      }
    }
  }
  if {$guided == 0} {
    error "drc_repair: the database holds no global-route guides"
  }
  if {[dict size $repair_nets] == 0} {
    error "drc_repair: no signal net at any of the [llength $violations] violations"
  }

  if {[info exists ::env(DRC_REPAIR_DRY_RUN)] && $::env(DRC_REPAIR_DRY_RUN)} {
    puts "drc_repair: dry run, $named signal nets named by the violations and\
          [dict size $repair_nets] with those whose guides lie within $::env(DRC_REPAIR_HALO) um"
    puts "drc_repair: nets [lsort [dict keys $repair_nets]]"
    return
  }
  set destroyed 0
  foreach name [dict keys $repair_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "drc_repair: $named signal nets named by the violations, [dict size $repair_nets] with those\
        whose guides lie within $::env(DRC_REPAIR_HALO) um; wires of $destroyed destroyed"

  file delete -force $drc_repair_out
  detailed_route -output_drc $drc_repair_out -droute_end_iter $::env(DRC_REPAIR_END_ITERATION) -verbose 1
  set left [drc_repair_read $drc_repair_out]
  puts "drc_repair: [llength $left] violations after the route again ($drc_repair_out)"
  check_antennas
  if {![design_is_routed]} {
    error "drc_repair: nets left unrouted"
  }
}
