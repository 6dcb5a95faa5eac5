# TRU top area by region

read_db $::env(REGIONS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout $::env(MACRO_ROWS_HALO_X)

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# find the regions
# The center region spans the core between the inner partitions. The
# channels lie between the partitions of each pair, and the edge strips are
# the rest of the core around the partitions.
set partitions {}
foreach number {0 1 2 3} {
  lappend partitions [[$block findInst u_channel$number] getBBox]
}
lassign $partitions p0 p1 p2 p3
set regions [list \
  center [list [$p1 xMax] [$core yMin] [$p2 xMin] [$core yMax]] \
  channel_west [list [$p0 xMax] [$core yMin] [$p1 xMin] [$core yMax]] \
  channel_east [list [$p2 xMax] [$core yMin] [$p3 xMin] [$core yMax]] \
  strip_end_west [list [$core xMin] [$core yMin] [$p0 xMin] [$core yMax]] \
  strip_end_east [list [$p3 xMax] [$core yMin] [$core xMax] [$core yMax]] \
  strip_north_west [list [$p0 xMin] [$p0 yMax] [$p1 xMax] [$core yMax]] \
  strip_north_east [list [$p2 xMin] [$p2 yMax] [$p3 xMax] [$core yMax]] \
  strip_south_west [list [$p0 xMin] [$core yMin] [$p1 xMax] [$p0 yMin]] \
  strip_south_east [list [$p2 xMin] [$core yMin] [$p3 xMax] [$p2 yMin]]]

# measure the cells in each region
set area {}
set count {}
set buffers {}
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} continue
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr taps
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach {name bounds} $regions {
    lassign $bounds left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      dict incr count $name
      set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
      dict set area $name [expr {([dict exists $area $name] ? [dict get $area $name] : 0.0) + $cell_area}]
      if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]]} {
        dict incr buffers $name
      }
      break
    }
  }
}

# subtract the SRAMs and their pin keep-outs from the center
lassign [dict get $regions center] left bottom right top
set center_area [expr {[um [expr {$right - $left}]] * [um [expr {$top - $bottom}]]}]
set sram_area 0.0
set keepout_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match fakeram_* [$master getName]]} continue
  set sram_area [expr {$sram_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  set keepout_area [expr {$keepout_area + $keepout * [um [$master getHeight]]}]
}
set placeable [expr {$center_area - $sram_area - $keepout_area}]

puts [format "regions: center %.2f x %.2f um, SRAMs %.1f um2, pin keep-outs %.1f um2, placeable %.1f um2, %d taps apart" \
  [um [expr {$right - $left}]] [um [expr {$top - $bottom}]] $sram_area $keepout_area $placeable $taps]
foreach {name bounds} $regions {
  lassign $bounds left bottom right top
  set region_area [expr {[um [expr {$right - $left}]] * [um [expr {$top - $bottom}]]}]
  set cells [expr {[dict exists $count $name] ? [dict get $count $name] : 0}]
  set used [expr {[dict exists $area $name] ? [dict get $area $name] : 0.0}]
  set repeaters [expr {[dict exists $buffers $name] ? [dict get $buffers $name] : 0}]
  set base [expr {$name eq "center" ? $placeable : $region_area}]
  puts [format "regions: %-17s %7.2f x %6.2f um  %6d cells (%5d buffers and inverters)  %8.1f um2  %5.1f%%" \
    $name [um [expr {$right - $left}]] [um [expr {$top - $bottom}]] $cells $repeaters $used [expr {100 * $used / $base}]]
}
