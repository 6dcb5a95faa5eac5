# Clock gate cloning by the place of the registers

# The placer spreads the registers of one clock gate by the logic that they
# serve. In top-place-23 the head-slot gates of the receive stages of
# channels 0 and 1 clocked 91 registers each over 165 to 198 um of the
# center, and six more gates over more than 100 um. The tree builder gave
# each such gate a tree of two levels whose wires crossed the center, and
# the leaf split (clock_leaves.tcl) then hung copies of a leaf buffer on
# those wires (review row 37): one such copy put 103.3 ps at FF into the
# capture clock of a receive-stage register and held back the hold repair.
#
# Before the tree is built, each gate whose sinks spread over more than
# CLOCK_GATE_SPAN um (half the perimeter of their box) is cloned: its sinks
# are cut in two along the longer side of their box, at the widest gap that
# leaves at least a fifth of them (and CLOCK_GATE_MIN_SINKS) on each side,
# or at the middle if none does, and again until each group spreads no more
# than CLOCK_GATE_SPAN or has fewer than twice CLOCK_GATE_MIN_SINKS sinks.
# The gate keeps the group nearest to it, each other group gets a copy of
# the gate on the same clock, enable and test-enable nets, and every gate
# moves to the middle of its group. The gates then drive the same registers
# with the same enable, so the function is unchanged; the enable's net gains
# a load for each copy. The caller legalizes the placement.

proc tru_gate_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc tru_gate_span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Cut a list of {iterm x y} into groups, each no wider than span (in
# database units, half the perimeter) or smaller than twice min_sinks.
proc tru_gate_groups {sinks span min_sinks} {
  set points [lmap sink $sinks {lrange $sink 1 2}]
  lassign [tru_gate_span $points] width height
  set count [llength $sinks]
  if {$width + $height <= $span || $count < 2 * $min_sinks} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set least [expr {max($min_sinks, int(ceil($count / 5.0)))}]
  set cut [expr {$count / 2}]
  set widest -1
  for {set index $least} {$index <= $count - $least} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  concat [tru_gate_groups [lrange $sorted 0 [expr {$cut - 1}]] $span $min_sinks] \
    [tru_gate_groups [lrange $sorted $cut end] $span $min_sinks]
}

proc tru_clone_clock_gates {span_um min_sinks} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {round($span_um * $dbu)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  if {![llength $gates]} {
    error "clock_gates: no clock gate in the design"
  }
  set cloned 0
  set copies 0
  foreach gate $gates {
    set output [$gate findITerm GCLK]
    set gclk [$output getNet]
    if {$gclk eq "NULL"} continue
    set sinks {}
    foreach iterm [$gclk getITerms] {
      if {$iterm eq $output} continue
      lappend sinks [concat [list $iterm] [tru_gate_point $iterm]]
    }
    if {![llength $sinks]} continue
    set groups [tru_gate_groups $sinks $span $min_sinks]
    if {[llength $groups] < 2} continue

    # the gate keeps the group whose middle lies nearest to it
    lassign [tru_gate_point $output] gate_x gate_y
    set middles {}
    set nearest 0
    set nearest_distance {}
    foreach group $groups {
      set count [llength $group]
      set mid_x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double($count))}]
      set mid_y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double($count))}]
      set distance [expr {abs($mid_x - $gate_x) + abs($mid_y - $gate_y)}]
      if {$nearest_distance eq "" || $distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest [llength $middles]
      }
      lappend middles [list $mid_x $mid_y]
    }

    set number 0
    foreach group $groups middle $middles {
      if {$number == $nearest} {
        set cell $gate
      } else {
        set cell [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$number"]
        foreach iterm [$gate getITerms] {
          if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
          set net [$iterm getNet]
          if {[$net getSigType] in {POWER GROUND}} continue
          [$cell findITerm [[$iterm getMTerm] getName]] connect $net
        }
        set net [odb::dbNet_create $block "[$gclk getName]_clone_$number"]
        $net setSigType [$gclk getSigType]
        [$cell findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      lassign $middle mid_x mid_y
      $cell setLocation [expr {$mid_x - [[$cell getMaster] getWidth] / 2}] [expr {$mid_y - $mid_y % $row_height}]
      $cell setPlacementStatus PLACED
      incr number
    }
    incr cloned
    puts [format "clock_gates: %s drove %d sinks over %.1f um; %d groups" [$gate getName] [llength $sinks] \
      [expr {([tcl::mathop::+ {*}[tru_gate_span [lmap sink $sinks {lrange $sink 1 2}]]]) / double($dbu)}] [llength $groups]]
  }
  puts "clock_gates: [llength $gates] clock gates, $cloned cloned, $copies copies added"
  return $copies
}
