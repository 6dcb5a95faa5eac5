# TRU top before global routing

# connect the supplies of the cells added since the grid
source [file join $::env(TRU_TOP_FLOW) .. scripts connect_supplies.tcl]

# take the tree's non-default rules off
# With the double spacing of the tree's rule, the router gave up the rule net
# by net, four nets for each round of its congestion iterations, and kept
# starting the rounds again. The clock nets are routed with the default rule.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "pre_grt: non-default rule taken off $cleared nets"

# repair hold with the global route's margin
# The detailed route of top-route-6 read hold up to 14 ps worse than its
# global route's parasitics (-49.3 against -35.4 ps at FF), so a few
# endpoints can still miss after the route.
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)

# repair slew with a margin
# Top-route-14's repair here met the slew limit on the global route's
# parasitics (160 violations repaired), and sign-off of its detailed route
# read 277 pins over the limit at SS, up to 0.452 ns against 0.32, 41% over.
# With GRT_SLEW_MARGIN the step's repair_design aims that many percent under
# the limit.
if {[env_var_exists_and_non_empty GRT_SLEW_MARGIN]} {
  set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
  puts "pre_grt: repair_design with a slew margin of $::env(SLEW_MARGIN)%"
}

# bound the hold repair at global route by its passes
# In the first try of top-route-8 the hold repair took the total from
# -11,632 to -1,328 ps in about 760 iterations, and then went on putting in
# delay cells, pass after pass, on endpoints that it could not mend (worst
# -39.1 ps at a scan input of a receive stage) without moving the total, so
# it did not end. Bounding its iterations (-max_iterations 300) bounded each
# pass, not the repair, in the second try. The flow's one call, which names
# neither -setup nor -hold, is split here: setup first, then hold with
# -max_passes GRT_HOLD_MAX_PASSES (0 leaves hold out). The ECO's explicit
# calls are left as they are.
if {[info commands ::tru_repair_timing] eq ""} {
  rename ::repair_timing ::tru_repair_timing
  proc ::repair_timing {args} {
    if {"-setup" in $args || "-hold" in $args || ![info exists ::env(GRT_HOLD_MAX_PASSES)]} {
      return [::tru_repair_timing {*}$args]
    }
    puts "pre_grt: repair_timing -setup $args"
    ::tru_repair_timing -setup {*}$args
    if {$::env(GRT_HOLD_MAX_PASSES) > 0} {
      # The platform's *xp* pattern bars the HB delay cells again in this
      # session, so top-route-12's repair here put in 1,097 BUFx2 hold
      # buffers, which the hold-cell report's rule does not count. Free them
      # as the tree step and the ECO do.
      unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
      # The partition's view has one arc an output, its late path, which
      # hold analysis takes as the early one too; flat timing read one
      # output's early path at 0.82 of its arc (design review row 39). As in
      # the routed ECO, the partitions' early cell delays take
      # ECO_PARTITION_EARLY_DERATE for the hold repair, and the step's own
      # reports after it keep that derate.
      if {[env_var_exists_and_non_empty ECO_PARTITION_EARLY_DERATE]} {
        set partitions [get_cells -filter "ref_name == tru_channel" *]
        if {![llength $partitions]} {
          error "pre_grt: no tru_channel instance for ECO_PARTITION_EARLY_DERATE"
        }
        set_timing_derate -early -cell_delay $::env(ECO_PARTITION_EARLY_DERATE) $partitions
        puts "pre_grt: early cell derate $::env(ECO_PARTITION_EARLY_DERATE) on [llength $partitions] partitions for the hold repair"
      }
      puts "pre_grt: repair_timing -hold $args -max_passes $::env(GRT_HOLD_MAX_PASSES)"
      ::tru_repair_timing -hold {*}$args -max_passes $::env(GRT_HOLD_MAX_PASSES)
    } else {
      puts "pre_grt: hold left out of the repair (GRT_HOLD_MAX_PASSES 0)"
    }
  }
}

# set the routing resources again
# The floorplan step stored the adjustments of its time in the database, so
# the current ones are applied here.
source $::env(FASTROUTE_TCL)

# let every global route of the step end with congestion
# The step's incremental routes take no arguments from the flow, and the
# first one with congestion left stopped the step (GRT-0116), so the end of
# an incremental route gets -allow_congestion too. With
# SKIP_INCREMENTAL_REPAIR set nothing changes between the start and the end
# of an incremental route, and the pair is left out.
if {[info commands ::tru_global_route] eq ""} {
  rename ::global_route ::tru_global_route
  proc ::global_route {args} {
    set incremental [expr {"-start_incremental" in $args || "-end_incremental" in $args}]
    if {$incremental && $::env(SKIP_INCREMENTAL_REPAIR)} {
      puts "pre_grt: incremental route left out"
      return
    }
    if {"-start_incremental" ni $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::tru_global_route {*}$args
  }
}
