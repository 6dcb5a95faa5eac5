# TRU top macro placement

source $::env(TRU_TOP_FLOW)/strip.tcl

set core [$::strip_block getCoreArea]
set ::strip_core_left [strip_um [$core xMin]]
set ::strip_core_bottom [strip_um [$core yMin]]
set core_left $::strip_core_left
set core_bottom $::strip_core_bottom
set core_right [strip_um [$core xMax]]
set core_top [strip_um [$core yMax]]

# Place a macro by its lower-left corner, rounded up to the placement grid
# from the core origin, so that a column never overlaps the one before it.
proc strip_place {inst x y orientation} {
  set x [expr {$::strip_core_left + [strip_snap [expr {$x - $::strip_core_left}] $::strip_site_width ceil]}]
  set y [expr {$::strip_core_bottom + [strip_snap [expr {$y - $::strip_core_bottom}] $::strip_row_height floor]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  puts [format "macros: %-40s %-3s at %8.3f %7.3f to %8.3f %7.3f" [$inst getName] $orientation \
    [strip_um [$box xMin]] [strip_um [$box yMin]] [strip_um [$box xMax]] [strip_um [$box yMax]]]
}

# place the partitions
# Each partition's core-side edge faces the center region, so the eastern
# pair is mirrored about the y axis. The north edge keeps its ch_* pins.
set core_side [[$::strip_partition_master findMTerm evt_valid] getBBox]
set core_side [expr {([$core_side xMin] + [$core_side xMax]) / 2.0 > [$::strip_partition_master getWidth] / 2.0 ? "right" : "left"}]
set facing_east [expr {$core_side eq "right" ? "R0" : "MY"}]
set facing_west [expr {$core_side eq "right" ? "MY" : "R0"}]

set partition_y [expr {$core_bottom + ($core_top - $core_bottom - $::strip_partition_height) / 2.0}]
set partition_x(0) [expr {$core_left + $::strip_end}]
set partition_x(1) [expr {$partition_x(0) + $::strip_partition_width + $::strip_partition_gap}]
set partition_x(3) [expr {$core_right - $::strip_end - $::strip_partition_width}]
set partition_x(2) [expr {$partition_x(3) - $::strip_partition_gap - $::strip_partition_width}]
foreach {number inst} $::strip_partitions {
  strip_place $inst $partition_x($number) $partition_y [expr {$number < 2 ? $facing_east : $facing_west}]
}

# find the center region
set center_left [strip_um [[[dict get $::strip_partitions 1] getBBox] xMax]]
set center_right [strip_um [[[dict get $::strip_partitions 2] getBBox] xMin]]
set center_width [expr {$center_right - $center_left}]

# order the SRAM columns
# From the west: half the rings, the stacked bank pairs, the other rings, so
# each ring sits nearest its own partition and the banks share the middle.
# Each column is listed from its top, and the even bank of a pair is the
# lower one.
set ring_list [dict values $::strip_rings]
set bank_list [dict values $::strip_banks]
set half [expr {[llength $ring_list] / 2}]
set columns {}
foreach inst [lrange $ring_list 0 [expr {$half - 1}]] {
  lappend columns [list $inst]
}
foreach {even odd} $bank_list {
  lappend columns [list $odd $even]
}
foreach inst [lrange $ring_list $half end] {
  lappend columns [list $inst]
}

# share out the logic channels
# Neighbouring columns stand back to back, so the pins of the first of each
# pair face west and those of the second face east, into the logic channels
# between the pairs and at the two ends. The channels take the width that is
# left in proportion to the rings, banks and receive stages at their pins:
# L0 and L4 a ring and two receive stages, L1 and L3 a ring and two banks, L2
# four banks. The outer channels get more than the plan's first cut
# (Kepel-TRU implementation plan, Floorplan), because they also take the
# partitions' core-side buses.
set channel_weights {12.0 11.0 11.0 11.0 12.0}
if {[llength $channel_weights] != $::strip_columns / 2 + 1} {
  error "macros: [llength $channel_weights] channel weights for $::strip_columns columns"
}
set free_width [expr {$center_width - $::strip_columns * $::strip_column_width}]
set weight_sum [tcl::mathop::+ {*}$channel_weights]
set channel_widths [lmap weight $channel_weights {expr {$free_width * $weight / $weight_sum}}]
set sram_side [strip_pin_side $::strip_ring_master]
set facing(west) [expr {$sram_side eq "left" ? "R0" : "MY"}]
set facing(east) [expr {$sram_side eq "left" ? "MY" : "R0"}]

# Routing channels without cells run across each bank column, BANK_GAP deep
# between its two banks and BAND_GAP deep under them, beside the band.
set x [expr {$center_left + [lindex $channel_widths 0]}]
set column 0
set gaps {}
foreach stack $columns {
  set face [expr {$column % 2 == 0 ? "west" : "east"}]
  set y $core_top
  foreach inst $stack {
    if {$y < $core_top} {
      set y [expr {$y - $::strip_bank_gap}]
    }
    strip_place $inst $x [expr {$y - [strip_um [[$inst getMaster] getHeight]]}] $facing($face)
    set y [strip_um [[$inst getBBox] yMin]]
  }
  if {[llength $stack] == 2} {
    lassign [lmap inst $stack {$inst getBBox}] upper lower
    set left [strip_um [$upper xMin]]
    set right [strip_um [$upper xMax]]
    lappend gaps [list $left [strip_um [$lower yMax]] $right [strip_um [$upper yMin]]]
    lappend gaps [list $left [expr {[strip_um [$lower yMin]] - $::strip_band_gap}] $right [strip_um [$lower yMin]]]
  }
  set x [strip_um [[[lindex $stack 0] getBBox] xMax]]
  if {$face eq "east"} {
    set x [expr {$x + [lindex $channel_widths [expr {$column / 2 + 1}]]}]
  }
  incr column
}
puts [format "macros: center region %.3f to %.3f um, logic channels %s um" $center_left $center_right \
  [lmap width $channel_widths {format %.2f $width}]]

# check the macros
set macros [concat [dict values $::strip_partitions] $ring_list $bank_list]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
  $inst setPlacementStatus FIRM
}

# keep the channels and edge strips for repeaters
# Soft blockages hold the placer's cells out of the channels between the
# partitions and the strips around them, and still let repair buffers in.
# The port buffers are put back beside their pins after global placement.
proc strip_soft_blockage {left bottom right top} {
  set blockage [odb::dbBlockage_create $::strip_block [strip_dbu $left] [strip_dbu $bottom] [strip_dbu $right] [strip_dbu $top]]
  $blockage setSoft
}
set partition_bottom [strip_um [[[dict get $::strip_partitions 0] getBBox] yMin]]
set partition_top [strip_um [[[dict get $::strip_partitions 0] getBBox] yMax]]
foreach {west east} {0 1 2 3} {
  set west_box [[dict get $::strip_partitions $west] getBBox]
  set east_box [[dict get $::strip_partitions $east] getBBox]
  strip_soft_blockage [strip_um [$west_box xMax]] $partition_bottom [strip_um [$east_box xMin]] $partition_top
  strip_soft_blockage [strip_um [$west_box xMin]] $partition_top [strip_um [$east_box xMax]] $core_top
}

# The south strips under the inner partitions are left open to the band's
# logic. The SRAM columns set the core's depth, so these strips are 20 um
# deep, and top-route-4 failed in the band beside them.
set outer_west [[dict get $::strip_partitions 0] getBBox]
set inner_west [[dict get $::strip_partitions 1] getBBox]
set inner_east [[dict get $::strip_partitions 2] getBBox]
set outer_east [[dict get $::strip_partitions 3] getBBox]
strip_soft_blockage [strip_um [$outer_west xMin]] $core_bottom [strip_um [$inner_west xMin]] $partition_bottom
strip_soft_blockage [strip_um [$inner_east xMax]] $core_bottom [strip_um [$outer_east xMax]] $partition_bottom

# keep the routing channels at the bank columns free of cells
# The rows are cut there as well, since the tap cells would otherwise stand
# in the channel, where detailed placement finds no row for them.
foreach gap $gaps {
  lassign $gap left bottom right top
  odb::dbBlockage_create $::strip_block [strip_dbu $left] [strip_dbu $bottom] [strip_dbu $right] [strip_dbu $top]
  set left [strip_dbu $left]
  set right [strip_dbu $right]
  foreach row [$::strip_block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [strip_dbu $bottom] || [$box yMin] >= [strip_dbu $top]} continue
    if {[$box xMax] <= $left || [$box xMin] >= $right} continue
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set y [$box yMin]
    set orient [$row getOrient]
    set row_left [$box xMin]
    set row_right [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($left - $row_left) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $::strip_block ${name}_west $site $row_left $y $orient HORIZONTAL $west_sites $step
    }
    set east_start [expr {$row_left + (($right - $row_left + $step - 1) / $step) * $step}]
    set east_sites [expr {($row_right - $east_start) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $::strip_block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $step
    }
  }
  puts [format "macros: routing channel %.3f %.3f to %.3f %.3f" [strip_um $left] $bottom [strip_um $right] $top]
}

strip_soft_blockage $core_left $core_bottom [strip_um [[[dict get $::strip_partitions 0] getBBox] xMin]] $core_top
strip_soft_blockage [strip_um [[[dict get $::strip_partitions 3] getBBox] xMax]] $core_bottom $core_right $core_top
