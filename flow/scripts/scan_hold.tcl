# Scan-mode hold repair after the clock tree
#
# Port delays with a reference pin can be neither replaced nor taken off
# within one session, so the scan constraints are read in a session of their
# own, on the database that the clock tree step wrote with the functional
# constraints. Hold is repaired in the scan mode here, which covers the
# shift paths from the scan inputs and the reset bypass of test mode. The
# database is copied over the tree step's result, so that global routing
# starts from it with the functional SDC.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb

# read the scan constraints on the built tree
# The SDC's port budgets take as reference pin the register nearest the mean
# clock arrival (at_mean_arrival), chosen when the SDC is read, so the wires
# are estimated first: read before them, the choice followed the arrivals
# without wires. On the partition's tree database of commit 97569b3's
# scripts, the two orders chose different registers for both clocks
# (7 hold misses in the scan mode read with the earlier order, 11 with this
# one, before the repair). The estimate is made again after the SDC.
# The clock wires are estimated as in the tree step (pre_cts.tcl), whose
# setting does not reach this session: with the platform's clock average,
# top-route-20's tree database read 775 hold misses with the functional SDC
# where the tree step's repair had left none, and 773 with the scan SDC,
# against 0 with the scan SDC and this setting (runs/tru_top_route_19.rst).
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TRU_SCAN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# time the registers behind the clock gates, whose test enable the SDC holds
# at 1 (scan_gates.tcl)
source [file join [file dirname [info script]] scan_gates.tcl]
tru_time_gated_registers scan_hold
puts "scan_hold: [sta::endpoint_violation_count min] hold misses in the scan mode"

# repair hold in the scan mode
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
if {[env_var_exists_and_non_empty HOLD_DELAY_CELLS]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
repair_timing_helper -hold
if {[env_var_exists_and_non_empty DETAIL_PLACEMENT_ARGS]} {
  detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
} else {
  detailed_placement
}
global_connect
estimate_parasitics -placement
puts "scan_hold: [sta::endpoint_violation_count min] hold misses left in the scan mode"
report_worst_slack -min

write_db $::env(RESULTS_DIR)/4_2_scan_hold.odb
file copy -force $::env(RESULTS_DIR)/4_2_scan_hold.odb $::env(RESULTS_DIR)/4_cts.odb
