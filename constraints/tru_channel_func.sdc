# Channel partition, functional mode

# clocks
create_clock -name ch_clk -period 1250 [get_ports ch_clk]
set_clock_uncertainty -setup 35 [get_clocks ch_clk]
set_clock_uncertainty -hold 10 [get_clocks ch_clk]

create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# functional mode
# Hold the test controls at 0, as the interface requires in functional use.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# The partition's timing views are written without input drivers, because
# write_timing_model would add the driver's delay to every arc of the view.
if {![info exists ::env(PARTITION_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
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
# The top's 560 ps plus about 40 ps of wire and buffers down to the pin.
set channel_inputs [get_ports {ch_valid ch_cmd[*] ch_addr[*] ch_data[*] ch_be[*]}]
set_input_delay {*}$ch_outside -max 600 $channel_inputs
set_input_delay {*}$ch_outside -min 0 $channel_inputs

# core-side inputs and outputs
set core_inputs [get_ports {evt_ready beat_ready csr_req csr_we csr_addr[*] csr_wdata[*]}]
set core_outputs [get_ports {evt_valid evt_cmd[*] evt_addr[*] evt_data[*] evt_be[*] evt_hit[*]
  beat_valid beat_data[*] beat_restart csr_ack csr_rdata[*] csr_err ch_down ch_unavailable evt_dropped}]
set_input_delay {*}$core_outside -max 600 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 600 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# test controls
set_input_delay {*}$core_outside -max 4000 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -min 0 [get_ports {test_mode scan_en}]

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

# The scan ports carry no functional data while scan_en is 0, and the tester
# strobes them only in the scan mode. Their 4 ns budget is kept as in that
# mode, but the functional clocks are too short for it, so the paths to and
# from them are timed by the scan constraints alone.
set_false_path -from [get_ports scan_in[*]]
set_false_path -to [get_ports scan_out[*]]

# asynchronous resets
# Both resets assert asynchronously and are released through a two-stage
# synchronizer in each domain, so only their wire is bounded, to the shorter
# of the two periods. Hold has no meaning for them.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {ch_rst_n core_rst_n}]
set_false_path -hold -from [get_ports {ch_rst_n core_rst_n}]

# clock domain crossing
# ch_clk and core_clk are unrelated. Every path between them is a Gray
# pointer or toggle into a synchronizer, or FIFO and bridge data that is read
# only after such a synchronizer, so each is bounded to one core period to
# keep the data ahead of its strobe. Hold has no meaning for them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ch_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ch_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ch_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ch_clk]
