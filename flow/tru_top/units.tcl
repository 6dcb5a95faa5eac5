# TRU top unit regions

source $::env(TRU_TOP_FLOW)/strip.tcl

# Each bank and ring has its own registers beside its SRAM's pins. Left free,
# the placer put part of a bank's registers on the far side of its own column
# (bank 3's merge register west of banks 2 and 3, bank 6's access registers
# west of banks 6 and 7), and their nets then crossed the columns. An
# inclusive region on the pin face of each SRAM holds the unit's registers and
# clock gates there. The placer takes a region's area from all other cells,
# so each region is sized to its own cells at UNIT_REGION_DENSITY and not
# beyond half of the logic channel in front of it.
set block $::strip_block
set core [$block getCoreArea]

# Return the x of the pin face of an SRAM and the direction it faces.
proc unit_face {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  if {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0} {
    return [list [$box xMin] -1]
  }
  return [list [$box xMax] 1]
}

# Return the width of a region for cells of an area over a height, on the
# site grid, and at least twice the widest cell so that the detailed
# placer has room to legalize them.
proc unit_width {members area height} {
  set widest 0
  foreach inst $members {
    set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
  }
  set site [strip_dbu $::strip_site_width]
  set width [expr {max([strip_dbu [expr {$area / $::env(UNIT_REGION_DENSITY) / $height}]], 2 * $widest)}]
  return [expr {$site * int(ceil($width / double($site)))}]
}

# collect the macros
set ::unit_obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::unit_obstacles [$inst getBBox]
  }
}

# Return the free width in front of a face, up to the nearest macro that
# overlaps the span from bottom to top.
proc unit_channel_width {face direction bottom top} {
  set width 1e12
  foreach box $::unit_obstacles {
    if {[$box yMax] <= $bottom || [$box yMin] >= $top} continue
    if {$direction > 0 && [$box xMin] >= $face} {
      set width [expr {min($width, [$box xMin] - $face)}]
    } elseif {$direction < 0 && [$box xMax] <= $face} {
      set width [expr {min($width, $face - [$box xMax])}]
    }
  }
  return $width
}

# name each unit's SRAM and the prefix of its cells
set units {}
dict for {number inst} $::strip_banks {
  lappend units "bank$number" $inst "u_shadow.g_bank\\\[$number\\\].u_bank."
}
dict for {number inst} $::strip_rings {
  lappend units "ring$number" $inst "u_ring$number."
}

# Registers of other units that feed every bank can carry a bank's input
# name, since rename -wire takes the name of a wire on their output
# (write_data, write_take and head_row of the receive stages and the watch
# enables are named after bank 0's ports). They stay free.
set foreign {^(write_|head_|g_watch\\\[[0-9]+\\\]\.u_watch\.enable)}

# create the regions
set keepout [strip_dbu $::strip_keepout]
set site [strip_dbu $::strip_site_width]
set total_area 0.0
foreach {name sram prefix} $units {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {$inst eq $sram || [[$inst getMaster] isBlock]} continue
    if {[string first $prefix [$inst getName]] != 0} continue
    if {[regexp $foreign [string range [$inst getName] [string length $prefix] end]]} continue
    set master [$inst getMaster]
    if {![regexp {^(SDFH|DFF|ICG)} [$master getName]]} continue
    lappend members $inst
    set area [expr {$area + [strip_um [$master getWidth]] * [strip_um [$master getHeight]]}]
  }
  if {![llength $members]} {
    error "units: no registers found for $name (prefix $prefix)"
  }

  lassign [unit_face $sram] face direction
  set box [$sram getBBox]
  set bottom [expr {max([$box yMin], [$core yMin])}]
  set top [$box yMax]
  set height [strip_um [expr {$top - $bottom}]]
  set channel [unit_channel_width $face $direction $bottom $top]
  set limit [expr {($channel - 2 * $keepout) / 2}]
  set width [unit_width $members $area $height]
  if {$width > $limit} {
    error [format "units: %s needs %.2f um in a channel of %.2f um" $name [strip_um $width] [strip_um $channel]]
  }
  if {$direction > 0} {
    set left [expr {$face + $keepout}]
    set right [expr {$left + $width}]
  } else {
    set right [expr {$face - $keepout}]
    set left [expr {$right - $width}]
  }

  set region [odb::dbRegion_create $block "region_$name"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {int($left)}] [expr {int($bottom)}] [expr {int($right)}] [expr {int($top)}]
  foreach inst $members {
    $region addInst $inst
  }
  set total_area [expr {$total_area + [strip_um $width] * $height}]
  puts [format "units: %-6s %4d registers, %6.1f um2, region %.2f x %.2f um at x %.2f to %.2f" \
    $name [llength $members] $area [strip_um $width] $height [strip_um $left] [strip_um $right]]
}

# hold the image read register in the middle channel
# Its word is gathered from all eight banks. Left free it went to the channel
# of banks 0 and 1, so six banks' merge registers crossed the bank columns to
# it. In the middle channel only the words of the outer bank pairs cross a
# column to it.
set members {}
set area 0.0
foreach inst [$block getInsts] {
  if {![string match {img_data*} [$inst getName]]} continue
  lappend members $inst
  set master [$inst getMaster]
  set area [expr {$area + [strip_um [$master getWidth]] * [strip_um [$master getHeight]]}]
}
if {![llength $members]} {
  error "units: no image read registers found"
}
set west [lindex [unit_face [dict get $::strip_banks 2]] 0]
set east [lindex [unit_face [dict get $::strip_banks 4]] 0]
set bottom [$core yMax]
set top [$core yMin]
foreach number {4 5} {
  set bank_box [[dict get $::strip_banks $number] getBBox]
  set bottom [expr {min($bottom, [$bank_box yMin])}]
  set top [expr {max($top, [$bank_box yMax])}]
}
set height [strip_um [expr {$top - $bottom}]]
set width [unit_width $members $area $height]
set middle [expr {$site * round(($west + $east) / 2.0 / $site)}]
set left [expr {$middle - $site * round($width / 2.0 / $site)}]
set right [expr {$left + $width}]
set region [odb::dbRegion_create $block "region_image"]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {int($left)}] [expr {int($bottom)}] [expr {int($right)}] [expr {int($top)}]
foreach inst $members {
  $region addInst $inst
}
set total_area [expr {$total_area + [strip_um $width] * $height}]
puts [format "units: %-6s %4d registers, %6.1f um2, region %.2f x %.2f um at x %.2f to %.2f" \
  image [llength $members] $area [strip_um $width] $height [strip_um $left] [strip_um $right]]

puts [format "units: regions take %.1f um2" $total_area]
