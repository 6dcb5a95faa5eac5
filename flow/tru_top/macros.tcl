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
# From the west: half the rings, the banks, the other rings, so each ring
# sits nearest its own partition and the banks share the middle. All twelve
# stand in one row along the north edge.
set ring_list [dict values $::strip_rings]
set bank_list [dict values $::strip_banks]
set bank_columns [lmap {first second} [expr {$::strip_bank_stack == 2 ? $bank_list : [concat {*}[lmap bank $bank_list {list $bank {}}]]}] {
  string trim "$first $second"
}]
set half [expr {[llength $ring_list] / 2}]
set columns [concat [lmap ring [lrange $ring_list 0 [expr {$half - 1}]] {list $ring}] $bank_columns \
  [lmap ring [lrange $ring_list $half end] {list $ring}]]

# share out the logic channels
# Neighbouring columns stand back to back, so the pins of the first of each
# pair face west and those of the second face east, into the logic channels
# between the pairs and at the two ends. The end channels also take the
# receive stages and the partitions' core-side buses, so they get more.
set channel_weights [concat 10.0 [lrepeat [expr {$::strip_columns / 2 - 1}] 6.0] 10.0]
if {[llength $channel_weights] != $::strip_columns / 2 + 1} {
  error "macros: [llength $channel_weights] channel weights for $::strip_columns columns"
}
set free_width [expr {$center_width - $::strip_columns * $::strip_column_width}]
set weight_sum [tcl::mathop::+ {*}$channel_weights]
set channel_widths [lmap weight $channel_weights {expr {$free_width * $weight / $weight_sum}}]
set sram_side [strip_pin_side $::strip_ring_master]
set facing(west) [expr {$sram_side eq "left" ? "R0" : "MY"}]
set facing(east) [expr {$sram_side eq "left" ? "MY" : "R0"}]

set x [expr {$center_left + [lindex $channel_widths 0]}]
set column 0
foreach stack $columns {
  set face [expr {$column % 2 == 0 ? "west" : "east"}]
  set y $core_top
  foreach inst $stack {
    set y [expr {$y - [strip_um [[$inst getMaster] getHeight]]}]
    strip_place $inst $x $y $facing($face)
  }
  set x [strip_um [[$inst getBBox] xMax]]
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
  strip_soft_blockage [strip_um [$west_box xMin]] $core_bottom [strip_um [$east_box xMax]] $partition_bottom
}

strip_soft_blockage $core_left $core_bottom [strip_um [[[dict get $::strip_partitions 0] getBBox] xMin]] $core_top
strip_soft_blockage [strip_um [[[dict get $::strip_partitions 3] getBBox] xMax]] $core_bottom $core_right $core_top
