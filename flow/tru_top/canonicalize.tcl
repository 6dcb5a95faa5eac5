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

# keep the ring registers apart
# Every ring registers beat_ready and capture_post alike, so flat synthesis
# would merge the four copies into one flop that drives both ends of the strip
# (beat_ready also goes to each partition). keep stops opt_merge there and
# adds no logic.
setattr -set keep 1 {tru_ring$*/w:beat_ready} {%ci1:+[Q]} {tru_ring$*/w:capture_post} {%ci1:+[Q]} %u {t:$*dff*} %i
select -assert-count 8 {tru_ring$*/a:keep}
puts "canonicalize: kept the beat_ready and capture_post registers of each ring"
