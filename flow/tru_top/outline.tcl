# TRU top outline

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
# Partitions sit between the north and south edge strips. The SRAM columns
# stand at the north edge, and the band below them holds the register file,
# sequencer and drain. Over the SRAMs only M6 runs across, so the nets across
# the bank columns also take the band and two routing channels at each bank
# column, one between its banks (BANK_GAP) and one under them (BAND_GAP).
# These depths are set by those nets rather than by cells.
set column_depth [expr {$::strip_column_height + $::strip_bank_gap + $::strip_band_gap}]
set core_height [expr {max($::strip_partition_height + 2 * $::strip_edge, $column_depth + $::strip_south_band)}]
set core_height [strip_snap $core_height $::strip_row_height ceil]

# size the center region
# Its placeable area (core area less SRAM footprints and the keep-out on each
# column's pin face) takes the cells at the starting utilization.
set sram_area 0.0
foreach {number inst} [concat $::strip_banks $::strip_rings] {
  set master [$inst getMaster]
  set sram_area [expr {$sram_area + [strip_um [$master getWidth]] * [strip_um [$master getHeight]]}]
}
set keepout_area [expr {$::strip_columns * $::strip_keepout * $::strip_column_height}]
set gap_area [expr {[dict size $::strip_banks] / 2 * $::strip_column_width * ($::strip_bank_gap + $::strip_band_gap)}]
set keepout_area [expr {$keepout_area + $gap_area}]
set placeable_area [expr {$cell_area / $::strip_utilization}]
set center_width [expr {($placeable_area + $sram_area + $keepout_area) / $core_height}]
set center_width [strip_snap $center_width $::strip_site_width ceil]

# Every logic channel between SRAM columns needs its two keep-outs and some rows.
set column_span [expr {$::strip_columns * $::strip_column_width}]
set channel_count [expr {$::strip_columns / 2 + 1}]
set least_center [expr {$column_span + $channel_count * (2 * $::strip_keepout + 2 * $::strip_row_height)}]
if {$center_width < $least_center} {
  error [format "outline: center region of %.2f um leaves no rows between the SRAM columns" $center_width]
}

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
