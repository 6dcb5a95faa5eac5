# Registers behind clock gates in the scan mode's timing sessions
#
# The scan SDC holds scan_en at 1, and scan_en is the test enable (SE) of
# every clock gate (tru_clock_gate, ICGx1). OpenSTA passes no rising edge
# through an ICG whose ENA or SE is held at 1 ('signoff help closing', asap7),
# so a flow session that reads the scan SDC leaves every register behind a
# clock gate without a clock: on a stand-in of the top (the tree database
# with placement-estimated parasitics, committed partition views) 6,458 of
# 8,425 registers had no clock arrival in the scan mode, and sign-off times
# them. The flow's scan-mode sessions (scan_hold.tcl, eco_timing.tcl) then
# repaired and judged hold on the registers outside the gates alone.
#
# tru_time_gated_registers sets the test enable of each clock gate to 0 by
# case analysis in the session, after the SDC, so that the clock passes the
# gate while its enable is free, as in the functional mode. The gate's
# rising arc from CLK to GCLK has no condition in the cell's Liberty, so the
# clock arrives behind the gate as with the test enable at 1; the falling
# arcs differ by their condition only. The gates' enable checks are then
# timed as well, which the scan mode does not need, so the session may repair
# a little more than sign-off asks. The SDC's reference pins are chosen when
# it is read, before this change, as sign-off chooses them. The count of
# registers without a clock arrival is printed before and after, with the
# first few that are left.

proc tru_scan_registers_unclocked {} {
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      lappend unclocked [get_full_name $pin]
    }
  }
  return $unclocked
}

proc tru_time_gated_registers {who} {
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  set enables [get_pins -quiet -of_objects $gates -filter "lib_pin_name == SE"]
  if {[llength $enables] != [llength $gates]} {
    error "$who: [llength $gates] clock gates but [llength $enables] test-enable pins"
  }
  set before [llength [tru_scan_registers_unclocked]]
  if {[llength $enables]} {
    set_case_analysis 0 $enables
  }
  set after [tru_scan_registers_unclocked]
  puts "$who: test enable of [llength $enables] clock gates set to 0 for timing; registers without a clock arrival: $before before, [llength $after] after"
  foreach pin [lrange $after 0 4] {
    puts "$who: no clock arrival at $pin"
  }
}
