# Detailed route of an ECO's placed database

# The route of an ECO's touched nets can stop on a pin of an untouched net
# that has no access point (DRT-1231, review row 33). Such a pin's net then
# loses its wires as well and the route starts again, in a new session from
# the database that the ECO's placement step wrote (6_0_eco_placed.odb): a
# second detailed_route in the same session started from the first one's
# unfinished state (2,547 violations already at 10% of its first pass).
# This session routes once. On DRT-1231 it adds the pin's net to
# ECO_ACCESS_NETS and writes ECO_ACCESS_MARK, so that make starts the next
# round; any other error stops the stage.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
set block [ord::get_db_block]

set access_nets {}
if {[file exists $::env(ECO_ACCESS_NETS)]} {
  set handle [open $::env(ECO_ACCESS_NETS)]
  set access_nets [split [string trim [read $handle]] "\n"]
  close $handle
}
foreach name $access_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: net $name of $::env(ECO_ACCESS_NETS) not found"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_route: wires of [llength $access_nets] nets destroyed after earlier DRT-1231 stops"

# the pin of a DRT-1231 stop
# The error carries only its number, so the pin is read from the last
# DRT-1231 line of this session's log, which the flow writes through tee.
proc eco_failed_pin {} {
  set log_file [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  if {![file readable $log_file]} {
    error "eco_route: cannot read $log_file for the pin of DRT-1231"
  }
  set handle [open $log_file]
  set pin ""
  foreach line [split [read $handle] "\n"] {
    regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
  }
  close $handle
  if {$pin eq ""} {
    error "eco_route: no DRT-1231 pin in $log_file"
  }
  return $pin
}

if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -drc_report_iter_step 1 -verbose 1} route_error]} {
  if {![string match "*DRT-1231*" $route_error]} {
    error "eco_route: detailed route stopped: $route_error"
  }
  set failed_pin [eco_failed_pin]
  set failed_iterm [$block findITerm $failed_pin]
  if {$failed_iterm eq "NULL" || [$failed_iterm getNet] eq "NULL"} {
    error "eco_route: pin $failed_pin of DRT-1231 not found in the database"
  }
  set failed_net [[$failed_iterm getNet] getName]
  if {$failed_net in $access_nets} {
    error "eco_route: DRT-1231 again at $failed_pin, whose net $failed_net had lost its wires already"
  }
  set handle [open $::env(ECO_ACCESS_NETS) a]
  puts $handle $failed_net
  close $handle
  set handle [open $::env(ECO_ACCESS_MARK) w]
  puts $handle $failed_pin
  close $handle
  puts "eco_route: DRT-1231 at $failed_pin, net $failed_net added to $::env(ECO_ACCESS_NETS)"
  exit 1
}

# fill and connect the supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco_route: wrote $::env(RESULTS_DIR)/6_1_fill.odb after [llength $access_nets] rounds of DRT-1231"
