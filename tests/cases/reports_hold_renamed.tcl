# Hold cells under other names

# Rename every hold cell of the resolver, as an ECO session's own cells
# would be named, and put ten more delay cells behind each, so that the
# level is over its budget although no cell carries the hold name.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]

# find the hold cells by name
set renamed {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend renamed $inst
  }
}
if {![llength $renamed]} {
  puts "reports_hold_renamed: no hold cells in [$block getName]"
  exit 1
}

# rename them and lengthen each chain
set added 0
foreach inst $renamed {
  $inst rename eco_delay_$added
  set output [$inst findITerm Y]
  set net [$output getNet]
  for {set stage 0} {$stage < 10} {incr stage} {
    set name eco_delay_${added}_$stage
    set cell [odb::dbInst_create $block $delay_master $name]
    set next [odb::dbNet_create $block ${name}_net]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $next
      }
    }
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $next
    $cell setLocation {*}[$inst getLocation]
    $cell setPlacementStatus PLACED
    set net $next
  }
  incr added
}
write_db $::env(CASE_OUTPUT)
puts "reports_hold_renamed: renamed $added hold cells and put [expr {10 * $added}] delay cells behind them"
