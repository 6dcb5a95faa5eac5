# Damaged copy of a placed partition

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Return the first instance of a master.
proc first_of {block pattern} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "floorplan_bad: no instance of $pattern"
}

# move a channel input to the core-side edge
place_pin -pin_name ch_valid -layer M4 -pin_size {0.24 0.024} -force_to_die_boundary \
  -location [list [expr {double([$die xMax]) / $dbu}] [expr {double([$core yMin]) / $dbu + 2.0}]]
puts "floorplan_bad: ch_valid moved to the east edge"

# put a register in the margin outside the core
set register [first_of $block SDFH*]
$register setLocation [$die xMin] [$die yMin]
puts "floorplan_bad: [$register getName] moved outside the core"

# take one clock gate's test enable off scan_en
set gate [first_of $block ICG*]
set enable [$gate findITerm SE]
$enable disconnect
$enable connect [odb::dbNet_create $block floorplan_bad_tie]
puts "floorplan_bad: [$gate getName] test enable disconnected"

# leave a cell without its supply
set cell [first_of $block INVx1*]
[$cell findITerm VDD] disconnect
puts "floorplan_bad: [$cell getName] VDD disconnected"

write_db $::env(CASE_ODB)
