# TRU top outline

# record the partition's views and GDS
set channel_inputs $::env(CHANNEL_INPUTS)
if {[llength $channel_inputs] != 4} {
  error "outline: the partition's LEF, slow and fast views and GDS are needed, found: $channel_inputs"
}
exec sha256sum {*}$channel_inputs > $::env(RESULTS_DIR)/channel_inputs.sha256
puts "outline: partition inputs recorded in $::env(RESULTS_DIR)/channel_inputs.sha256"

source $::env(SCAN_SWAP_TCL)
source $::env(TRU_TOP_FLOW)/strip.tcl

# measure the standard cells
set cell_area 0.0
set cell_count 0
foreach inst [$::strip_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [strip_um [$master getWidth]] * [strip_um [$master getHeight]]}]
  incr cell_count
}
puts [format "outline: %d standard cells, %.1f um2" $cell_count $cell_area]

# size the core height
# Partitions sit between the north and south edge strips. The SRAMs stand in
# one row along the north edge, and the band below them holds the logic.
# Over an SRAM only M6 runs across, so the nets across the center take the
# band, which is SOUTH_BAND deep under the rings and deeper under the banks.
set core_height [expr {max($::strip_partition_height + 2 * $::strip_edge, $::strip_column_height + $::strip_south_band)}]
set core_height [strip_snap $core_height $::strip_row_height ceil]

# size the center region
# Its placeable area (core area less SRAM footprints and the keep-out on each
# column's pin face) takes the cells at the starting utilization, unless the
# SRAM row with a logic channel of LOGIC_CHANNEL at each pair's pin faces
# needs more.
set sram_area 0.0
set keepout_area 0.0
foreach {number inst} [concat $::strip_banks $::strip_rings] {
  set master [$inst getMaster]
  set sram_area [expr {$sram_area + [strip_um [$master getWidth]] * [strip_um [$master getHeight]]}]
  set keepout_area [expr {$keepout_area + $::strip_keepout * [strip_um [$master getHeight]]}]
}
set placeable_area [expr {$cell_area / $::strip_utilization}]
set utilization_width [expr {($placeable_area + $sram_area + $keepout_area) / $core_height}]
set column_span [expr {$::strip_columns * $::strip_column_width}]
set channel_count [expr {$::strip_columns / 2 + 1}]
set channel_width [expr {$column_span + $channel_count * $::strip_logic_channel}]
set center_width [strip_snap [expr {max($utilization_width, $channel_width)}] $::strip_site_width ceil]
puts [format "outline: center region %.2f um wide for the utilization, %.2f um for the SRAM row and its channels" \
  $utilization_width $channel_width]

# set the outline
set core_width [expr {2 * $::strip_end + 4 * $::strip_partition_width + 2 * $::strip_partition_gap + $center_width}]
set core_width [strip_snap $core_width $::strip_site_width ceil]
set margin_x [strip_snap $::strip_core_margin $::strip_site_width ceil]
set margin_y [strip_snap $::strip_core_margin $::strip_row_height ceil]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "outline: partition %.2f x %.2f um, SRAM column %.2f x %.2f um" \
  $::strip_partition_width $::strip_partition_height $::strip_column_width $::strip_column_height]
set placeable_area [expr {$center_width * $core_height - $sram_area - $keepout_area}]
puts [format "outline: center region %.2f x %.2f um, placeable %.1f um2, %.1f%% used" \
  $center_width $core_height $placeable_area [expr {100 * $cell_area / $placeable_area}]]
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
