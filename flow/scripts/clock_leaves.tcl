# Clock leaf splitting

# Split each leaf net of the built tree whose sinks see more than
# CLOCK_LEAF_SLEW ps of slew at the slow corner, or, with a span given,
# whose box of driver and sinks is more than that many um in half
# perimeter. The tree
# builder left leaves of gated trees whose sinks, spread by the logic they
# serve, lay up to 75 um from a buffer at one end (top-cts-20: 130 clock pins
# over the limit). The sinks are cut in two along their longer spread, where
# the larger of the two halves' spreads is least, a copy of the buffer on the
# same input net takes the far half, and each buffer moves to the middle of
# its own sinks. The cells are legalized by the detailed placement that
# follows timing repair.
proc tru_pin_slew {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    return 0.0
  }
  return [get_property $pin slew_max_rise]
}

proc tru_clock_leaves {block limit {span {}}} {
  set leaves {}
  set dbu [$block getDbUnitsPerMicron]
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} continue
    set sinks {}
    set worst 0.0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match clkload* [$load getName]]} {
        set worst [expr {max($worst, [tru_pin_slew $iterm])}]
        continue
      }
      if {![regexp {^(SDFH|DFF|ICG|DLL)} $master] || [[$iterm getMTerm] getName] ne "CLK"} {
        set leaf 0
        break
      }
      lappend sinks $iterm
      set worst [expr {max($worst, [tru_pin_slew $iterm])}]
    }
    if {!$leaf || ![llength $sinks]} continue
    set wide 0
    if {$span ne ""} {
      # the box of the driver and its sinks, as the leaf report measures it:
      # on top-route-15, whose split measured the sinks alone, leaves whose
      # driver and sinks span 42.7 by 13.0 um, with the sinks alone within
      # 30 um, stayed unsplit and read up to 76.6 ps at SS after the route
      set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
      set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
      lassign [$inst getLocation] driver_x driver_y
      lappend xs $driver_x
      lappend ys $driver_y
      set half_perimeter [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
      set wide [expr {$half_perimeter > $span}]
    }
    if {$worst > $limit || $wide} {
      lappend leaves [list $net $inst $sinks $worst]
    }
  }
  return $leaves
}

proc tru_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

proc tru_split_clock_leaves {limit rounds {estimate 1} {prefix clock_leaf} {span {}}} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set number 0
  for {set round 0} {$round < $rounds} {incr round} {
    set leaves [tru_clock_leaves $block $limit $span]
    if {$span eq ""} {
      puts "clock_leaves: round $round, [llength $leaves] leaf nets over $limit ps"
    } else {
      puts "clock_leaves: round $round, [llength $leaves] leaf nets over $limit ps or $span um"
    }
    if {![llength $leaves]} break
    foreach leaf $leaves {
      lassign $leaf net driver sinks worst

      # move the buffer of a single sink beside it
      if {[llength $sinks] == 1} {
        lassign [tru_centre $sinks] x y
        $driver setLocation $x [expr {$y - $y % $row_height}]
        $driver setPlacementStatus PLACED
        continue
      }

      # cut the sinks in two along their longer spread
      set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
      set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set sorted [lsort -integer -command [list apply {{axis a b} {
        expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
      }} $axis] $sinks]
      # the cut where the larger spread of the two halves is least, the
      # more even one among equals
      set positions [lmap iterm $sorted {lindex [[$iterm getInst] getLocation] $axis}]
      set count [llength $sorted]
      set half [expr {$count / 2}]
      set best_spread {}
      for {set cut 1} {$cut < $count} {incr cut} {
        set spread [expr {max([lindex $positions [expr {$cut - 1}]] - [lindex $positions 0], \
          [lindex $positions end] - [lindex $positions $cut])}]
        set balance [expr {abs(2 * $cut - $count)}]
        if {$best_spread eq "" || $spread < $best_spread || ($spread == $best_spread && $balance < $best_balance)} {
          set best_spread $spread
          set best_balance $balance
          set half $cut
        }
      }
      set near [lrange $sorted 0 [expr {$half - 1}]]
      foreach iterm [$net getITerms] {
        if {[string match clkload* [[$iterm getInst] getName]]} {
          lappend near $iterm
        }
      }
      set far [lrange $sorted $half end]

      # copy the buffer onto the same input net for the far half
      set input_net [[$driver findITerm A] getNet]
      # a second ECO finds the first one's copies under the same names
      while {[$block findInst ${prefix}_buffer_$number] ne "NULL" || [$block findNet ${prefix}_$number] ne "NULL"} {
        incr number
      }
      set copy [odb::dbInst_create $block [$driver getMaster] ${prefix}_buffer_$number]
      set copy_net [odb::dbNet_create $block ${prefix}_$number]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $input_net
      [$copy findITerm Y] connect $copy_net
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr number

      # move each buffer to the middle of its sinks
      foreach {buffer group} [list $driver $near $copy $far] {
        lassign [tru_centre $group] x y
        $buffer setLocation $x [expr {$y - $y % $row_height}]
        $buffer setPlacementStatus PLACED
      }
    }
    if {$estimate} {
      estimate_parasitics -placement
    }
  }
  set left [tru_clock_leaves $block $limit $span]
  puts "clock_leaves: $number buffers added, [llength $left] leaf nets still over $limit ps or the span"
  foreach leaf $left {
    lassign $leaf net driver sinks worst
    puts [format "clock_leaves: %s drives %d sinks at up to %.1f ps" [$net getName] [llength $sinks] $worst]
  }
}
