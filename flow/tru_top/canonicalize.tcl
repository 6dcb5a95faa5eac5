# Black-box partition ports only

# The elaborator leaves the partition's own parameters (its localparams and
# genvars) on every black-box instance, and the netlist readers refuse them,
# so they are removed before synthesis.
set dump $::env(OBJECTS_DIR)/partition_cells.il
tee -q -o $dump dump t:tru_channel
set file [open $dump]
set names {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*parameter\s+\\(\S+)} $line -> name]} {
    lappend names $name
  }
}
close $file
foreach name [lsort -unique $names] {
  setparam -unset $name t:tru_channel
}
puts "canonicalize: removed [llength [lsort -unique $names]] parameters from the partition instances"
