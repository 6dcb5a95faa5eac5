# TRU top trial global route

# Route the placed top in a session of its own, to judge a placement by its
# overflow before the clock tree. Nothing is written back.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# route with congestion left and report where it lies
global_route -congestion_iterations $::env(TRIAL_ITERATIONS) -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/trial_congestion_$::env(TRIAL_ITERATIONS).rpt
puts "trial_route: congestion report in $::env(REPORTS_DIR)/trial_congestion_$::env(TRIAL_ITERATIONS).rpt"
