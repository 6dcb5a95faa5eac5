# Channel widths of the top

set report_name channel_widths
source [file join [file dirname [info script]] database.tcl]
need_env {REPORT_ODB REPORT_TARGETS CHANNEL_LIMIT CHANNEL_PLANNED}
set limit $::env(CHANNEL_LIMIT)
if {![file readable $::env(REPORT_TARGETS)]} {
  stop "cannot read targets $::env(REPORT_TARGETS)"
}
source $::env(REPORT_TARGETS)
load_database $::env(REPORT_ODB)
set input [file tail $::env(REPORT_ODB)]

# find the partitions and the center region
# The center region lies between the two partitions that the targets name,
# and the partitions of each pair face each other across a channel.
lassign $targets(center_between) west_name east_name
set west [$::block findInst $west_name]
set east [$::block findInst $east_name]
if {$west eq "NULL" || $east eq "NULL"} {
  stop "no instance $west_name or $east_name to bound the center"
}
set partition_master [[$west getMaster] getName]
set partitions {}
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    if {![$inst isPlaced]} {
      stop "partition [$inst getName] is not placed"
    }
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
if {[llength $partitions] < 2} {
  stop "found [llength $partitions] partitions of $partition_master"
}
say "partitions from west to east: [lmap inst $partitions {$inst getName}]"

# Find the SRAM columns of the center, for its logic channels.
set center_left [[$west getBBox] xMax]
set center_right [[$east getBBox] xMin]
set columns {}
foreach inst [$::block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq $partition_master} continue
  set box [$inst getBBox]
  if {[$box xMin] >= $center_left && [$box xMax] <= $center_right} {
    dict set columns [$box xMin] [$box xMax]
  }
}

# Return the gap between two boxes side by side, each given as x and y
# bounds, or stop if they do not face each other.
proc gap {left_name left right_name right} {
  lassign $left left_x_low left_y_low left_x_high left_y_high
  lassign $right right_x_low right_y_low right_x_high right_y_high
  if {$left_y_high <= $right_y_low || $right_y_high <= $left_y_low} {
    stop "$left_name and $right_name do not face each other"
  }
  return [um [expr {$right_x_low - $left_x_high}]]
}

proc bounds {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# measure each channel between neighbours
# The neighbours are taken in order from west to east. Where the next one is
# the center region, the channel ends at the region's edge.
set core [$::block getCoreArea]
set region [list $center_left [$core yMin] $center_right [$core yMax]]
set items {}
for {set i 0} {$i + 1 < [llength $partitions]} {incr i} {
  set left [lindex $partitions $i]
  set right [lindex $partitions [expr {$i + 1}]]
  if {$left eq $west && $right eq $east} {
    lappend items "[$left getName] to the center region" [gap [$left getName] [bounds $left] center $region]
    lappend items "the center region to [$right getName]" [gap center $region [$right getName] [bounds $right]]
  } else {
    lappend items "[$left getName] to [$right getName]" [gap [$left getName] [bounds $left] [$right getName] [bounds $right]]
  }
}
foreach {name width} $items {
  set planned [expr {[string match *center* $name] ? 0 : $::env(CHANNEL_PLANNED)}]
  set line [format "channel %s %.2f um, target at most %s um, planned %s um (%s)" $name $width $limit $planned $input]
  if {$width < 0} {
    fail "$line: they overlap"
  } elseif {$width <= $limit} {
    ok $line
  } else {
    fail $line
  }
}

# report the center's logic channels apart
# They hold the center's logic beside the SRAM pins, so they are no
# channels between partitions and take no target.
set edges [list $center_left]
foreach left [lsort -integer [dict keys $columns]] {
  lappend edges $left [dict get $columns $left]
}
lappend edges $center_right
set number 0
set slivers {}
foreach {from to} $edges {
  set width [um [expr {$to - $from}]]
  if {$width >= 1.0} {
    say [format "logic channel L%d in the center %.2f um" $number $width]
    incr number
  } elseif {$width > 0} {
    lappend slivers [format %.2f $width]
  }
}
if {[llength $slivers]} {
  say "SRAM columns back to back with gaps of [join [lsort -unique $slivers] {, }] um"
}
finish
