# TRU top ECO: the partitions' core_clk pins on the routed top
#
# The tree step (post_cts.tcl) hangs each partition's core_clk pin on the
# register tree through a chain of buffers, so that the partition's
# registers stand at the mean arrival of the top's registers, by the
# placement estimate of the clock wires. On top-eco-9 the estimate had the
# four pins within 17 ps (312.9 to 330.2 ps at SS), but in the routed top
# u_channel0 and u_channel1 were clocked about 47 ps before u_channel2 and
# u_channel3 (make clock-report: register means 416.0 and 463.9 ps), which
# made the core_clk skew across the hierarchy 156.3 ps. These procedures
# measure the pins on the session's parasitics, which the ECO reads from
# sign-off's extraction of the routed top, and lengthen the chain of each
# partition that is early by more than a tolerance, a buffer at a time,
# beside its pin. A late pin is reported, not changed: taking a buffer out
# of a routed chain would leave wires that meet no pin.

# the clock port that drives a net through buffers (and, with gates set,
# clock gates), or an empty string
proc tru_pc_root {net {gates 0}} {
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

# the late rising arrival of a pin, in ps, at the session's worst corner;
# with optional set, an empty string for a pin that no clock reaches
proc tru_pc_arrival {pin_name {optional 0}} {
  set pin [get_pins $pin_name]
  if {[llength $pin] != 1} {
    error "partition_clocks: no pin $pin_name"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    if {$optional} {
      return ""
    }
    error "partition_clocks: $pin_name has no arrival"
  }
  return $arrival
}

# the latency of a block's clock pin at SS from its slow view, the mean of
# the earliest and latest register (as post_cts.tcl reads it)
proc tru_pc_view_latency {lib_file pin_name} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "partition_clocks: $lib_file has no pin $pin_name"
  }
  set values {}
  foreach type {max_clock_tree_path min_clock_tree_path} {
    set at [string first "timing_type : $type;" $text $start]
    set next [string first "pin(" $text [expr {$start + 4}]]
    if {$at < 0 || ($next >= 0 && $at > $next) || ![regexp -start $at {values\("([0-9.]+)"\)} $text -> value]} {
      error "partition_clocks: $lib_file gives no $type for $pin_name"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# the mean late arrival of the top's registers on a clock port
# In the scan mode the clock gates' test enable is held at 1, and OpenSTA
# then passes no clock edge through them ('signoff help closing'), so their
# registers have no arrival; those are counted and left out of the mean.
proc tru_pc_register_mean {block port} {
  set sum 0.0
  set count 0
  set unclocked 0
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [tru_pc_root $net 1] ne $port} continue
    set arrival [tru_pc_arrival "[$inst getName]/CLK" 1]
    if {$arrival eq ""} {
      incr unclocked
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} {
    error "partition_clocks: no register of the top on $port has an arrival"
  }
  if {$unclocked && !$::tru_pc_unclocked_told} {
    puts "partition_clocks: $unclocked registers on $port have no clock arrival in this session and are left out of the mean of $count"
    set ::tru_pc_unclocked_told 1
  }
  return [expr {$sum / $count}]
}
set ::tru_pc_unclocked_told 0

# the partitions' pins on a clock port: a list of {instance miss} pairs,
# where miss is the pin's arrival plus the partition's latency less the
# mean of the top's registers (negative: early)
proc tru_pc_misses {block port latency} {
  set mean [tru_pc_register_mean $block $port]
  set misses {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ne "tru_channel"} continue
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL" || [tru_pc_root $net] ne $port} {
      error "partition_clocks: [$inst getName]/$port is not on the buffered tree of $port"
    }
    set arrival [tru_pc_arrival "[$inst getName]/$port"]
    lappend misses [list [$inst getName] [expr {$arrival + $latency - $mean}] $arrival $mean]
  }
  if {![llength $misses]} {
    error "partition_clocks: no tru_channel instance"
  }
  return $misses
}

proc tru_pc_report {block port latency} {
  foreach entry [tru_pc_misses $block $port $latency] {
    lassign $entry name miss arrival mean
    puts [format "partition_clocks: %-10s %s pin at %6.1f ps, registers at about %6.1f ps, %+6.1f ps from the mean of the top's registers (%6.1f ps)" \
      $name $port $arrival [expr {$arrival + $latency}] $miss $mean]
  }
}

# Put one more buffer at the end of a partition's clock chain: between the
# pin and its net, in the row below the lowest buffer beside the pin, on the
# side of the partition where the pin lies. The ECO's legalization then
# finds it a free site nearby.
proc tru_pc_add_buffer {block inst_name port master} {
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm $port]
  set input [$pin getNet]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set dbu [$block getDbUnitsPerMicron]
  set inst_box [$inst getBBox]
  set clearance [expr {round(1.2 * $dbu)}]
  if {$x < ([$inst_box xMin] + [$inst_box xMax]) / 2} {
    set buffer_x [expr {[$inst_box xMin] - $clearance - [$master getWidth]}]
  } else {
    set buffer_x [expr {[$inst_box xMax] + $clearance}]
  }
  set index 0
  while {[$block findInst "eco_partition_clock_buffer_$index"] ne "NULL"} {
    incr index
  }
  set name "eco_partition_clock_buffer_$index"
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set buffer_y [expr {$y - $y % $row_height - (1 + $index % 4) * $row_height}]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  return $name
}

# Lengthen the chain of each partition whose registers stand more than
# tolerance ps before the mean of the top's registers, a buffer at a time,
# while the pin stays no later than the mean plus the tolerance and the
# partition has no more than limit new buffers. Returns the names of the
# new buffers.
proc tru_pc_balance {block port latency master tolerance limit} {
  set added {}
  set count [dict create]
  for {set round 0} {$round < 4 * $limit} {incr round} {
    set changed 0
    foreach entry [tru_pc_misses $block $port $latency] {
      lassign $entry name miss
      if {$miss >= -$tolerance} continue
      if {[dict exists $count $name] && [dict get $count $name] >= $limit} continue
      set buffer [tru_pc_add_buffer $block $name $port $master]
      set after [lindex [lsearch -inline -index 0 [tru_pc_misses $block $port $latency] $name] 1]
      if {$after > $tolerance} {
        # one buffer too many: take it off again
        set buffer_inst [$block findInst $buffer]
        set pin [[$block findInst $name] findITerm $port]
        set input [[$buffer_inst findITerm A] getNet]
        set output [[$buffer_inst findITerm Y] getNet]
        $pin disconnect
        odb::dbInst_destroy $buffer_inst
        odb::dbNet_destroy $output
        $pin connect $input
        dict set count $name $limit
        puts [format "partition_clocks: %s: a buffer would make it %+.1f ps late, left at %+.1f ps" $name $after $miss]
        continue
      }
      dict incr count $name
      lappend added $buffer
      incr changed
      puts [format "partition_clocks: %s: added %s, %+.1f to %+.1f ps" $name $buffer $miss $after]
    }
    if {!$changed} break
  }
  return $added
}
