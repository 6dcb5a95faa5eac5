# TRU top pin placement

source $::env(TRU_TOP_FLOW)/strip.tcl

set die [$::strip_block getDieArea]
set ::strip_die_left [strip_um [$die xMin]]
set ::strip_die_bottom [strip_um [$die yMin]]
set ::strip_die_top [strip_um [$die yMax]]

# Return the ports that match a pattern, in bit order.
proc strip_ports {pattern} {
  set found {}
  foreach bterm [$::strip_block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    set bit 0
    regexp {\[([0-9]+)\]$} $name -> bit
    lappend found [list $bit $name]
  }
  if {![llength $found]} {
    error "no port matches $pattern"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Place ports along an edge at the given positions, two tracks apart at
# least, on the layer's track grid.
proc strip_pins {edge layer_name names positions} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$::strip_block findTrackGrid $layer]
  set pattern [expr {$edge in {north south} ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}]
  lassign $pattern origin lines step
  set offset [strip_um $origin]
  set pitch [strip_um $step]
  set width [strip_um [$layer getWidth]]
  set length [expr {10 * $width}]
  set order [lsort -real -indices $positions]
  set last -1e9
  foreach index $order {
    set position [expr {max([lindex $positions $index], $last + 2 * $pitch)}]
    set position [expr {$offset + [strip_snap [expr {$position - $offset}] $pitch ceil]}]
    set last $position
    set name [lindex $names $index]
    switch $edge {
      north { place_pin -pin_name $name -layer $layer_name -location [list $position $::strip_die_top] -pin_size [list $width $length] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer $layer_name -location [list $position $::strip_die_bottom] -pin_size [list $width $length] -force_to_die_boundary }
      west { place_pin -pin_name $name -layer $layer_name -location [list $::strip_die_left $position] -pin_size [list $length $width] -force_to_die_boundary }
    }
  }
  puts [format "pins: %3d on the %s edge, %s, %.3f to %.3f um" [llength $names] $edge $layer_name \
    [lindex $positions [lindex $order 0]] $last]
}

# Spread names evenly over a span.
proc strip_spread {names low high} {
  set step [expr {($high - $low) / [llength $names]}]
  set positions {}
  for {set index 0} {$index < [llength $names]} {incr index} {
    lappend positions [expr {$low + ($index + 0.5) * $step}]
  }
  return $positions
}

# place the channel inputs
# Each input stands right above the partition pin that it drives, so the
# wire between them crosses only the north edge strip.
foreach {number inst} $::strip_partitions {
  set names {}
  set positions {}
  foreach field {clk rst_n valid cmd* addr* data* be*} {
    foreach name [strip_ports "ch${number}_$field"] {
      set pin_name [regsub "^ch${number}_" $name "ch_"]
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin_name"
      }
      set box [$iterm getBBox]
      lappend names $name
      lappend positions [strip_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  strip_pins north M5 $names $positions
}

# place the trace and trigger ports
# They take the south edge of the center region, where the drain and the
# sequencer sit, with the controls and triggers in the middle.
set center_left [strip_um [[[dict get $::strip_partitions 1] getBBox] xMax]]
set center_right [strip_um [[[dict get $::strip_partitions 2] getBBox] xMin]]
set data [strip_ports trace_data*]
set half [expr {[llength $data] / 2}]
set names [concat [lrange $data 0 [expr {$half - 1}]] [strip_ports trig_out*] trace_valid trace_ready [lrange $data $half end]]
strip_pins south M5 $names [strip_spread $names $center_left $center_right]

# place the west ports
# The scan ports take the south part of the edge, nearest the partitions'
# scan pins on their south edges. core_clk stands between the scan and
# register ports.
set names {}
foreach scan_in [strip_ports scan_in*] scan_out [strip_ports scan_out*] {
  lappend names $scan_in $scan_out
}
lappend names test_mode scan_en core_rst_n core_clk cfg_clk cfg_rst_n reg_req reg_we
set names [concat $names [strip_ports reg_addr*] [strip_ports reg_wdata*] reg_ack [strip_ports reg_rdata*]]
strip_pins west M4 $names [strip_spread $names $::strip_die_bottom $::strip_die_top]

# check that every port is placed
foreach bterm [$::strip_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] is not placed"
  }
}
