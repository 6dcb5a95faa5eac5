# TRU top ECO on the routed database

# Sign-off of top-route-6 found setup and hold misses and slew over the limit
# that the estimates of the tree step did not show: hold on short shift and
# bank paths at FF, setup on the register read path at SS, and slew on long
# repair-buffer nets. This stage repairs them on the routed database with
# the extracted parasitics, legalizes the new and resized cells with the rest
# locked, and routes the changed nets again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(TRU_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PRE_FINAL_REPORT_TCL)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
puts "eco: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold misses before"
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# free the sites and start the incremental route
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# repair slew, setup and hold
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
puts "eco: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold misses after the repair"

# find the new and resized cells and their nets
set changed {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
  dict set changed $name 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [dict size $changed] new or resized cells on [dict size $touched] nets"

# legalize them with the other cells locked
# A neighbour that moved would keep wires that no longer meet its pins. The
# new cells keep the flow's padding: without it, a delay cell placed against
# a flop left the flop's SE pin without an access point (DRT-1231).
source [file join [file dirname $::env(PRE_GLOBAL_ROUTE_TCL)] .. scripts connect_supplies.tcl]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# route the touched nets again
# With ECO_REROUTE_ALL set every signal wire goes and the whole top is routed
# again on the guides. The route of the touched nets alone stopped on a
# scan-enable pin of an untouched flop without an access point (DRT-1231 at
# u_shadow.g_bank[0]...index[6]/SE, three times), whether or not the
# scan-enable nets were kept.
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: wires of [dict size $touched] nets destroyed"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE)} {
  puts "eco: stopped before the detailed route"
  exit
}
# A pin without an access point (DRT-1231) stopped this route on nets that
# the repair had not touched (review row 33). Its net's wires are destroyed
# too and the route runs again, up to ECO_ACCESS_ROUNDS times; any other
# error, or a round beyond the bound, stops the stage. The error carries
# only its number, so the pin is read from the last DRT-1231 line of this
# stage's log, which the flow writes through tee.
proc eco_failed_pin {} {
  set log_file [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  if {![file readable $log_file]} {
    error "eco: cannot read $log_file for the pin of DRT-1231"
  }
  set handle [open $log_file]
  set pin ""
  foreach line [split [read $handle] "\n"] {
    regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
  }
  close $handle
  if {$pin eq ""} {
    error "eco: no DRT-1231 pin in $log_file"
  }
  return $pin
}
set access_round 0
while {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -drc_report_iter_step 1 -verbose 1} route_error]} {
  if {![string match "*DRT-1231*" $route_error]} {
    error "eco: detailed route stopped: $route_error"
  }
  set failed_pin [eco_failed_pin]
  incr access_round
  if {$access_round > $::env(ECO_ACCESS_ROUNDS)} {
    error "eco: $access_round pins without an access point, more than ECO_ACCESS_ROUNDS; last $failed_pin"
  }
  set failed_iterm [$block findITerm $failed_pin]
  if {$failed_iterm eq "NULL"} {
    set failed_iterm [$block findITerm [string map {\\ {}} $failed_pin]]
  }
  if {$failed_iterm eq "NULL" || [$failed_iterm getNet] eq "NULL"} {
    error "eco: pin $failed_pin of DRT-1231 not found in the database"
  }
  set failed_net [$failed_iterm getNet]
  if {[$failed_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$failed_net getWire]
  }
  puts "eco: round $access_round, wires of [$failed_net getName] at $failed_pin destroyed after DRT-1231, route again"
}
puts "eco: detailed route ended after $access_round rounds of DRT-1231"

# fill and connect the supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
