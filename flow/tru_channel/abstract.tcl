# Partition timing view and abstract

source $::env(SCRIPTS_DIR)/load.tcl

# Load the placed partition with one corner
# The session holds exactly one corner, because with several loaded the fast
# view gets the slow clock-to-output and hides hold misses at the top.
if {[llength $::env(CORNERS)] != 1} {
  error "abstract: load one corner a session, not $::env(CORNERS)"
}
set view_corner $::env(CORNERS)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage_databases {final 6_final.odb grt 5_1_grt.odb placed 3_6_place_repair_timing.odb}
if {![info exists ::env(ABSTRACT_STAGE)] || ![dict exists $stage_databases $::env(ABSTRACT_STAGE)]} {
  error "abstract: set ABSTRACT_STAGE to one of [dict keys $stage_databases]"
}
set stage $::env(ABSTRACT_STAGE)
read_db $::env(RESULTS_DIR)/[dict get $stage_databases $stage]

# read the functional constraints without input drivers
if {![info exists ::env(PARTITION_VIEWS)]} {
  error "abstract: set PARTITION_VIEWS, so that the SDC leaves out the drivers"
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "final"} {
  # the routed partition, with the extracted parasitics and the built tree,
  # from which the SDC takes the port budgets' reference pins
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
} elseif {$stage eq "grt"} {
  # the built tree with wires estimated from placement, so that the top can
  # start before the partition is routed
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
}

# write the views
# write_timing_model counts any source latency into the arcs, so it is set
# to zero first.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view_corner -library_name $::env(DESIGN_NAME)_$view_corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
puts "abstract: wrote $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib"

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  puts "abstract: wrote $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef"
}
