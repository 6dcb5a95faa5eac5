# Partition pins by interface and edge

set block [ord::get_db_block]

# Return the bits of a port in ascending order, or the port itself.
proc port_bits {block name} {
  set bits {}
  foreach term [$block getBTerms] {
    set term_name [$term getName]
    if {$term_name eq $name} {
      return [list $name]
    }
    if {[string first "$name\[" $term_name] == 0 && [regexp {\[([0-9]+)\]$} $term_name -> bit]} {
      lappend bits [list $bit $term_name]
    }
  }
  if {![llength $bits]} {
    error "pins: no port $name"
  }
  return [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}

# Return the ports of an interface, with its clock and reset in the middle.
proc edge_pins {block names middle} {
  set pins {}
  foreach name $names {
    lappend pins {*}[port_bits $block $name]
  }
  set centre [expr {[llength $pins] / 2}]
  return [linsert $pins $centre {*}$middle]
}

# Place pins in order along one edge, spread evenly over the free tracks,
# from west to east or from north to south.
# Tracks under a supply strap of the same layer, and within a strap's
# spacing, are left out, so that every pin has a clear way into the core.
proc place_edge {block edge layer_name pins} {
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set width [$layer getWidth]
  set clearance [expr {[$layer getSpacing] + $width}]

  if {$edge in {north south}} {
    set tracks [$grid getGridX]
    set low [$core xMin]
    set high [$core xMax]
  } else {
    set tracks [$grid getGridY]
    set low [$core yMin]
    set high [$core yMax]
  }

  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {$edge in {north south}} {
          lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        } else {
          lappend blocked [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        }
      }
    }
  }

  set free {}
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    set clear 1
    foreach range $blocked {
      if {$track >= [lindex $range 0] && $track <= [lindex $range 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $track
    }
  }

  # run from west to east on a horizontal edge and from north to south on a
  # vertical one
  if {$edge in {east west}} {
    set free [lreverse $free]
  }

  set count [llength $pins]
  set step [expr {[llength $free] / $count}]
  if {$step < 2} {
    error "pins: $count pins do not fit the $edge edge on $layer_name"
  }
  set first [expr {([llength $free] - $step * ($count - 1)) / 2}]

  set length 0.24
  set pin_size [list [expr {double($width) / $dbu}] $length]
  if {$edge in {east west}} {
    set pin_size [lreverse $pin_size]
  }

  set index $first
  foreach pin $pins {
    set track [expr {double([lindex $free $index]) / $dbu}]
    switch $edge {
      north {set location [list $track [expr {double([$die yMax]) / $dbu}]]}
      south {set location [list $track [expr {double([$die yMin]) / $dbu}]]}
      east {set location [list [expr {double([$die xMax]) / $dbu}] $track]}
      west {set location [list [expr {double([$die xMin]) / $dbu}] $track]}
    }
    place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $pin_size -force_to_die_boundary
    incr index $step
  }
  puts "pins: [llength $pins] on the $edge edge ($layer_name), every $step tracks"
}

# channel inputs, north edge
# The link receiver sits above the partition, and the capture registers take
# the bus right at these pins.
set north [edge_pins $block {ch_valid ch_cmd ch_addr ch_be ch_data} {ch_clk ch_rst_n}]
place_edge $block north M5 $north

# core side, east edge
# From north to south: the beat port for the trace ring, the event port for
# the crossbar, then status and the register bridge, which serve the register
# file along the south of the centre region.
set east [edge_pins $block {
  beat_valid beat_restart beat_data beat_ready
  evt_valid evt_cmd evt_addr evt_data evt_be evt_hit evt_ready
  ch_down ch_unavailable evt_dropped
  csr_req csr_we csr_addr csr_wdata csr_ack csr_rdata csr_err
} {core_clk core_rst_n}]
place_edge $block east M4 $east

# test ports, south edge
# Each chain's input and output sit together, the ch_clk chains first from
# the west and the core_clk chain last, beside the core side.
set chains {}
foreach input [port_bits $block scan_in] output [port_bits $block scan_out] {
  lappend chains $input $output
}
set centre [expr {[llength $chains] / 2}]
set south [linsert $chains $centre test_mode scan_en]
place_edge $block south M5 $south

# check that no port is left to the pin placer
set placed [concat $north $east $south]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$term getName] ni $placed} {
    error "pins: port [$term getName] has no edge"
  }
}
