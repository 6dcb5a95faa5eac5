# TRU top, functional mode

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

foreach channel {0 1 2 3} {
  create_clock -name ch${channel}_clk -period 1250 [get_ports ch${channel}_clk]
  set_clock_uncertainty -setup 35 [get_clocks ch${channel}_clk]
  set_clock_uncertainty -hold 10 [get_clocks ch${channel}_clk]
}

create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# functional mode
# Hold the test controls at 0, as the interface requires in functional use.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view, so their arcs take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# channel inputs
foreach channel {0 1 2 3} {
  set channel_inputs [get_ports [list ch${channel}_valid ch${channel}_cmd[*] ch${channel}_addr[*] ch${channel}_data[*] ch${channel}_be[*]]]
  set channel_outside [at_mean_arrival ch${channel}_clk]
  set_input_delay {*}$channel_outside -max 560 $channel_inputs
  set_input_delay {*}$channel_outside -min 0 $channel_inputs
}

# trace port
set_input_delay {*}$core_outside -max 500 [get_ports trace_ready]
set_input_delay {*}$core_outside -min 0 [get_ports trace_ready]
set_output_delay {*}$core_outside -max 500 [get_ports {trace_valid trace_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {trace_valid trace_data[*]}]

# trigger outputs
set_output_delay {*}$core_outside -max 550 [get_ports trig_out[*]]
set_output_delay {*}$core_outside -min 0 [get_ports trig_out[*]]

# register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 4000 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set_output_delay {*}$cfg_outside -max 4000 $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

# test controls
set_input_delay {*}$core_outside -max 4000 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -min 0 [get_ports {test_mode scan_en}]

# scan chains
# The top's own chains come first (core_clk, then cfg_clk), then each
# channel's chains (its ch_clk chains, then its core_clk chain). The number
# of the top's core_clk chains follows from the scan ports, so that it keeps
# to TOP_SCAN_CORE_CHAINS of tru_pkg.
set top_cfg_chains 1
set channel_clk_chains 13
set channel_core_chains 1
set channel_chains [expr {$channel_clk_chains + $channel_core_chains}]
set top_core_chains [expr {[llength [get_ports {scan_in[*]}]] - 4 * $channel_chains - $top_cfg_chains}]
if {$top_core_chains < 1} {
  error "tru_top: [llength [get_ports {scan_in[*]}]] scan inputs leave no core_clk chain of the top"
}
set top_chains [expr {$top_core_chains + $top_cfg_chains}]

set chain_clock {}
for {set chain 0} {$chain < $top_chains} {incr chain} {
  lappend chain_clock [expr {$chain < $top_core_chains ? "core_clk" : "cfg_clk"}]
}
foreach channel {0 1 2 3} {
  for {set chain 0} {$chain < $channel_chains} {incr chain} {
    lappend chain_clock [expr {$chain < $channel_clk_chains ? "ch${channel}_clk" : "core_clk"}]
  }
}

set chain 0
foreach clock $chain_clock {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max 4000 [get_ports scan_in[$chain]]
  set_input_delay {*}$outside -min 0 [get_ports scan_in[$chain]]
  set_output_delay {*}$outside -max 4000 [get_ports scan_out[$chain]]
  set_output_delay {*}$outside -min 0 [get_ports scan_out[$chain]]
  incr chain
}

# The scan ports carry no functional data while scan_en is 0, and the tester
# only strobes them in scan mode. Their 4 ns budget is kept as in scan mode,
# but the functional clock of each chain is too short for it, so the paths
# to and from them are not timed here. The scan constraints time them.
set_false_path -from [get_ports scan_in[*]]
set_false_path -to [get_ports scan_out[*]]

# asynchronous resets
# The resets assert asynchronously and are released through two-stage
# synchronizers, so only their wire is bounded, to the shortest period of the
# clocks they release. Each reset reaches a core_clk synchronizer as well as
# those of its own clock, so every one takes the core period. Hold has no
# meaning for them.
set reset_ports [get_ports {core_rst_n cfg_rst_n ch0_rst_n ch1_rst_n ch2_rst_n ch3_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# register port crossing
# cfg_clk and core_clk are unrelated. Every path between them is a toggle
# into a synchronizer or a held field sampled after it, so each is bounded to
# one core period, which keeps the held fields ahead of their strobe.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
