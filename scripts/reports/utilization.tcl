# Utilization of a level at the floorplan or after routing

set report_name utilization
source [file join [file dirname [info script]] database.tcl]
need_env {REPORT_LEVEL REPORT_ODB REPORT_STAGE REPORT_TARGETS}
set stage $::env(REPORT_STAGE)
if {$stage ni {start routed}} {
  stop "REPORT_STAGE is $stage, not start or routed"
}
if {![file readable $::env(REPORT_TARGETS)]} {
  stop "cannot read targets $::env(REPORT_TARGETS)"
}
source $::env(REPORT_TARGETS)
load_database $::env(REPORT_ODB)
sort_instances
set core [$::block getCoreArea]
set input "$::env(REPORT_LEVEL) [file tail $::env(REPORT_ODB)]"

# The definitions are those of the floorplan check. A partition counts its
# cells, taps and macros over its core. The top counts the cells and taps in
# its center region, between the two inner partitions, over the region's
# placeable area, which is its core area less the macros in it, a keep-out
# along each macro's pin face and any hard placement blockage. Cells outside
# the center are reported apart, by region.
proc centre_in {inst x_low x_high y_low y_high} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high}]
}

set scope [expr {[info exists targets(utilization_scope)] ? $targets(utilization_scope) : "core"}]
set placed 0
foreach inst $::cells {
  if {[$inst isPlaced]} {
    incr placed
  }
}
say "[llength $::cells] cells ($placed placed), [llength $::taps] taps, [llength $::macros] macros, $::fill fill and decap cells left out"

if {$scope eq "core"} {
  set area [area_sum [concat $::cells $::taps $::macros]]
  set free [expr {[um [$core dx]] * [um [$core dy]]}]
  say [format "core %.2f x %.2f um" [um [$core dx]] [um [$core dy]]]
} elseif {$scope eq "center"} {
  lassign $targets(center_between) west_name east_name
  set west [$::block findInst $west_name]
  set east [$::block findInst $east_name]
  if {$west eq "NULL" || $east eq "NULL"} {
    stop "no instance $west_name or $east_name to bound the center"
  }
  set x_low [[$west getBBox] xMax]
  set x_high [[$east getBBox] xMin]
  set y_low [$core yMin]
  set y_high [$core yMax]
  set free [expr {[um [expr {$x_high - $x_low}]] * [um [expr {$y_high - $y_low}]]}]
  say [format "center region %.2f to %.2f um, %.2f x %.2f um" [um $x_low] [um $x_high] \
    [um [expr {$x_high - $x_low}]] [um [expr {$y_high - $y_low}]]]
  set macro_area 0.0
  set keepout_area 0.0
  foreach macro $::macros {
    if {![centre_in $macro $x_low $x_high $y_low $y_high]} continue
    set macro_area [expr {$macro_area + [um2 $macro]}]
    set pins 0
    foreach iterm [$macro getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        incr pins
      }
    }
    if {$pins} {
      set keepout_area [expr {$keepout_area + $targets(sram_pin_keepout) * [um [[$macro getBBox] getDY]]}]
    }
  }
  set channel_area 0.0
  foreach blockage [$::block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    set dx [expr {min([$box xMax], $x_high) - max([$box xMin], $x_low)}]
    set dy [expr {min([$box yMax], $y_high) - max([$box yMin], $y_low)}]
    if {$dx > 0 && $dy > 0} {
      set channel_area [expr {$channel_area + [um $dx] * [um $dy]}]
    }
  }
  set free [expr {$free - $macro_area - $keepout_area - $channel_area}]
  say [format "less %.1f um2 of macros, %.1f um2 of pin keep-outs and %.1f um2 of routing channels" \
    $macro_area $keepout_area $channel_area]

  set area 0.0
  set outside {}
  foreach inst [concat $::cells $::taps] {
    if {[$inst isPlaced] && ![centre_in $inst $x_low $x_high $y_low $y_high]} {
      lappend outside $inst
    } else {
      set area [expr {$area + [um2 $inst]}]
    }
  }

  # report the channels and edge strips apart
  set partitions {}
  foreach macro $::macros {
    if {[[$macro getMaster] getName] eq [[$west getMaster] getName]} {
      lappend partitions [list [[$macro getBBox] xMin] $macro]
    }
  }
  set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
  set regions {}
  for {set i 0} {$i + 1 < [llength $partitions]} {incr i} {
    set left [[lindex $partitions $i] getBBox]
    set right [[lindex $partitions [expr {$i + 1}]] getBBox]
    if {[$left xMax] < [$right xMin] && [$left xMax] != $x_low} {
      lappend regions "channel [[lindex $partitions $i] getName] to [[lindex $partitions [expr {$i + 1}]] getName]" \
        [list [$left xMax] [$core yMin] [$right xMin] [$core yMax]]
    }
  }
  set strip_area 0.0
  set strip_cells 0
  foreach {name bounds} $regions {
    lassign $bounds left bottom right top
    set used 0.0
    set count 0
    foreach inst $outside {
      if {[centre_in $inst $left $right $bottom $top]} {
        set used [expr {$used + [um2 $inst]}]
        incr count
      }
    }
    set region_area [expr {[um [expr {$right - $left}]] * [um [expr {$top - $bottom}]]}]
    say [format "%s: %d cells, %.1f um2 of %.1f um2 (%.1f%%)" $name $count $used $region_area [expr {100.0 * $used / $region_area}]]
    set strip_area [expr {$strip_area + $used}]
    incr strip_cells $count
  }
  set edge_area [expr {[area_sum $outside] - $strip_area}]
  say [format "edge strips and partition margins: %d cells, %.1f um2" [expr {[llength $outside] - $strip_cells}] $edge_area]
} else {
  stop "unknown utilization scope $scope in $::env(REPORT_TARGETS)"
}
if {$free <= 0} {
  stop [format "the free area is %.1f um2" $free]
}

set utilization [expr {100.0 * $area / $free}]
set figure [format "%.1f%% (%.1f um2 over %.1f um2, %s)" $utilization $area $free $scope]
if {$stage eq "start"} {
  if {$placed == [llength $::cells] && [llength $::cells] > 0} {
    say "note: every cell is placed, so this is no floorplan database"
  }
  lassign $targets(utilization_start) low high
  set line "starting utilization $::env(REPORT_LEVEL) $figure, target $low to $high% ($input)"
  if {$utilization >= $low && $utilization <= $high} {
    ok $line
  } else {
    fail $line
  }
} else {
  if {$placed != [llength $::cells]} {
    fail "[expr {[llength $::cells] - $placed}] cells of $::env(REPORT_LEVEL) are not placed ($input)"
  }
  # The requirements set no target after routing, so the figure is only
  # held against the ceiling that the floorplan check sets for placement.
  set side [expr {$utilization <= $targets(utilization_placed) ? "within" : "above"}]
  ok "routed utilization $::env(REPORT_LEVEL) $figure, no target after routing, $side the $targets(utilization_placed)% placed ceiling ($input)"
}
finish
