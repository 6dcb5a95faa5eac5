# TRU top after the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# split the clock leaves whose sinks lie far apart
source [file join $::env(TRU_TOP_FLOW) .. scripts clock_leaves.tcl]
tru_split_clock_leaves $::env(CLOCK_LEAF_SLEW) 4

# Return the clock port that drives a net through buffers, or an empty
# string if the way up passes any other cell. With gates set, the way may
# pass clock gates too.
proc tru_clock_root {net {gates 0}} {
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|CLKBUF)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$gates && [string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc tru_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc tru_location {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# find the mean arrival of each clock at the top's registers
# Only the slow corner's late arrival is used, as for the port budgets.
report_worst_slack -max
set register_sum [dict create]
set register_count [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDFH|DFF)} $master]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} continue
  set root [tru_clock_root $net 1]
  if {$root eq ""} continue
  dict incr register_count $root
  set arrival [tru_arrival "[$inst getName]/CLK"]
  if {![dict exists $register_sum $root]} {
    dict set register_sum $root 0.0
  }
  dict set register_sum $root [expr {[dict get $register_sum $root] + $arrival}]
}

# collect the ungated tree nets of each clock
set tree_nets [dict create]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  if {![regexp {^(BUF|CLKBUF)} [[[$driver getInst] getMaster] getName]]} continue
  set root [tru_clock_root $net]
  if {$root eq ""} continue
  dict lappend tree_nets $root $net
}

# Return the tree net among nets that has a load within reach of a point
# and the latest load arrival no later than a target, with that arrival, or
# an empty list. The SRAM chains already hung on a net do not count as its
# loads, since through them one net reached along the whole SRAM row in
# top-cts-22's second try, and its far chains saw 190 to 354 ps of slew.
proc tru_pick_net {nets x y reach target} {
  set best {}
  set best_arrival -1e12
  foreach net $nets {
    set near 0
    set load ""
    set nearest 1e12
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[string match sram_clock_buffer_* [[$iterm getInst] getName]]} continue
      lassign [tru_location $iterm] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$distance < $reach} {
        set near 1
      }
      if {$distance < $nearest} {
        set nearest $distance
        set load $iterm
      }
    }
    if {!$near || $load eq ""} continue
    set arrival [tru_arrival "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    if {$arrival <= $target && $arrival > $best_arrival} {
      set best [list $net $arrival]
      set best_arrival $arrival
    }
  }
  return $best
}

# Add a buffer at the end of an SRAM's clock chain, beside its pin.
proc tru_chain_add {name} {
  set block $::tru_block
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master $::tru_chain_master
  set row_height $::tru_row_height
  lassign [dict get $::tru_chains $name] buffers root x y
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm clk]
  set input [$clock_pin getNet]
  set number [llength $buffers]
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$::tru_chain_count"]
  incr ::tru_chain_count
  set net [odb::dbNet_create $block "[$buffer getName]_clk"]
  $net setSigType CLOCK
  $clock_pin disconnect
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net

  # stand the chain beside the pin, one row apart
  set box [$inst getBBox]
  set clearance [expr {round(1.2 * $dbu)}]
  if {$x < ([$box xMin] + [$box xMax]) / 2} {
    set buffer_x [expr {[$box xMin] - $clearance - [$buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$box xMax] + $clearance}]
  }
  set buffer_y [expr {$y - $y % $row_height - $number * $row_height}]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  dict set ::tru_chains $name [list [concat $buffers [list $buffer]] $root $x $y]
}

# Take the last buffer off an SRAM's clock chain.
proc tru_chain_remove {name} {
  set block $::tru_block
  lassign [dict get $::tru_chains $name] buffers root x y
  set buffer [lindex $buffers end]
  set clock_pin [[$block findInst $name] findITerm clk]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  $clock_pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $clock_pin connect $input
  dict set ::tru_chains $name [list [lrange $buffers 0 end-1] $root $x $y]
}

# hang each SRAM on the register tree, early
# Each SRAM's clock pin is fed by a chain of buffers of its own from the
# tree net, among the nets that pass within 40 um of the pin (or 80, and so
# on, if none does), whose arrival comes latest at least 100 ps before its
# target, SRAM_CLOCK_OFFSET ps before the mean register arrival of its
# clock. The chain then grows a buffer at a time until the pin is within
# 15 ps of the target, so that the arrival only rises and the tap's load
# stays the same. A single buffer on the net of the nearest arrival put
# ring 2 142.8 ps early and ring 3 10.7 ps late on top-route-6, and moving
# the taps instead did not settle.
set offset $::env(SRAM_CLOCK_OFFSET)
set ::tru_block $block
set ::tru_chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
set ::tru_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::tru_chain_count 0
set ::tru_chains [dict create]
foreach {name clock_net} $::tru_sram_clocks {
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm clk]
  set root [tru_clock_root [$block findNet $clock_net]]
  if {$root eq "" || ![dict exists $register_count $root]} {
    error "post_cts: the clock of $name comes from no register tree"
  }
  set mean [expr {[dict get $register_sum $root] / [dict get $register_count $root]}]
  set target [expr {$mean - $offset}]
  lassign [tru_location $clock_pin] x y

  set best {}
  for {set reach 40} {![llength $best] && $reach <= 320} {set reach [expr {2 * $reach}]} {
    set best [tru_pick_net [dict get $tree_nets $root] $x $y [expr {$reach * $dbu}] [expr {$target - 100}]]
  }
  if {![llength $best]} {
    error "post_cts: no tree net of $root passes within reach of $name early enough"
  }

  # The buffers are made in the database, since insert_buffer stops here on
  # the parasitics state (EST-0104).
  $clock_pin connect [lindex $best 0]
  dict set ::tru_chains $name [list {} $root $x $y]
  tru_chain_add $name
}
estimate_parasitics -placement

# grow the chains up to their targets
set settled {}
for {set round 0} {$round < 12} {incr round} {
  set changed 0
  dict for {name entry} $::tru_chains {
    if {$name in $settled} continue
    lassign $entry buffers root x y
    set mean [expr {[dict get $register_sum $root] / [dict get $register_count $root]}]
    set miss [expr {[tru_arrival "$name/clk"] - ($mean - $offset)}]
    if {$miss < -15} {
      tru_chain_add $name
      incr changed
    } elseif {$miss > 15 && [llength $buffers] > 1} {
      tru_chain_remove $name
      lappend settled $name
      incr changed
    } else {
      lappend settled $name
    }
  }
  estimate_parasitics -placement
  puts "post_cts: round $round changed $changed SRAM clock chains"
  if {!$changed} break
}

# report the spread of the register arrivals and the partition clock pins
set spread [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  set root [tru_clock_root $net 1]
  if {$root eq ""} continue
  set arrival [tru_arrival "[$inst getName]/CLK"]
  if {![dict exists $spread $root]} {
    dict set spread $root [list $arrival $arrival]
  }
  lassign [dict get $spread $root] low high
  dict set spread $root [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
}
dict for {root range} $spread {
  puts [format "post_cts: %-8s registers clocked from %6.1f to %6.1f ps, mean %6.1f ps" $root {*}$range \
    [expr {[dict get $register_sum $root] / [dict get $register_count $root]}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tru_channel"} continue
  foreach pin {core_clk ch_clk} {
    puts [format "post_cts: %-10s %-8s pin at %6.1f ps" [$inst getName] $pin [tru_arrival "[$inst getName]/$pin"]]
  }
}

# report the offsets that were reached
foreach {name clock_net} $::tru_sram_clocks {
  set root [tru_clock_root [$block findNet $clock_net]]
  set mean [expr {[dict get $register_sum $root] / [dict get $register_count $root]}]
  set arrival [tru_arrival "$name/clk"]
  puts [format "post_cts: %-44s clock at %6.1f ps, %6.1f ps before the mean of %d registers on %s" \
    $name $arrival [expr {$mean - $arrival}] [dict get $register_count $root] $root]
}

# free the delay cells for hold repair
# The platform's *xp* pattern bars the HB delay cells (HOLD_DELAY_CELLS).
# With buffers alone the repair of top-cts-13 stopped on the buffer limit
# (RSZ-0060 after 8,807), because the partitions' channel inputs need about
# 90 ps each at the fast corner, behind the partition's own clock tree.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]

# repair setup and hold in the functional mode
source [file join $::env(TRU_TOP_FLOW) .. scripts post_cts.tcl]

# count the hold buffers by what they feed
# A hold buffer chain ends at an SRAM input, a partition pin, a scan input or
# another register input.
set counts [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set net [[lindex [lmap iterm [$inst getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0] getNet]
  set kind other
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match hold* [$load getName]]} {
        set next $load
        continue
      }
      if {[string match fakeram_* $master]} {
        set kind sram
      } elseif {$master eq "tru_channel"} {
        set kind partition
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        set kind scan
      } elseif {[regexp {^(SDFH|DFF)} $master]} {
        set kind register
      }
    }
    if {$next eq "" || $kind ne "other"} break
    set net [[lindex [lmap iterm [$next getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0] getNet]
  }
  dict incr counts $kind
}
dict for {kind count} $counts {
  puts "post_cts: $count hold buffers ending at $kind inputs"
}
