# TRU top port buffers at their pins

# The edge strips hold soft blockages, so the global placer keeps logic out
# of them and would push the port buffers away from their pins too. Each
# buffer that the flow put on a port goes back beside its pin here, and the
# detailed placer legalizes it in the strip.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue

  # find the buffer on the port
  set buffer NULL
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set buffer $inst
    }
  }
  if {$buffer eq "NULL"} continue

  # move it inside the core next to the pin
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$buffer getMaster] getWidth]
  set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y - $row_height / 2, [$core yMin]), [$core yMax] - $row_height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "ports: $moved port buffers moved beside their pins"
