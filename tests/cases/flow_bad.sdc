# Channel constraints with faults for the flow check

# core_clk is left out, so its registers and ports go unconstrained
create_clock -name ch_clk -period 1250 [get_ports ch_clk]

# ch_valid is misspelt
set_input_delay -clock ch_clk -max 600 [get_ports {ch_vaild ch_cmd[*]}]
