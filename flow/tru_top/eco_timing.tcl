# TRU top ECO on the routed database

# Sign-off of top-route-6 found setup and hold misses and slew over the limit
# that the estimates of the tree step did not show: hold on short shift and
# bank paths at FF, setup on the register read path at SS, and slew on long
# repair-buffer nets. This stage repairs them on the routed database with
# the extracted parasitics, legalizes the new and resized cells with the rest
# locked, and routes the changed nets again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The functional ECO reads the final database. The scan-mode ECO of the same
# round reads the database that the functional one placed, so that one route
# takes the changes of both (ECO_INPUT_ODB, make top-eco-rc).
set eco_input $::env(RESULTS_DIR)/6_final.odb
if {[env_var_exists_and_non_empty ECO_INPUT_ODB]} {
  set eco_input $::env(ECO_INPUT_ODB)
}
read_db $eco_input
puts "eco: read $eco_input"

# With ECO_MODE=scan the session reads the scan mode's constraints and
# repairs hold alone. The functional SDC declares the scan inputs false paths,
# so the functional ECO leaves the shift paths from the scan ports to the
# scan mode; top-signoff-16 found one of them 5.4 ps short at SS on top-eco-6
# (scan_in[8]). Port delays with a reference pin cannot be replaced within a
# session (scan_hold.tcl), so the scan mode is a session of its own.
# With ECO_CHECK set the session changes nothing: it counts the misses of its
# mode at every corner that it holds, at zero margin, reports the partitions'
# core_clk pins, and writes the counts to ECO_CHECK (make top-eco-rc).
set ::clock_tree_built 1
set eco_scan [expr {[env_var_exists_and_non_empty ECO_MODE] && $::env(ECO_MODE) eq "scan"}]
if {[env_var_exists_and_non_empty ECO_MODE] && $::env(ECO_MODE) ni {func scan}} {
  error "eco: ECO_MODE is $::env(ECO_MODE), not func or scan"
}
set eco_check [env_var_exists_and_non_empty ECO_CHECK]
puts "eco: [expr {$eco_scan ? {scan} : {functional}}] mode[expr {$eco_check ? {, check only} : {}}]"
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PRE_FINAL_REPORT_TCL)

# read the parasitics, then the constraints
# With ECO_SPEF_DIR set, each corner takes sign-off's own extraction of the
# routed database (SS.spef and FF.spef), so that the repair sees the delays
# that sign-off judges; otherwise both take the flow's one extraction.
# The SDC's port budgets take as reference pin the register nearest the mean
# clock arrival (at_mean_arrival), chosen when the SDC is read. Read before
# the parasitics, as this session did for top-eco-8 and top-eco-9, the choice
# followed the arrivals without wires, and the scan-mode ECO read the shift
# paths from scan_in[1] and scan_in[2] with 5 ps or more of hold slack where
# sign-off read -11.0 ps at SS. So the parasitics come first, as in the
# project's timing reports (scripts/reports/timing_session.tcl), and are read
# again after the SDC, whose set_load is timed only from the next reading
# ('signoff help timing').
proc tru_eco_read_parasitics {} {
  if {[env_var_exists_and_non_empty ECO_SPEF_DIR]} {
    foreach {corner name} {slow SS fast FF} {
      set spef [file join $::env(ECO_SPEF_DIR) $name.spef]
      if {![file readable $spef]} {
        error "eco: cannot read $spef"
      }
      read_spef -corner $corner $spef
    }
  } else {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
  }
}
tru_eco_read_parasitics
if {$eco_scan} {
  read_sdc $::env(TRU_SCAN_SDC)
} else {
  read_sdc $::env(TRU_FUNC_SDC)
}
set_propagated_clock [all_clocks]
tru_eco_read_parasitics
# In the scan mode, time the registers behind the clock gates, whose test
# enable the SDC holds at 1 (scan_gates.tcl): left so, a scan-mode session
# on a stand-in of the top gave a clock arrival to 1,967 of its 8,425
# registers.
if {$eco_scan} {
  source [file join $::env(TRU_TOP_FLOW) .. scripts scan_gates.tcl]
  tru_time_gated_registers eco
}
foreach {name pin} [array get ::clock_arrival::chosen] {
  puts "eco: port budgets of [lindex [split $name ,] 0] count from [lindex [split $name ,] 1]"
}
# scale the partitions' early arcs
# The partition's timing view has one arc an output, its late path, which
# the top's hold analysis then takes as the early one too. Flat timing of
# top-route-14 (make flat-timing, session flat_FF_func) read the path from
# u_channel1's core_clk pin to evt_data[39] at 142.1 ps at FF, where the view
# gives 173.5 ps before the SDC's early derate (0.82 of it), and missed hold
# by 22.3 ps on 110 endpoints into the receive stages and trace rings that
# the top alone met. With ECO_PARTITION_EARLY_DERATE set, the partitions'
# early cell delays take that factor in place of the SDC's, so that hold
# repair sees their outputs no later than flat timing does. Setup and the
# check arcs at the partitions' inputs are not changed.
# The check leaves it out and judges the design as sign-off's SDC gives it.
if {!$eco_check && [env_var_exists_and_non_empty ECO_PARTITION_EARLY_DERATE]} {
  set partitions [get_cells -filter "ref_name == tru_channel" *]
  if {![llength $partitions]} {
    error "eco: no tru_channel instance for ECO_PARTITION_EARLY_DERATE"
  }
  set_timing_derate -early -cell_delay $::env(ECO_PARTITION_EARLY_DERATE) $partitions
  puts "eco: early cell derate $::env(ECO_PARTITION_EARLY_DERATE) on [llength $partitions] partitions"
}
puts "eco: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold misses before"
report_worst_slack -max
report_worst_slack -min

# the partitions' core_clk pins against the top's registers
source [file join $::env(TRU_TOP_FLOW) partition_clocks.tcl]
set channel_latency [tru_pc_view_latency $::env(TRU_CHANNEL_SLOW_LIB) core_clk]
tru_pc_report [ord::get_db_block] core_clk $channel_latency

# the check: count the misses at zero margin and stop
if {$eco_check} {
  set setup_misses [sta::endpoint_violation_count max]
  set hold_misses [sta::endpoint_violation_count min]
  foreach corner {slow fast} {
    puts "eco: check, corner $corner"
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format end
  }
  set handle [open $::env(ECO_CHECK) w]
  puts $handle "setup $setup_misses hold $hold_misses"
  close $handle
  puts "eco: check [expr {$eco_scan ? {scan} : {functional}}] mode: $setup_misses setup and $hold_misses hold misses at zero margin, written to $::env(ECO_CHECK)"
  exit 0
}

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# free the sites and start the incremental route
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# repair slew, setup and hold
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]

# balance the partitions' core_clk pins on the routed top
# In the functional ECO, each partition whose registers stand more than
# ECO_PARTITION_CLOCK_TOLERANCE ps before the mean of the top's registers at
# SS gets buffers at the end of its clock chain (partition_clocks.tcl), up to
# four, before timing is repaired, so that the repair sees the new clock. The
# new nets are not extracted in this session, so the route and the check
# after it (make top-eco-rc) give their true arrival.
if {!$eco_scan && [env_var_exists_and_non_empty ECO_PARTITION_CLOCK_TOLERANCE]} {
  set added [tru_pc_balance $block core_clk $channel_latency [[ord::get_db] findMaster BUFx4_ASAP7_75t_$::env(PRIMARY_VT_TAG)] \
    $::env(ECO_PARTITION_CLOCK_TOLERANCE) 4]
  puts "eco: [llength $added] buffers added to the partitions' core_clk chains"
  tru_pc_report $block core_clk $channel_latency
}

# split the clock leaves over the slew limit
# Top-signoff-14 read up to 90.4 ps of clock slew at TT on 42 pins, on leaf
# nets of the receive stages' gated trees whose sinks spread up to 78 um
# along the row, where the tree step's estimate on M5 had kept them under
# CLOCK_LEAF_SLEW. One round splits them on the extracted parasitics; its new
# nets stay unestimated until the route.
if {!$eco_scan && [env_var_exists_and_non_empty ECO_CLOCK_LEAF_SLEW]} {
  source [file join $::env(TRU_TOP_FLOW) .. scripts clock_leaves.tcl]
  # The tree step's splits already hold the names clock_leaf_*.
  tru_split_clock_leaves $::env(ECO_CLOCK_LEAF_SLEW) 1 0 eco_clock_leaf
}

# repair with the extracted wires
# The repair cannot estimate the nets that it creates while the extraction
# is read (EST-0027 without a source of estimates, EST-0104 with the
# placement's), so it takes them as wire loads. On top-eco-2 the repeaters
# and load buffers of repair_design and the load splits of the setup repair
# came out of the route with up to 35.9 fF and 0.72 ns of slew, and setup
# 96.5 ps short (runs/tru_top_route_15.rst). So slew is repaired by sizing
# up the drivers, whose nets keep their extracted wires, and setup by sizing
# and Vt swaps alone. Pin swaps and buffer removal would rewire pins of cells
# that keep their master and place, which the search for changed cells
# below does not see, so both are left out. Hold repair adds delay cells at
# the endpoints, on short new nets.
source [file join $::env(TRU_TOP_FLOW) eco_sizing.tcl]
if {!$eco_scan} {
  tru_size_up_slew_drivers $::env(ECO_SLEW_ROUNDS) $::env(ECO_CLOCK_SLEW)
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap
if {!$eco_scan} {
  tru_size_up_slew_drivers 1 $::env(ECO_CLOCK_SLEW)
}
puts "eco: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold misses after the repair"

# find the new, resized and moved cells and their nets
set changed {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  dict set changed $name 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [dict size $changed] new or resized cells on [dict size $touched] nets"
# A clock net that loses its wires is routed again, and its sinks' arrival
# can move with the new route, so these are named.
dict for {name net} $touched {
  if {[$net getSigType] eq "CLOCK"} {
    puts "eco: clock net $name routed again"
  }
}

# legalize them with the other cells locked
# A neighbour that moved would keep wires that no longer meet its pins. The
# new cells keep the flow's padding: without it, a delay cell placed against
# a flop left the flop's SE pin without an access point (DRT-1231).
source [file join [file dirname $::env(PRE_GLOBAL_ROUTE_TCL)] .. scripts connect_supplies.tcl]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# route the touched nets again
# With ECO_REROUTE_ALL set every signal wire goes and the whole top is routed
# again on the guides. The route of the touched nets alone stopped on a
# scan-enable pin of an untouched flop without an access point (DRT-1231 at
# u_shadow.g_bank[0]...index[6]/SE, three times), whether or not the
# scan-enable nets were kept.
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: wires of [dict size $touched] nets destroyed"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
puts "eco: wrote $::env(RESULTS_DIR)/6_0_eco_placed.odb; eco_route.tcl routes it"
