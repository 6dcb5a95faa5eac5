# Strip geometry for the floorplan hooks

# The strips above and below the partitions hold the 1 um keep-out and about
# seven rows for the buffers of the pins over them. The strips at the ends of
# the die are 2 um wide and the channels between partitions 6 um, as planned.
# The top starts at 52% of the center region's placeable area.
set ::strip_edge 3.0
set ::strip_south_band $::env(SOUTH_BAND)
set ::strip_logic_channel $::env(LOGIC_CHANNEL)
set ::strip_end 2.0
set ::strip_partition_gap 6.0
set ::strip_keepout $::env(SRAM_KEEPOUT)
set ::strip_core_margin 0.54
set ::strip_utilization 0.52

set ::strip_block [ord::get_db_block]
set ::strip_dbu [$::strip_block getDbUnitsPerMicron]

proc strip_um {value} {
  return [expr {double($value) / $::strip_dbu}]
}

proc strip_dbu {value} {
  return [expr {round($value * $::strip_dbu)}]
}

# Return the instances of a master, keyed by the number that follows a word
# of their hierarchical name (u_channel2, u_ring3, banks 0 to 7).
proc strip_numbered {master_name word} {
  set found {}
  foreach inst [$::strip_block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp "${word}\[^0-9\]*(\[0-9\]+)" [$inst getName] -> number]} {
      error "[$inst getName] has no $word number"
    }
    dict set found $number $inst
  }
  return [lsort -stride 2 -integer -index 0 $found]
}

# Return the side (left or right) that a master's signal pins sit on.
proc strip_pin_side {master} {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
      }
    }
  }
  return [expr {$sum / $count < [$master getWidth] / 2.0 ? "left" : "right"}]
}

# find the macros
set ::strip_partitions [strip_numbered tru_channel channel]
set ::strip_banks [strip_numbered fakeram_256x64 bank]
set ::strip_rings [strip_numbered fakeram_256x128 ring]
foreach {kind found expected} [list partitions $::strip_partitions 4 banks $::strip_banks 8 rings $::strip_rings 4] {
  if {[dict size $found] != $expected} {
    error "found [dict size $found] $kind, expected $expected"
  }
}

set ::strip_partition_master [[lindex $::strip_partitions 1] getMaster]
set ::strip_bank_master [[lindex $::strip_banks 1] getMaster]
set ::strip_ring_master [[lindex $::strip_rings 1] getMaster]

# Each SRAM column holds one ring, one bank, or with SRAM_ARRANGEMENT set to
# pairs two banks stacked, all of one width.
set ::strip_arrangement [expr {[info exists ::env(SRAM_ARRANGEMENT)] ? $::env(SRAM_ARRANGEMENT) : "row"}]
if {$::strip_arrangement ni {row pairs}} {
  error "SRAM_ARRANGEMENT is $::strip_arrangement, not row or pairs"
}
set ::strip_column_width [strip_um [$::strip_ring_master getWidth]]
set ::strip_column_height [strip_um [$::strip_ring_master getHeight]]
set ::strip_bank_height [strip_um [$::strip_bank_master getHeight]]
if {[strip_um [$::strip_bank_master getWidth]] != $::strip_column_width} {
  error "the banks and rings differ in width"
}
set ::strip_bank_stack [expr {$::strip_arrangement eq "pairs" ? 2 : 1}]
if {$::strip_bank_stack * $::strip_bank_height > $::strip_column_height} {
  error "a column of $::strip_bank_stack banks is taller than a ring"
}
set ::strip_columns [expr {[dict size $::strip_rings] + [dict size $::strip_banks] / $::strip_bank_stack}]

set ::strip_partition_width [strip_um [$::strip_partition_master getWidth]]
set ::strip_partition_height [strip_um [$::strip_partition_master getHeight]]

# placement grid
# Later stages have rows but no longer the PLACE_SITE setting.
set rows [$::strip_block getRows]
if {[llength $rows]} {
  set site [[lindex $rows 0] getSite]
} else {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
  }
}
set ::strip_site_width [strip_um [$site getWidth]]
set ::strip_row_height [strip_um [$site getHeight]]

# Round a length to a whole number of grid steps (round, ceil or floor).
proc strip_snap {value step {direction round}} {
  set steps [expr {round($value / $step * 1e6) / 1e6}]
  return [expr {[tcl::mathfunc::$direction $steps] * $step}]
}
