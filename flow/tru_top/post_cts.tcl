# TRU top after the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# split the clock leaves whose sinks lie far apart
# by the estimated slew, and with CLOCK_LEAF_SPAN set also by the spread of
# their sinks, which the estimate understates (config.mk)
source [file join $::env(TRU_TOP_FLOW) .. scripts clock_leaves.tcl]
set leaf_span {}
if {[env_var_exists_and_non_empty CLOCK_LEAF_SPAN]} {
  set leaf_span $::env(CLOCK_LEAF_SPAN)
}
tru_split_clock_leaves $::env(CLOCK_LEAF_SLEW) 4 1 clock_leaf $leaf_span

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
# an empty list. The clock chains already hung on a net do not count as its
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
      if {[string match *_clock_buffer_* [[$iterm getInst] getName]]} continue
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
      set best [list $net $arrival {*}[tru_location $load]]
      set best_arrival $arrival
    }
  }
  return $best
}

# Make a clock buffer that drives the given pin from the pin's net, at a
# point, and return it.
proc tru_chain_buffer {clock_pin master prefix buffer_x buffer_y} {
  set block $::tru_block
  set input [$clock_pin getNet]
  set buffer [odb::dbInst_create $block $master "${prefix}_clock_buffer_$::tru_chain_count"]
  incr ::tru_chain_count
  set net [odb::dbNet_create $block "[$buffer getName]_clk"]
  $net setSigType CLOCK
  $clock_pin disconnect
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Add a buffer at the end of a clock chain, beside its pin.
# A chain is a dict entry of the instance: its buffers, its clock root, the
# pin's point, the pin's name, the number of buffers at its head that stay
# (a repeater), its lead on the mean register arrival and its name prefix.
proc tru_chain_add {name} {
  set block $::tru_block
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master $::tru_chain_master
  set row_height $::tru_row_height
  lassign [dict get $::tru_chains $name] buffers root x y pin_name fixed lead prefix
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm $pin_name]
  set number [expr {[llength $buffers] - $fixed}]

  # stand the chain beside the pin, one row apart
  set box [$inst getBBox]
  set clearance [expr {round(1.2 * $dbu)}]
  if {$x < ([$box xMin] + [$box xMax]) / 2} {
    set buffer_x [expr {[$box xMin] - $clearance - [$buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$box xMax] + $clearance}]
  }
  set buffer_y [expr {$y - $y % $row_height - $number * $row_height}]
  set buffer [tru_chain_buffer $clock_pin $buffer_master $prefix $buffer_x $buffer_y]
  dict set ::tru_chains $name [list [concat $buffers [list $buffer]] $root $x $y $pin_name $fixed $lead $prefix]
}

# Take the last buffer off a clock chain.
proc tru_chain_remove {name} {
  set block $::tru_block
  lassign [dict get $::tru_chains $name] buffers root x y pin_name fixed lead prefix
  set buffer [lindex $buffers end]
  set clock_pin [[$block findInst $name] findITerm $pin_name]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  $clock_pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $clock_pin connect $input
  dict set ::tru_chains $name [list [lrange $buffers 0 end-1] $root $x $y $pin_name $fixed $lead $prefix]
}

# Return the mean register arrival of a clock root.
proc tru_mean {root} {
  expr {[dict get $::tru_register_sum $root] / [dict get $::tru_register_count $root]}
}

# Move a point out of the macros (with a clearance of 1.5 um), sideways,
# into the logic channel beside the macro that it falls on, and keep moving
# the same way past macros that stand back to back.
proc tru_free_point {x y width} {
  set dbu [$::tru_block getDbUnitsPerMicron]
  set clearance [expr {round(1.5 * $dbu)}]
  set direction 0
  for {set tries 0} {$tries < 8} {incr tries} {
    set inside ""
    foreach box $::tru_macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x + $width > $x0 - $clearance && $x < $x1 + $clearance && $y > $y0 - $clearance && $y < $y1 + $clearance} {
        set inside $box
        break
      }
    }
    if {$inside eq ""} {
      return [list $x $y]
    }
    lassign $inside x0 y0 x1 y1
    if {$direction == 0} {
      set direction [expr {($x - $x0) < ($x1 - $x) ? -1 : 1}]
    }
    if {$direction < 0} {
      set x [expr {$x0 - $clearance - $width}]
    } else {
      set x [expr {$x1 + $clearance}]
    }
  }
  return [list $x $y]
}

# Hang a pin on the register tree through a chain of its own.
# The tap is the tree net, among the nets that pass within 40 um of the
# anchor point (or 80, and so on, if none does), whose arrival comes latest
# at least the margin before the pin's target. A tap away from the anchor
# gets a repeater beside the tap's nearest load and one every 50 um along
# the way to the anchor, first along the tap's row and then along the
# anchor's column, so that the wire to the chain neither loads the tap net
# nor runs unbuffered. A pin away from the anchor gets a repeater there,
# which drives the wire to the chain beside the pin.
proc tru_chain_hang {name pin_name clock_net lead prefix anchor_x anchor_y margin} {
  set block $::tru_block
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm $pin_name]
  set root [tru_clock_root [$block findNet $clock_net]]
  if {$root eq "" || ![dict exists $::tru_register_count $root]} {
    error "post_cts: the clock of $name comes from no register tree"
  }
  set target [expr {[tru_mean $root] - $lead}]
  lassign [tru_location $clock_pin] x y

  set best {}
  for {set reach 40} {![llength $best] && $reach <= 320} {set reach [expr {2 * $reach}]} {
    set best [tru_pick_net [dict get $::tru_tree_nets $root] $anchor_x $anchor_y [expr {$reach * $dbu}] [expr {$target - $margin}]]
  }
  if {![llength $best]} {
    error "post_cts: no tree net of $root passes within reach of $name [format %.0f $margin] ps before its target"
  }

  # The buffers are made in the database, since insert_buffer stops here on
  # the parasitics state (EST-0104).
  lassign $best tap tap_arrival tap_x tap_y
  $clock_pin connect $tap
  set buffers {}
  set row_height $::tru_row_height
  set width [$::tru_repeater_master getWidth]
  set across [expr {abs($anchor_x - $tap_x)}]
  set along [expr {abs($anchor_y - $tap_y)}]
  set tap_distance [expr {$across + $along}]
  if {$tap_distance > 30 * $dbu} {
    set count [expr {int(ceil(double($tap_distance) / (50 * $dbu)))}]
    for {set step 0} {$step < $count} {incr step} {
      set run [expr {double($step) * $tap_distance / $count}]
      if {$run <= $across} {
        set point_x [expr {$tap_x + ($anchor_x > $tap_x ? 1 : -1) * $run}]
        set point_y $tap_y
      } else {
        set point_x $anchor_x
        set point_y [expr {$tap_y + ($anchor_y > $tap_y ? 1 : -1) * ($run - $across)}]
      }
      lassign [tru_free_point [expr {round($point_x)}] [expr {round($point_y)}] $width] point_x point_y
      lappend buffers [tru_chain_buffer $clock_pin $::tru_repeater_master $prefix \
        $point_x [expr {$point_y - $point_y % $row_height}]]
    }
  }
  if {abs($anchor_x - $x) + abs($anchor_y - $y) > 20 * $dbu} {
    lappend buffers [tru_chain_buffer $clock_pin $::tru_repeater_master $prefix \
      $anchor_x [expr {$anchor_y - $anchor_y % $row_height}]]
  }
  set fixed [llength $buffers]
  puts [format "post_cts: %s/%s tapped on %s at %.1f ps, %.1f um from its anchor, target %.1f ps, margin %.0f ps, %d repeaters" \
    $name $pin_name [$tap getName] $tap_arrival [expr {double($tap_distance) / $dbu}] $target $margin $fixed]
  dict set ::tru_chains $name [list $buffers $root $x $y $pin_name $fixed $lead $prefix]
  tru_chain_add $name
}

# Take a chain off, repeaters too, and leave its pin unconnected.
proc tru_chain_unhang {name} {
  while {[llength [lindex [dict get $::tru_chains $name] 0]]} {
    tru_chain_remove $name
  }
  [[$::tru_block findInst $name] findITerm [lindex [dict get $::tru_chains $name] 4]] disconnect
  dict unset ::tru_chains $name
}

# Return the latency of a block's clock pin at SS, the mean of the earliest
# and the latest register that its view gives (min_clock_tree_path and
# max_clock_tree_path, rising).
proc tru_view_latency {lib_file pin_name} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "post_cts: $lib_file has no pin $pin_name"
  }
  set values {}
  foreach type {max_clock_tree_path min_clock_tree_path} {
    set at [string first "timing_type : $type;" $text $start]
    set next [string first "pin(" $text [expr {$start + 4}]]
    if {$at < 0 || ($next >= 0 && $at > $next) || ![regexp -start $at {values\("([0-9.]+)"\)} $text -> value]} {
      error "post_cts: $lib_file gives no $type for $pin_name"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

set ::tru_block $block
set ::tru_register_sum $register_sum
set ::tru_register_count $register_count
set ::tru_tree_nets $tree_nets
set ::tru_chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
set ::tru_repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
set ::tru_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::tru_chain_count 0
set ::tru_chains [dict create]
set ::tru_macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::tru_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# hang each SRAM on the register tree, early
# Each SRAM's clock pin gets a chain whose target is SRAM_CLOCK_OFFSET ps
# before the mean register arrival of its clock. The chain then grows a
# buffer at a time until the pin is within 15 ps of the target, so that the
# arrival only rises and the tap's load stays the same. A single buffer on
# the net of the nearest arrival put ring 2 142.8 ps early and ring 3
# 10.7 ps late on top-route-6, and moving the taps instead did not settle.
set requests [dict create]
foreach {name clock_net} $::tru_sram_clocks {
  lassign [tru_location [[$block findInst $name] findITerm clk]] x y
  dict set requests $name [list clk $clock_net $::env(SRAM_CLOCK_OFFSET) sram $x $y]
}

# hang each partition's core_clk pin on the register tree
# The target is the mean register arrival less the partition's own latency
# from its slow view, so that the partition's registers stand at the top's
# mean. Partitions 0 and 3 face the gaps between the pairs, so their chains
# start with a repeater at the center region's edge, beside the pins of
# partitions 1 and 2, which drives the wire over the inner partition on the
# upper clock layers.
set channel_latency [tru_view_latency $::env(TRU_CHANNEL_SLOW_LIB) core_clk]
set center_left -1e12
set center_right 1e12
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
foreach {name clock_net} $::tru_partition_clocks {
  set box [[$block findInst $name] getBBox]
  if {[$box xMax] < $die_middle} {
    set center_left [expr {max($center_left, [$box xMax])}]
  } else {
    set center_right [expr {min($center_right, [$box xMin])}]
  }
}
set edge_clearance [expr {round(2.0 * $dbu)}]
foreach {name clock_net} $::tru_partition_clocks {
  lassign [tru_location [[$block findInst $name] findITerm core_clk]] x y
  set anchor_x [expr {min(max($x, $center_left + $edge_clearance), $center_right - $edge_clearance - [$::tru_repeater_master getWidth])}]
  dict set requests $name [list core_clk $clock_net $channel_latency partition $anchor_x $y]
}
puts [format "post_cts: partition core_clk latency %.1f ps at SS from its view" $channel_latency]

# hang the chains, and tap a late chain again earlier
# A chain of one buffer came out 10 to 83 ps late on the first hang of this
# scheme, from the wire between its tap and its pin, so a chain that is more
# than 15 ps late with one buffer beside its pin is taken off and tapped
# again with the lateness added to its margin.
set margins [dict create]
dict for {name request} $requests {
  dict set margins $name 100.0
}
set last_margins $margins
set pending [dict keys $requests]
for {set round 0} {[llength $pending] && $round < 6} {incr round} {
  set final {}
  foreach name $pending {
    if {[catch {tru_chain_hang $name {*}[dict get $requests $name] [dict get $margins $name]} message]} {
      # no tree net is early enough within reach: keep the last tap
      puts "post_cts: $name: $message, so it keeps its last tap"
      dict set margins $name [dict get $last_margins $name]
      tru_chain_hang $name {*}[dict get $requests $name] [dict get $margins $name]
      lappend final $name
    }
  }
  estimate_parasitics -placement
  set late {}
  foreach name $pending {
    lassign [dict get $::tru_chains $name] buffers root x y pin_name fixed lead prefix
    set miss [expr {[tru_arrival "$name/$pin_name"] - ([tru_mean $root] - $lead)}]
    if {$miss > 15 && $name ni $final} {
      tru_chain_unhang $name
      dict set last_margins $name [dict get $margins $name]
      dict set margins $name [expr {[dict get $margins $name] + $miss + 10}]
      lappend late $name
    }
  }
  puts "post_cts: tap round $round, [llength $late] chains tapped again"
  set pending $late
}
if {[llength $pending]} {
  foreach name $pending {
    tru_chain_hang $name {*}[dict get $requests $name] [dict get $margins $name]
  }
  estimate_parasitics -placement
  puts "post_cts: [llength $pending] chains left late after the tap rounds: $pending"
}

# grow the chains up to their targets
set settled {}
for {set round 0} {$round < 30} {incr round} {
  set changed 0
  dict for {name entry} $::tru_chains {
    if {$name in $settled} continue
    lassign $entry buffers root x y pin_name fixed lead prefix
    set miss [expr {[tru_arrival "$name/$pin_name"] - ([tru_mean $root] - $lead)}]
    if {$miss < -15} {
      tru_chain_add $name
      incr changed
    } elseif {$miss > 15 && [llength $buffers] > $fixed + 1} {
      tru_chain_remove $name
      lappend settled $name
      incr changed
    } else {
      lappend settled $name
    }
  }
  estimate_parasitics -placement
  puts "post_cts: round $round changed $changed clock chains"
  if {!$changed} break
}
if {$changed} {
  error "post_cts: the clock chains did not settle in $round rounds"
}

# trim the latest branches of the clock tree
# The leaf split moves buffer copies into the middle of far sinks, and the
# gated trees of the receive stages' head slots reach sinks across the whole
# center, so on top-eco-6 their far leaves came out 45 ps behind the bulk,
# at 620.1 ps at SS. Each round takes the latest register and tries, going
# up its way, first to hang its clock gate one level higher, on the input net
# of the buffer that drives the gate, and else to give a buffer the next
# larger size. A change stays only if it makes the register at least 2 ps
# earlier, no other register later than it was, and every register below it
# no earlier than the clock's earliest register, so the spread does not
# widen. Rounds stop when the latest register is within CLOCK_TAIL_CAP ps at
# SS. This runs after the chains are hung, whose loads made the registers up
# to 30 ps later on the first tree step of top-route-18 (latest 513.2 ps at
# the leaf split, 543.3 ps after the chains). Moving single registers
# higher, or accepting a change without looking at the other registers, was
# tried on top-eco-6's tree database: each move loaded the net above and
# made other registers later.
# Return the earliest and latest arrival of the registers that a clock net
# reaches through buffers and clock gates.
proc tru_cone_arrivals {net} {
  set earliest 1e12
  set latest -1e12
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CLKBUF)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(SDFH|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set arrival [tru_arrival "[$inst getName]/CLK"]
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
      }
    }
  }
  list $earliest $latest
}

proc tru_latest {names} {
  tcl::mathfunc::max {*}[lmap name $names {tru_arrival $name/CLK}]
}

set tail_clock $::env(CLOCK_TAIL_CLOCK)
set tail_cap $::env(CLOCK_TAIL_CAP)
set tail_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tail_registers {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [tru_clock_root $net 1] ne $tail_clock} continue
  lappend tail_registers [$inst getName]
}
if {![llength $tail_registers]} {
  error "post_cts: no register found on $tail_clock"
}
set tail_floor [tcl::mathfunc::min {*}[lmap name $tail_registers {tru_arrival $name/CLK}]]
set tail_changes 0
set tail_tries 0
for {set round 0} {$round < 60 && $tail_tries < 150} {incr round} {
  set latest_name ""
  set latest -1e12
  foreach name $tail_registers {
    set arrival [tru_arrival $name/CLK]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_name $name
    }
  }
  if {$latest <= $tail_cap} break

  # collect the way up from the register
  set way {}
  set net [[[$block findInst $latest_name] findITerm CLK] getNet]
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend way [list gate $inst $net]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CLKBUF)} $master]} {
      lappend way [list buffer $inst $net]
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }

  # hang the nearest clock gate one level higher
  set change ""
  foreach step $way {
    lassign $step kind inst output
    if {$kind ne "gate"} continue
    set pin [$inst findITerm CLK]
    set input [$pin getNet]
    set driver [$input getFirstOutput]
    if {$driver eq "NULL"} break
    set parent [$driver getInst]
    if {![regexp {^(BUF|CLKBUF)} [[$parent getMaster] getName]]} break
    set higher [[$parent findITerm A] getNet]
    set shift [expr {[tru_arrival "[$parent getName]/Y"] - [tru_arrival "[$parent getName]/A"]}]
    lassign [tru_cone_arrivals $output] earliest before
    if {$earliest - $shift < $tail_floor} break
    incr tail_tries
    $pin disconnect
    $pin connect $higher
    estimate_parasitics -placement
    lassign [tru_cone_arrivals $output] earliest after
    if {$after < $before - 2.0 && $earliest >= $tail_floor && [tru_latest $tail_registers] < $latest} {
      set change [format "hung %s above %s (%.1f to %.1f ps)" [$inst getName] [$parent getName] $before $after]
    } else {
      $pin disconnect
      $pin connect $input
      estimate_parasitics -placement
    }
    break
  }

  # else give the nearest buffer that can grow the next size
  if {$change eq ""} {
    foreach step $way {
      lassign $step kind inst output
      if {$kind ne "buffer"} continue
      set master [$inst getMaster]
      set size [lsearch $tail_sizes [$master getName]]
      if {$size < 0 || $size == [llength $tail_sizes] - 1} continue
      set larger [[ord::get_db] findMaster [lindex $tail_sizes [expr {$size + 1}]]]
      set before [tru_arrival $latest_name/CLK]
      incr tail_tries
      $inst swapMaster $larger
      estimate_parasitics -placement
      lassign [tru_cone_arrivals $output] earliest latest_below
      set after [tru_arrival $latest_name/CLK]
      if {$after < $before - 2.0 && $earliest >= $tail_floor && [tru_latest $tail_registers] < $latest} {
        set change [format "sized %s to %s (%.1f to %.1f ps)" [$inst getName] [$larger getName] $before $after]
        break
      }
      $inst swapMaster $master
      estimate_parasitics -placement
      if {$tail_tries >= 150} break
    }
  }
  if {$change eq ""} {
    puts [format "post_cts: %s at %.1f ps, no change on its way helps" $latest_name $latest]
    break
  }
  incr tail_changes
  puts "post_cts: $change"
}
set latest [tru_latest $tail_registers]
puts [format "post_cts: %d changes in %d tries on %s, registers from %.1f to %.1f ps" \
  $tail_changes $tail_tries $tail_clock $tail_floor $latest]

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
foreach {name clock_net} $::tru_partition_clocks {
  set root [tru_clock_root [$block findNet $clock_net]]
  set registers [expr {[tru_arrival "$name/core_clk"] + $channel_latency}]
  puts [format "post_cts: %-10s registers at about %6.1f ps, %6.1f ps from the mean of the top's registers on %s, chain of %d buffers" \
    $name $registers [expr {$registers - [tru_mean $root]}] $root [llength [lindex [dict get $::tru_chains $name] 0]]]
}

# report the offsets that were reached
foreach {name clock_net} $::tru_sram_clocks {
  set root [tru_clock_root [$block findNet $clock_net]]
  set mean [tru_mean $root]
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
