# TRU top after global placement

# stitch the top's own chains
source [file join $::env(TRU_TOP_FLOW) .. scripts scan_place.tcl]

# buffer the scan ports of the stitched chains
# The flow buffered the ports during placement, while the top's own chains
# were still unstitched and their scan ports unconnected, so they get their
# buffers here. The buffers are made in the database, since insert_buffer
# stops here on the parasitics state (EST-0104). A buffer stands between the
# port and everything else on its net, and ports.tcl puts it beside the pin.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
set scan_buffers 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[} [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue

  set name [regsub -all {[][]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $buffer_master ${name}port_buffer]
  set inner [odb::dbNet_create $block ${name}port_net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr scan_buffers
}
global_connect
puts "global_place: $scan_buffers scan ports buffered"

# put the port buffers back beside their pins
source $::env(TRU_TOP_FLOW)/ports.tcl
