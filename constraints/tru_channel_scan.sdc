# Channel partition, scan shift mode

# clocks
# Both clock pins take the 10 ns shift clock and keep their functional names.
create_clock -name ch_clk -period 10000 [get_ports ch_clk]
set_clock_uncertainty -setup 35 [get_clocks ch_clk]
set_clock_uncertainty -hold 10 [get_clocks ch_clk]

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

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

# port budgets
source /opt/signoff/sdc.tcl
set ch_outside [at_mean_arrival ch_clk]
set core_outside [at_mean_arrival core_clk]

# channel inputs, north edge
# The tester drives the channel reset with the channel's shift clock.
set channel_inputs [get_ports {ch_rst_n ch_valid ch_cmd[*] ch_addr[*] ch_data[*] ch_be[*]}]
set_input_delay {*}$ch_outside -max 4000 $channel_inputs
set_input_delay {*}$ch_outside -min 0 $channel_inputs

# core-side inputs and outputs
set core_inputs [get_ports {core_rst_n evt_ready beat_ready csr_req csr_we csr_addr[*] csr_wdata[*] test_mode scan_en}]
set core_outputs [get_ports {evt_valid evt_cmd[*] evt_addr[*] evt_data[*] evt_be[*] evt_hit[*]
  beat_valid beat_data[*] beat_restart csr_ack csr_rdata[*] csr_err ch_down ch_unavailable evt_dropped}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# scan chains
# The ch_clk chains come first and the core_clk chain last, as in tru_pkg.
set ch_chains 13
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  regexp {\[([0-9]+)\]} [get_full_name $port] -> chain
  set outside [expr {$chain < $ch_chains ? $ch_outside : $core_outside}]
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}$outside -max 4000 $port
    set_input_delay {*}$outside -min 0 $port
  } else {
    set_output_delay {*}$outside -max 4000 $port
    set_output_delay {*}$outside -min 0 $port
  }
}

# clock domain crossing
# No chain crosses between the two clocks, so the only paths between them are
# the functional ones, which shift does not use. They stay unrelated and are
# bounded to one shift period, since the reset bypass brings each reset pin
# to registers of the other clock as well. Hold has no meaning for them.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ch_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ch_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ch_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ch_clk]
