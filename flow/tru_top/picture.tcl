# TRU top placement picture, boxes

# write one line a placed object: kind and box in um
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(PICTURE_BOXES) w]

proc box_line {file kind box} {
  global dbu
  puts $file [format "%s %.3f %.3f %.3f %.3f" $kind [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

box_line $file die [$block getDieArea]
set count 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind [expr {[string match fakeram_* $name] ? "sram" : "partition"}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    set kind buffer
  } elseif {[regexp {^(SDF|DFF|ICG)} $name]} {
    set kind register
  } else {
    set kind logic
  }
  box_line $file $kind [$inst getBBox]
  incr count

  # name the macros
  if {[$master isBlock] && [regexp {(ring|bank|channel)[^0-9]*([0-9]+)} [$inst getName] -> word number]} {
    set box [$inst getBBox]
    puts $file [format "label %s_%s %.1f %.3f %.3f" $word $number [expr {$word eq "channel" ? 5.0 : 3.2}] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
close $file
puts "picture: $count objects in $::env(PICTURE_BOXES)"
