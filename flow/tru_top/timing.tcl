# TRU top timing after placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_ODB) $::env(TIMING_SDC)
estimate_parasitics -placement

# report each clock at each corner
foreach corner {slow fast} {
  foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
    foreach {side check} {max setup min hold} {
      set paths [find_timing_paths -path_group $clock -corner $corner -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
      set tns 0.0
      foreach path $paths {
        set tns [expr {$tns + [get_property $path slack]}]
      }
      set worst [find_timing_paths -path_group $clock -corner $corner -path_delay $side]
      set wns [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
      puts [format "timing: %-5s %-9s %-5s wns %8s ps  tns %10.1f ps  %5d failing" $corner $clock $check \
        $wns $tns [llength $paths]]
    }
  }
}

# show the worst setup paths at the slow corner
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1
report_checks -corner fast -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
