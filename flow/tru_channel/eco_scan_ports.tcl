# Partition ECO on the scan ports

# The chains are stitched after the flow buffers its ports, so the scan
# ports met their flops with no buffer, and the first flop of each chain
# missed hold in the scan mode at sign-off by up to 81 ps (SS). This stage
# puts a buffer on every scan port of the routed partition, and three delay
# cells behind each scan input, then routes the changed nets again. A scan
# input is timed only in the scan mode, at 10 ns, so the extra delay costs
# no setup slack that matters.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set delay_master [$db findMaster HB4xp67_ASAP7_75t_L]

# free the sites and start the incremental route
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Put a cell on a net, between its driver side and its loads, at a point.
proc eco_insert {master name net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set out_net [odb::dbNet_create $block ${name}_net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $out_net
    }
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $net
    } else {
      $iterm connect $out_net
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $out_net
}

# buffer the scan ports
set core [$block getCoreArea]
set changed {}
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
  set net [$bterm getNet]
  set first [lindex [$net getITerms] 0]
  if {$first ne "" && [string match eco_* [[$first getInst] getName]]} continue
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - 2000, [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - 1000, [$box yMin]))}]
  regsub -all {[^A-Za-z0-9]+} $name _ label
  lappend changed $net
  if {[string match scan_in* $name]} {
    set next [eco_insert $buffer_master eco_${label}_buffer $net $x $y]
    foreach stage {1 2 3} {
      lappend changed $next
      set next [eco_insert $delay_master eco_${label}_delay$stage $next $x $y]
    }
    lappend changed $next
  } else {
    # the flop drives the buffer, and the buffer the port
    set driver_net [odb::dbNet_create $block eco_${label}_in]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $driver_net
    }
    set inst [odb::dbInst_create $block $buffer_master eco_${label}_buffer]
    [$inst findITerm A] connect $driver_net
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend changed $driver_net
  }
  incr count
}
puts "eco: buffered $count scan ports"

# size up the drivers of nets over the slew limit
# The partition's layout for the sampled core reset left 15 pins up to 19 ps
# over the 320 ps limit at SS at sign-off, on nets whose drivers the flow
# left small. The drivers are sized up on the flow's extraction against
# 290 ps, which covers its difference from sign-off's.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_max_transition 290 [current_design]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
source [file join [file dirname $::env(PRE_GLOBAL_ROUTE_TCL)] .. tru_top eco_sizing.tcl]
tru_size_up_slew_drivers 3
set resized [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] eq [[$inst getMaster] getName]} continue
  dict set resized $name 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend changed $net
    }
  }
}
puts "eco: sized up [dict size $resized] drivers"

# legalize the new cells and route the changed nets again
# The other cells are locked meanwhile, since a neighbour that moved would
# keep wires that no longer meet its pins.
source [file join [file dirname $::env(PRE_GLOBAL_ROUTE_TCL)] .. scripts connect_supplies.tcl]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_* [$inst getName]]
      && ![dict exists $resized [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# clear the clock nets' non-default rules
# With the tree's rules kept, the router's first pass over the routed
# partition left 734 violations, 651 of them spacing between clock nets and
# the supply rails, and its second pass cleared almost none. The rules only
# ask the router for wider spacing, and the kit's own rules still apply to
# every wire.
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "eco: cleared the non-default rule of $ruled nets"
write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
puts "eco: wrote $::env(RESULTS_DIR)/6_0_eco_placed.odb; eco_route.tcl routes it"
