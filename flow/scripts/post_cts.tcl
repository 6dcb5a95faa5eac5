# Timing repair after the clock tree
#
# The port budgets count from the mean clock arrival at the registers, which
# only the built tree gives, so the functional SDC is read again here before
# setup and hold are repaired. Read again, it replaces each port delay with
# one that has a reference pin. The scan mode's hold is repaired afterwards
# in a session of its own (scan_hold.tcl).

if {![info exists ::env(TRU_FUNC_SDC)] || ![file exists $::env(TRU_FUNC_SDC)]} {
  error "post_cts: TRU_FUNC_SDC does not name an SDC"
}

# read the functional constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(TRU_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair setup and hold
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
