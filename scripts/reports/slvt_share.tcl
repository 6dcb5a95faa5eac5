# SLVT share of a level

set report_name slvt_share
source [file join [file dirname [info script]] database.tcl]
need_env {REPORT_LEVEL REPORT_ODB SLVT_LIMIT}
set limit $::env(SLVT_LIMIT)
load_database $::env(REPORT_ODB)
sort_instances

# count the flavours by the master's suffix
set slvt {}
set lvt 0
set other {}
foreach inst $::cells {
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_SL $master]} {
    lappend slvt $inst
  } elseif {[string match *_ASAP7_75t_L $master]} {
    incr lvt
  } else {
    lappend other $master
  }
}
set count [llength $::cells]
set total_area [area_sum $::cells]
set slvt_area [area_sum $slvt]
say [format "%d cells, %.1f um2: %d LVT, %d SLVT (%.1f um2), %d of other masters" \
  $count $total_area $lvt [llength $slvt] $slvt_area [llength $other]]
foreach master [lsort -unique $other] {
  say "other master $master"
}

set by_count [expr {100.0 * [llength $slvt] / $count}]
set by_area [expr {100.0 * $slvt_area / $total_area}]
set input "$::env(REPORT_LEVEL) [file tail $::env(REPORT_ODB)]"
foreach {what share} [list "by count" $by_count "by area" $by_area] {
  set line [format "slvt %s %s %.1f%%, target at most %s%% (%s)" $::env(REPORT_LEVEL) $what $share $limit $input]
  if {$share <= $limit} {
    ok $line
  } else {
    fail $line
  }
}
finish
