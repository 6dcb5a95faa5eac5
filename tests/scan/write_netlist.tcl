# Netlist of a database copy
read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_VERILOG)
puts "write_netlist: $::env(SCAN_VERILOG) written from $::env(SCAN_ODB)"
