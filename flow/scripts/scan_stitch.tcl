# Scan chain stitching

if {[info exists ::env(SCAN_INPUT_ODB)]} {
  read_db $::env(SCAN_INPUT_ODB)
}
set block [ord::get_db_block]

# Return the port that drives a net through buffers, inverters and clock
# gates, with the number of inversions, or an empty list.
proc scan_source_port {net} {
  set inversions 0
  for {set hops 0} {$hops < 64} {incr hops} {
    if {$net eq "NULL"} {
      return {}
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [list [$term getName] $inversions]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      return {}
    }
  }
  return {}
}

# Return the centre of an instance or port in microns.
proc scan_centre {object} {
  set box [$object getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# read the chain plan
# SCAN_CHAINS lists each clock port with its number of chains, in the order
# of the scan ports, for example "ch_clk 12 core_clk 1".
if {![info exists ::env(SCAN_CHAINS)]} {
  error "scan_stitch: SCAN_CHAINS is not set"
}
set plan $::env(SCAN_CHAINS)
set port_index 0
foreach {clock count} $plan {
  if {![string is integer -strict $count] || $count < 1} {
    error "scan_stitch: SCAN_CHAINS gives $clock no number of chains"
  }
  dict set first_port $clock $port_index
  dict set chain_count $clock $count
  dict set domains $clock {}
  incr port_index $count
}
set chains_total $port_index
puts "scan_stitch: $chains_total chains planned ($plan)"

# find the scan enable
set scan_en_term [$block findBTerm scan_en]
if {$scan_en_term eq "NULL" || [$scan_en_term getNet] eq "NULL"} {
  error "scan_stitch: the design has no connected scan_en port"
}
set scan_en [$scan_en_term getNet]

# find the scan flops and their clock domains
set flops {}
set clock_of [dict create]
set se_fixed 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set source [scan_source_port [[$inst findITerm CLK] getNet]]
  if {$source eq {}} {
    error "scan_stitch: the clock of $name comes from no clock port"
  }
  lassign $source clock inversions
  if {$inversions % 2} {
    error "scan_stitch: $name is clocked by an inverted $clock"
  }
  if {![dict exists $domains $clock]} {
    error "scan_stitch: $name is clocked by $clock, which SCAN_CHAINS leaves out"
  }
  dict set clock_of $name $clock
  lappend flops $inst

  # connect a scan enable that does not come from scan_en
  set enable [$inst findITerm SE]
  if {[scan_source_port [$enable getNet]] ne [list scan_en 0]} {
    $enable disconnect
    $enable connect $scan_en
    incr se_fixed
  }
}
puts "scan_stitch: [llength $flops] scan flops, $se_fixed scan enables moved to scan_en"

# Leave out synchronizer first stages. A scan flop whose D is driven straight
# by a register of another clock is one, whatever its name, and its output
# must feed only the second stage.
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
set first_stages {}
foreach inst $flops {
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} {
    continue
  }
  set driver [$data getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set source_name [[$driver getInst] getName]
  if {[dict exists $clock_of $source_name]
      && [dict get $clock_of $source_name] ne [dict get $clock_of [$inst getName]]} {
    lappend first_stages [$inst getName]
  }
}

# Tie the scan input of a left-out first stage to its D, so that it samples
# the same bit in both modes and its output still feeds only the second stage.
foreach name $first_stages {
  set inst [$block findInst $name]
  set scan_input [$inst findITerm SI]
  $scan_input disconnect
  $scan_input connect [[$inst findITerm D] getNet]
  puts "scan_stitch:   left out $name, the first stage of a synchronizer"
}
puts "scan_stitch: $plain plain flops stay off the chains, [llength $first_stages] scan flops left out"

# group the flops by domain
foreach inst $flops {
  set name [$inst getName]
  if {$name in $first_stages} {
    continue
  }
  dict lappend domains [dict get $clock_of $name] $inst
}

# Return the position of a point along the edge of the scan pins and its
# distance from that edge.
proc scan_edge_coordinates {edge point} {
  lassign $point x y
  lassign $::scan_die left bottom right top
  switch $edge {
    south {list $x [expr {$y - $bottom}]}
    north {list $x [expr {$top - $y}]}
    west {list $y [expr {$x - $left}]}
    east {list $y [expr {$right - $x}]}
  }
}

# Order items by bands parallel to the edge, in a serpentine, with the bands
# taken from the edge outward or, for the way back, inward. Each item is a
# list of its centre and itself.
proc scan_serpentine_points {items edge band direction} {
  set bands [dict create]
  foreach item $items {
    lassign $item point payload
    lassign [scan_edge_coordinates $edge $point] along depth
    dict lappend bands [expr {int($depth / $band)}] [list $along $payload]
  }
  set order [expr {$direction eq "out" ? "-increasing" : "-decreasing"}]
  set result {}
  set turn 0
  foreach index [lsort -integer $order [dict keys $bands]] {
    set row [lsort -real -index 0 [dict get $bands $index]]
    if {$turn % 2} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend result [lindex $entry 1]
    }
    incr turn
  }
  return $result
}

proc scan_serpentine {flops edge band direction} {
  set items {}
  foreach inst $flops {
    lappend items [list [scan_centre $inst] $inst]
  }
  return [scan_serpentine_points $items $edge $band $direction]
}

# Order flops by clock net first, so that neighbours on a chain share their
# clock path down to the clock gate. A shift path between two branches of the
# tree loses the pessimism credit of the common path and needs a hold buffer,
# which cost 3,600 buffers in the partition when the chain followed location
# alone. The groups follow each other by their centres, in the same
# serpentine as the flops within each group.
proc scan_grouped_order {flops edge band direction} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set items {}
  dict for {net members} $groups {
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign [scan_centre $inst] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set count [llength $members]
    lappend items [list [list [expr {$x / $count}] [expr {$y / $count}]] $net]
  }
  set result {}
  foreach net [scan_serpentine_points $items $edge $band $direction] {
    lappend result {*}[scan_serpentine [dict get $groups $net] $edge $band $direction]
  }
  return $result
}

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::scan_die [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Take bands of four rows, a little more than two flop heights, so that each
# step of a chain is short in both directions.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set band [expr {4 * $row_height}]

# Order each strip by location alone, or by clock net first where
# SCAN_ORDER is clock.
set order_proc scan_serpentine
if {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) ne "location"} {
  if {$::env(SCAN_ORDER) ne "clock"} {
    error "scan_stitch: SCAN_ORDER is $::env(SCAN_ORDER), neither location nor clock"
  }
  set order_proc scan_grouped_order
}
puts "scan_stitch: ordering by [expr {$order_proc eq "scan_serpentine" ? "location" : "clock net, then location"}]"

# split each domain into strips and order each strip
# Each strip runs away from its scan pins on one half and back on the other,
# so that a chain starts and ends beside its own pins.
set chains {}
dict for {clock members} $domains {
  set count [dict get $chain_count $clock]
  set base [dict get $first_port $clock]
  if {[llength $members] < 2 * $count} {
    error "scan_stitch: $clock has [llength $members] scan flops for $count chains"
  }

  # find the edge of this domain's scan pins
  lassign [scan_centre [$block findBTerm "scan_in\[$base\]"]] x y
  lassign $::scan_die left bottom right top
  set distances [list [expr {$y - $bottom}] south [expr {$top - $y}] north \
    [expr {$x - $left}] west [expr {$right - $x}] east]
  set edge [lindex [lsort -real -stride 2 -index 0 $distances] 1]

  # pair strips with ports by their order along the edge
  set ports {}
  for {set i $base} {$i < $base + $count} {incr i} {
    set along [lindex [scan_edge_coordinates $edge [scan_centre [$block findBTerm "scan_in\[$i\]"]]] 0]
    lappend ports [list $i $along]
  }
  set ports [lsort -real -index 1 $ports]

  set keyed {}
  foreach inst $members {
    lappend keyed [list [lindex [scan_edge_coordinates $edge [scan_centre $inst]] 0] $inst]
  }
  set sorted {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }

  set total [llength $sorted]
  for {set k 0} {$k < $count} {incr k} {
    set start [expr {$k * $total / $count}]
    set end [expr {($k + 1) * $total / $count - 1}]
    set strip [lrange $sorted $start $end]
    set half [expr {([llength $strip] + 1) / 2}]
    set outward [$order_proc [lrange $strip 0 $half-1] $edge $band out]
    set inward [$order_proc [lrange $strip $half end] $edge $band in]
    set port [lindex $ports $k 0]
    dict set chains $port [list $clock [concat $outward $inward]]
  }
}

# Return the net on an output pin, made if there is none.
proc scan_output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $pin connect $net
  }
  return $net
}

# stitch each chain
# SDFHx1 has QN only, so every stage inverts. The scan_out ties of the RTL
# are removed, with their tie cells where nothing else uses them.
for {set port 0} {$port < $chains_total} {incr port} {
  lassign [dict get $chains $port] clock members
  set in_term [$block findBTerm "scan_in\[$port\]"]
  set out_term [$block findBTerm "scan_out\[$port\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "scan_stitch: no scan port $port"
  }
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$port\]"]
    $in_term connect $previous
  }
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [scan_output_net $block $inst]
  }

  set old [$out_term getNet]
  if {$old ne "NULL"} {
    $out_term disconnect
    if {[llength [$old getBTerms]] == 0} {
      set drivers {}
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach driver $drivers {
          if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
          }
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $out_term connect $previous
}

# Walk every chain from scan_in to scan_out through the netlist, and check
# its length and that no synchronizer first stage is on it.
set checked 0
for {set port 0} {$port < $chains_total} {incr port} {
  lassign [dict get $chains $port] clock members
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set length 0
  set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
  while {$net ne $out_net} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} {
      error "scan_stitch: chain $port has [llength $next] scan inputs on [$net getName]"
    }
    set inst [lindex $next 0]
    if {[$inst getName] in $first_stages} {
      error "scan_stitch: chain $port runs through the first stage [$inst getName]"
    }
    if {[dict get $clock_of [$inst getName]] ne $clock} {
      error "scan_stitch: chain $port of $clock runs through [$inst getName] of another clock"
    }
    incr length
    if {$length > [llength $members]} {
      error "scan_stitch: chain $port does not reach scan_out\[$port\]"
    }
    set net [[$inst findITerm QN] getNet]
  }
  if {$length != [llength $members]} {
    error "scan_stitch: chain $port walks $length flops of [llength $members]"
  }
  incr checked $length
}
puts "scan_stitch: walked $checked flops from scan_in to scan_out"

# report the chains and write the chain list
if {[info exists ::env(SCAN_CHAIN_LIST)]} {
  set list_file $::env(SCAN_CHAIN_LIST)
} else {
  set list_file $::env(REPORTS_DIR)/scan_chains.txt
}
set stream [open $list_file w]
puts $stream "# chain domain position parity flop"
puts $stream "# parity 1: the flop's QN carries the scan_in bit inverted"
set longest 0
for {set port 0} {$port < $chains_total} {incr port} {
  lassign [dict get $chains $port] clock members
  set wire 0.0
  set last [scan_centre [$block findBTerm "scan_in\[$port\]"]]
  set position 0
  foreach inst $members {
    set here [scan_centre $inst]
    set wire [expr {$wire + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
    set last $here
    puts $stream "$port $clock $position [expr {($position + 1) % 2}] [$inst getName]"
    incr position
  }
  set here [scan_centre [$block findBTerm "scan_out\[$port\]"]]
  set wire [expr {$wire + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
  set longest [expr {max($longest, $position)}]
  puts [format "scan_stitch: chain %2d %-9s %4d flops %7.1f um, first %s, last %s" $port $clock \
    $position $wire [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $stream
puts "scan_stitch: longest chain $longest flops, chain list in $list_file"

# write the stitched views when run on its own
if {[info exists ::env(SCAN_OUTPUT_ODB)]} {
  write_db $::env(SCAN_OUTPUT_ODB)
}
if {[info exists ::env(SCAN_OUTPUT_VERILOG)]} {
  write_verilog $::env(SCAN_OUTPUT_VERILOG)
}
