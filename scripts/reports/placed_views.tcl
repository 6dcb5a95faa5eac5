# Netlist and estimated SPEF of a placed database

foreach name {VIEW_ODB VIEW_VERILOG VIEW_SPEF VIEW_LIBS VIEW_RC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "placed_views: FAIL $name is not set"
    exit 1
  }
}
foreach file [concat $::env(VIEW_ODB) $::env(VIEW_LIBS) $::env(VIEW_RC)] {
  if {![file readable $file]} {
    puts "placed_views: FAIL cannot read $file"
    exit 1
  }
}

# read the database
puts "placed_views: reading $::env(VIEW_ODB)"
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
source $::env(VIEW_RC)

# write the netlist without physical cells
puts "placed_views: writing $::env(VIEW_VERILOG)"
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [$master isFiller]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEW_VERILOG)

# The placed database has no routes, so the wires are estimated from
# placement. The figures that follow are for the mechanics only.
puts "placed_views: writing $::env(VIEW_SPEF) from placement estimates"
estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
if {![file exists $::env(VIEW_SPEF)] || [file size $::env(VIEW_SPEF)] == 0} {
  puts "placed_views: FAIL no SPEF written"
  exit 1
}
puts "placed_views: done"
