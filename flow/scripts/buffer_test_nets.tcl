# Test control buffering

# scan_en and test_mode are constants under case analysis in every mode, so
# repair_design leaves their nets alone, although scan_en reaches every scan
# flop and clock gate. Lift the case analysis for one repair of the design's
# slew, capacitance and fanout, then set it again.
set test_ports [get_ports {scan_en test_mode}]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
