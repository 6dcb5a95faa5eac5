# TRU top test control nets

# The SDC holds test_mode and scan_en by case analysis, so port buffering and
# repair leave their nets alone, while scan_en reaches every scan flop and
# clock gate. Each gets a buffer at its pin here, and the case analysis is
# lifted for this step only, so that repair_design buffers both nets for
# slew and load like any other.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
foreach port {test_mode scan_en} {
  set bterm [$block findBTerm $port]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {double([$core xMin]) / $dbu}]
  set y [expr {double([$pin yMin] + [$pin yMax]) / 2 / $dbu}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_$::env(PRIMARY_VT_TAG) -net [get_nets [[$bterm getNet] getName]] \
    -location [list $x $y] -buffer_name ${port}_port_buffer
  puts "resize: buffer on $port at [format {%.2f %.2f} $x $y]"
}
unset_case_analysis [get_ports {test_mode scan_en}]
