# Timing repair after the clock tree
#
# The port budgets count from the mean clock arrival at the registers, which
# only the built tree gives, so the functional SDC is read again here. Read
# again, it replaces each port delay with one that has a reference pin (on the
# placed partition, 932 port delays before and 932 after, all with one).
# Setup and hold are then repaired in
# the functional mode, and hold once more in the scan mode, so that the
# shift paths from one flop's output to the next flop's scan input get their
# hold buffers too. The functional SDC is read last, for the later stages.

foreach name {TRU_FUNC_SDC TRU_SCAN_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "post_cts: $name does not name an SDC"
  }
}

proc tru_read_mode {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

tru_read_mode $::env(TRU_FUNC_SDC)
puts "post_cts: functional mode, setup and hold"
repair_timing_helper

tru_read_mode $::env(TRU_SCAN_SDC)
puts "post_cts: scan mode, hold"
repair_timing_helper -hold

tru_read_mode $::env(TRU_FUNC_SDC)
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
