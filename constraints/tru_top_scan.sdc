# TRU top, scan shift mode

# clocks
# Every clock pin takes the 10 ns shift clock and keeps its functional name.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

foreach channel {0 1 2 3} {
  create_clock -name ch${channel}_clk -period 10000 [get_ports ch${channel}_clk]
  set_clock_uncertainty -setup 35 [get_clocks ch${channel}_clk]
  set_clock_uncertainty -hold 10 [get_clocks ch${channel}_clk]
}

create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# scan shift
# Hold test_mode and scan_en at 1, which bypasses the reset synchronizers and
# selects the scan input of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
# The tester drives each channel reset with its channel's shift clock.
foreach channel {0 1 2 3} {
  set channel_inputs [get_ports [list ch${channel}_rst_n ch${channel}_valid ch${channel}_cmd[*] ch${channel}_addr[*] ch${channel}_data[*] ch${channel}_be[*]]]
  set channel_outside [at_mean_arrival ch${channel}_clk]
  set_input_delay {*}$channel_outside -max 4000 $channel_inputs
  set_input_delay {*}$channel_outside -min 0 $channel_inputs
}

# core inputs and outputs
set core_inputs [get_ports {core_rst_n trace_ready test_mode scan_en}]
set core_outputs [get_ports {trace_valid trace_data[*] trig_out[*]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# register port
set register_inputs [get_ports {cfg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 4000 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set_output_delay {*}$cfg_outside -max 4000 $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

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

# register port crossing
# No chain crosses between clocks, so the paths between cfg_clk and core_clk
# are the functional ones, which shift does not use. They stay unrelated and
# are bounded to one shift period, since each reset pin also reaches
# registers of the other clock, cfg_rst_n through the reset bypass and
# core_rst_n through the register port's sample of it. Hold has no meaning
# for them.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# channel reset crossings
# In test mode each partition takes its resets straight from their pins, so
# chI_rst_n reaches the partition's core_clk logic and core_rst_n its ch_clk
# logic. These are the only paths between core_clk and a channel clock, and
# the tester holds both resets through shift. Timed as clocked paths they
# would tie each channel clock to core_clk, so they are bounded to one shift
# period like the register port's, and have no hold check.
foreach channel {0 1 2 3} {
  set channel_reset [get_ports ch${channel}_rst_n]
  set_max_delay 10000 -ignore_clock_latency -from $channel_reset -to [get_clocks core_clk]
  set_false_path -hold -from $channel_reset -to [get_clocks core_clk]
  set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks ch${channel}_clk]
  set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks ch${channel}_clk]
}
