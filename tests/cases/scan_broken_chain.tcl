# Scan chain with one cut

read_db $::env(SCAN_CASE_INPUT)
set block [ord::get_db_block]
set chain $::env(SCAN_CASE_CHAIN)

# find the middle flop of the chain
set members {}
set stream [open $::env(SCAN_CASE_LIST) r]
while {[gets $stream line] >= 0} {
  if {[string index $line 0] eq "#"} {
    continue
  }
  lassign [regexp -all -inline {\S+} $line] number clock position parity name
  if {$number == $chain} {
    lappend members $name
  }
}
close $stream
if {[llength $members] == 0} {
  error "scan_broken_chain: chain $chain is not in the list"
}
set name [lindex $members [expr {[llength $members] / 2}]]
set inst [$block findInst $name]
if {$inst eq "NULL"} {
  error "scan_broken_chain: no flop $name"
}

# leave its scan input open
[$inst findITerm SI] disconnect
puts "scan_broken_chain: SI of $name, flop [lsearch -exact $members $name] of chain $chain, disconnected"

write_verilog $::env(SCAN_CASE_VERILOG)
