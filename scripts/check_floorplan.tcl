# Floorplan, scan and settings check

source $::env(CHECK_TARGETS)
read_db $::env(CHECK_ODB)

# refuse a target that this check does not read
set known {limits utilization_start utilization_placed utilization_scope center_between
  sram_pin_keepout pins macros macro_orients macro_keepout chains_stitched chain_length slvt_share}
foreach key [array names targets] {
  if {$key ni $known} {
    error "check_floorplan: target $key is not one that this check reads"
  }
}
puts "check_floorplan: [file tail $::env(CHECK_ODB)] against [file tail $::env(CHECK_TARGETS)]"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "check_floorplan: FAIL $message"
}

proc pass {message} {
  puts "check_floorplan: ok   $message"
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Return the routing level of a layer name, or 0 for none.
proc level_of {name} {
  global tech
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    return 0
  }
  return [$layer getRoutingLevel]
}

# Return the port behind a clock pin, through buffers, inverters and clock
# gates, or else the cell that drives the clock.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return "undriven"
}

# Return the instance whose output drives a net through buffers and
# inverters, or NULL for a port.
proc source_of {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Return the port behind a net, through buffers, or nothing.
proc port_of {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Find what a chain net leads to, through the repair buffers on it: the next
# scan flop, a scan output port or a partition's scan pin.
proc chain_step {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach out [$net getBTerms] {
      if {[string match scan_out* [$out getName]]} {
        return [list port [$out getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      } elseif {[$master isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
        return [list partition "[$inst getName]/[[$iterm getMTerm] getName]"]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return {none ""}
}

# check the flow's settings
set limits [open $targets(limits)]
set text [read $limits]
close $limits
if {![regexp -line {^top_layer\s*=\s*"([^"]+)"} $text -> top_layer]} {
  fail "no top_layer in $targets(limits)"
  set top_layer none
}
if {![regexp -line {^top_supply_layer\s*=\s*"([^"]+)"} $text -> supply_layer]} {
  fail "no top_supply_layer in $targets(limits)"
  set supply_layer none
}

if {$::env(MAX_ROUTING_LAYER) eq $top_layer} {
  pass "MAX_ROUTING_LAYER is $top_layer"
} else {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the limit is $top_layer"
}
if {[level_of $::env(MIN_ROUTING_LAYER)] >= 2} {
  pass "MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER)"
} else {
  fail "MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER), below M2"
}
if {[lsearch -exact $::env(DONT_USE_CELLS) DFFHQx4*] >= 0} {
  pass "DFFHQx4 is not used"
} else {
  fail "DONT_USE_CELLS leaves out DFFHQx4, which has no scan twin"
}
if {[lsearch -exact $::env(CORNERS) slow] >= 0 && [lsearch -exact $::env(CORNERS) fast] >= 0} {
  pass "corners $::env(CORNERS)"
} else {
  fail "CORNERS is $::env(CORNERS), not slow and fast"
}
if {[lindex $::env(ASAP7_USE_VT) 0] eq "LVT"} {
  pass "first flavour LVT"
} else {
  fail "first flavour is [lindex $::env(ASAP7_USE_VT) 0], not LVT"
}

# sort the instances
set core [$block getCoreArea]
set die [$block getDieArea]
set cells {}
set taps {}
set macros {}
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    lappend taps $inst
  } elseif {[$master isFiller]} {
    continue
  } else {
    lappend cells $inst
    if {[$inst isPlaced]} {
      incr placed
    }
  }
}
set stage [expr {$placed == [llength $cells] ? "placed" : "floorplan"}]
puts "check_floorplan: die [microns [$die dx]] x [microns [$die dy]] um, core [microns [$core dx]] x [microns [$core dy]] um, stage $stage"

# measure the utilization
# A partition counts its cells, taps and macros over its core. The top counts
# the cells and taps of its center region over the region's placeable area,
# which leaves out the macros, a keep-out along each macro's pin face and any
# hard placement blockage, and it reports the cells outside the region apart.
proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

proc centre_in {inst x_low x_high y_low y_high} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high}]
}

set scope [expr {[info exists targets(utilization_scope)] ? $targets(utilization_scope) : "core"}]
set area 0.0
set outside_area 0.0
if {$scope eq "core"} {
  foreach inst [concat $cells $taps $macros] {
    set area [expr {$area + [area_of $inst]}]
  }
  set free [expr {[$core dx] * double([$core dy])}]
} elseif {$scope eq "center"} {
  lassign $targets(center_between) west_name east_name
  set west [$block findInst $west_name]
  set east [$block findInst $east_name]
  if {$west eq "NULL" || $east eq "NULL"} {
    error "check_floorplan: no instance $west_name or $east_name to bound the center"
  }
  set x_low [[$west getBBox] xMax]
  set x_high [[$east getBBox] xMin]
  set y_low [$core yMin]
  set y_high [$core yMax]
  set free [expr {double($x_high - $x_low) * ($y_high - $y_low)}]
  set keepout [expr {round($targets(sram_pin_keepout) * $dbu)}]
  foreach macro $macros {
    if {![centre_in $macro $x_low $x_high $y_low $y_high]} {
      continue
    }
    set box [$macro getBBox]
    set free [expr {$free - [area_of $macro]}]

    # find the pin face from the macro's own signal pins
    set pin_x 0.0
    set pins 0
    foreach iterm [$macro getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_box [$iterm getBBox]
      set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      incr pins
    }
    if {$pins} {
      set free [expr {$free - double($keepout) * [$box getDY]}]
      set face [expr {$pin_x / $pins < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
      puts "check_floorplan: macro [$macro getName] faces its pins $face"
    }
  }

  # leave out the routing channels, which are hard placement blockages
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    set dx [expr {min([$box xMax], $x_high) - max([$box xMin], $x_low)}]
    set dy [expr {min([$box yMax], $y_high) - max([$box yMin], $y_low)}]
    if {$dx > 0 && $dy > 0} {
      set free [expr {$free - double($dx) * $dy}]
      puts "check_floorplan: routing channel of [expr {$dx / double($dbu)}] x [expr {$dy / double($dbu)}] um left out"
    }
  }
  foreach inst [concat $cells $taps] {
    if {[$inst isPlaced] && ![centre_in $inst $x_low $x_high $y_low $y_high]} {
      set outside_area [expr {$outside_area + [area_of $inst]}]
    } else {
      set area [expr {$area + [area_of $inst]}]
    }
  }
} else {
  error "check_floorplan: unknown utilization scope $scope"
}
set utilization [expr {100.0 * $area / $free}]
set used [format %.1f $utilization]
puts "check_floorplan: [format %.1f [expr {$area / $dbu / $dbu}]] um2 of cells over [format %.1f [expr {$free / $dbu / $dbu}]] um2 ($scope)"
if {$outside_area > 0} {
  puts "check_floorplan: [format %.1f [expr {$outside_area / $dbu / $dbu}]] um2 of cells outside the center, reported apart"
}
if {$stage eq "floorplan"} {
  lassign $targets(utilization_start) low high
  if {$utilization >= $low && $utilization <= $high} {
    pass "starting utilization $used% within $low to $high%"
  } else {
    fail "starting utilization $used%, the target is $low to $high%"
  }
} elseif {$utilization <= $targets(utilization_placed)} {
  pass "placed utilization $used%, at most $targets(utilization_placed)%"
} else {
  fail "placed utilization $used%, above $targets(utilization_placed)%"
}

# check the keep-outs
# Global placement leaves cells off the rows, so until they are legal only
# their centres are held to the core.
set legal [expr {$stage eq "placed" && ![catch {check_placement}]}]
set outside 0
foreach inst [concat $cells $taps] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {$legal} {
    set out [expr {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
                   [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]}]
  } else {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set out [expr {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]}]
  }
  if {$out} {
    incr outside
    if {$outside <= 5} {
      fail "cell [$inst getName] lies outside the core at ([microns [$box xMin]], [microns [$box yMin]])"
    }
  }
}
if {$outside == 0} {
  pass "every cell inside the core[expr {$legal ? "" : ", by its centre"}]"
} elseif {$outside > 5} {
  fail "[expr {$outside - 5}] more cells outside the core"
}

set keepout [expr {round($targets(macro_keepout) * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set near 0
  foreach inst $cells {
    if {![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $keepout && [$cell xMin] < [$box xMax] + $keepout &&
        [$cell yMax] > [$box yMin] - $keepout && [$cell yMin] < [$box yMax] + $keepout} {
      incr near
    }
  }
  if {$near} {
    fail "$near cells within $targets(macro_keepout) um of macro [$macro getName]"
  }
}

# check the pins
set wrong 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set edge ""
  foreach {side layer patterns} $targets(pins) {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
        set want_layer $layer
      }
    }
  }
  if {$edge eq ""} {
    fail "pin $name has no edge in the targets"
    incr wrong
    continue
  }
  set pins [$term getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
    fail "pin $name is not placed"
    incr wrong
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  switch $edge {
    north {set on_edge [expr {[$box yMax] == [$die yMax]}]}
    south {set on_edge [expr {[$box yMin] == [$die yMin]}]}
    east {set on_edge [expr {[$box xMax] == [$die xMax]}]}
    west {set on_edge [expr {[$box xMin] == [$die xMin]}]}
  }
  if {!$on_edge || $layer ne $want_layer} {
    fail "pin $name on $layer at ([microns [$box xMin]], [microns [$box yMin]]), the target is the $edge edge on $want_layer"
    incr wrong
  }
  if {[level_of $layer] > [level_of $top_layer]} {
    fail "pin $name on $layer, above $top_layer"
    incr wrong
  }
}
if {$wrong == 0} {
  pass "every pin on its edge and layer"
}

# check the supply pins
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
    continue
  }
  set layers {}
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  if {$layers eq [list $supply_layer]} {
    pass "$net_name pins on $supply_layer"
  } else {
    fail "$net_name pins on {$layers}, the limit is $supply_layer"
  }
}

# check the macros
foreach macro $macros {
  set name [$macro getName]
  set master [[$macro getMaster] getName]
  set allowed none
  foreach {pattern orients} $targets(macros) {
    if {[string match $pattern $master]} {
      set allowed $orients
    }
  }
  if {$allowed eq "none"} {
    fail "macro $name ($master) has no target"
    continue
  }
  if {[$macro getOrient] ni $allowed} {
    fail "macro $name is [$macro getOrient], the target is $allowed"
  }
  if {[$macro getPlacementStatus] ne "FIRM" && ![$macro isFixed]} {
    fail "macro $name is [$macro getPlacementStatus], not fixed"
  }
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
}
if {[info exists targets(macro_orients)]} {
  foreach {name orient} $targets(macro_orients) {
    set macro [$block findInst $name]
    if {$macro eq "NULL"} {
      fail "no macro $name"
    } elseif {[$macro getOrient] ne $orient} {
      fail "macro $name is [$macro getOrient], the target is $orient"
    }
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
pass "[llength $macros] macros checked"

# check the scan flops and clock gates
set flops {}
set plain {}
set gates 0
set loose_gates 0
set loose_enables 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend flops $inst
    if {[port_of [[$inst findITerm SE] getNet]] ne "scan_en"} {
      incr loose_enables
    }
  } elseif {[regexp {^DFF} $master]} {
    lappend plain $inst
  } elseif {[string match ICG* $master]} {
    incr gates
    if {[port_of [[$inst findITerm SE] getNet]] ne "scan_en"} {
      incr loose_gates
      fail "clock gate [$inst getName] has its test enable off scan_en"
    }
  }
}

set unswapped 0
foreach inst $plain {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master] || [regexp {\.stage1(\\?\[[0-9]+\\?\])?\$} $name]} {
    continue
  }
  incr unswapped
  fail "flop $name ($master) is no scan flop and no synchronizer stage"
}
if {$unswapped == 0} {
  pass "[llength $flops] scan flops, [llength $plain] synchronizer stages left plain"
}
if {$loose_enables == 0} {
  pass "every scan enable on scan_en"
} else {
  fail "$loose_enables scan flops with their enable off scan_en"
}
if {$loose_gates == 0} {
  pass "$gates clock gates with their test enable on scan_en"
}

# check the scan chains
set placeholders 0
foreach inst $flops {
  if {[source_of [[$inst findITerm SI] getNet]] eq $inst} {
    incr placeholders
  }
}
# The chains are stitched after global placement, so the target gives the
# state that each stage must show.
if {![info exists ::env(CHECK_STAGE)]} {
  error "check_floorplan: CHECK_STAGE is not set (floorplan or placed)"
}
if {![dict exists $targets(chains_stitched) $::env(CHECK_STAGE)]} {
  error "check_floorplan: the chains_stitched target gives no state for stage $::env(CHECK_STAGE)"
}
set stitched [dict get $targets(chains_stitched) $::env(CHECK_STAGE)]
if {!$stitched} {
  if {$placeholders == [llength $flops]} {
    pass "chains not stitched yet, every scan input driven by its own flop"
  } else {
    fail "[expr {[llength $flops] - $placeholders}] scan inputs are neither stitched nor on their own flop's output"
  }
} else {
  set on_chain {}
  foreach term [$block getBTerms] {
    if {![string match scan_in* [$term getName]]} {
      continue
    }
    set net [$term getNet]
    set length 0
    set root ""
    set ending ""
    set partition ""
    while {$net ne "NULL" && $ending eq ""} {
      lassign [chain_step $net] kind found
      if {$kind eq "port"} {
        set ending $found
        break
      } elseif {$kind eq "partition"} {
        set partition $found
        break
      } elseif {$kind ne "flop"} {
        break
      }
      set next $found
      incr length
      dict set on_chain [$next getName] 1
      set clock [clock_root [$next findITerm CLK]]
      if {$root eq ""} {
        set root $clock
      } elseif {$clock ne $root} {
        fail "chain from [$term getName] changes clock at [$next getName]"
      }
      set net [[$next findITerm QN] getNet]
    }
    if {$partition ne ""} {
      if {$length == 0} {
        pass "scan input [$term getName] runs to partition pin $partition"
      } else {
        fail "chain from [$term getName] passes $length flops of this level before partition pin $partition"
      }
    } elseif {$ending eq ""} {
      fail "chain from [$term getName] reaches no scan output"
    } elseif {$length > $targets(chain_length)} {
      fail "chain from [$term getName] has $length flops, more than $targets(chain_length)"
    } else {
      pass "chain [$term getName] to $ending, $length flops on $root"
    }
  }
  foreach inst $flops {
    if {![dict exists $on_chain [$inst getName]]} {
      fail "scan flop [$inst getName] is on no chain"
    }
    set source [source_of [[$inst findITerm SI] getNet]]
    if {$source ne "NULL" && [regexp {\.stage1} [$source getName]]} {
      fail "scan flop [$inst getName] takes its scan input from synchronizer stage [$source getName]"
    }
  }
}

# measure the SLVT share
set slvt 0
foreach inst $cells {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / [llength $cells]}]
if {$share <= $targets(slvt_share)} {
  pass "SLVT share [format %.1f $share]%, at most $targets(slvt_share)%"
} else {
  fail "SLVT share [format %.1f $share]%, above $targets(slvt_share)%"
}

# count cells and registers
set cell_area 0.0
set buffers 0
set registers {}
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[regexp {^(BUF|HB|TIE)} [$master getName]]} {
    incr buffers
  }
  if {[regexp {^(DFF|SDF)} [$master getName]]} {
    dict incr registers [clock_root [$inst findITerm CLK]]
  }
}
puts "check_floorplan: [llength $cells] cells, [expr {[llength $cells] - $buffers}] without buffers and ties, [format %.1f $cell_area] um2, [llength $taps] taps"
dict for {clock count} $registers {
  puts "check_floorplan: $count registers on $clock"
}

if {$failures} {
  puts "check_floorplan: $failures FAILED"
  exit 1
}
puts "check_floorplan: PASSED"
