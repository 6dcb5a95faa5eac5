# Scan chains with a cut and a crossing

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

# cross two scan inputs of a partition instance when asked
if {[info exists ::env(SCAN_CASE_SWAP_INSTANCE)]} {
  set instance_name $::env(SCAN_CASE_SWAP_INSTANCE)
  set partition [$block findInst $instance_name]
  if {$partition eq "NULL"} {
    error "scan_broken_chain: no instance $instance_name"
  }
  lassign $::env(SCAN_CASE_SWAP_PINS) first second
  set first_pin [$partition findITerm "scan_in\[$first\]"]
  set second_pin [$partition findITerm "scan_in\[$second\]"]
  if {$first_pin eq "NULL" || $second_pin eq "NULL"} {
    error "scan_broken_chain: $instance_name has no scan_in\[$first\] or scan_in\[$second\]"
  }
  set first_net [$first_pin getNet]
  set second_net [$second_pin getNet]
  if {$first_net eq "NULL" || $second_net eq "NULL" || $first_net eq $second_net} {
    error "scan_broken_chain: scan_in\[$first\] and scan_in\[$second\] of $instance_name are not on two nets"
  }
  $first_pin disconnect
  $second_pin disconnect
  $first_pin connect $second_net
  $second_pin connect $first_net
  puts "scan_broken_chain: scan_in\[$first\] and scan_in\[$second\] of $instance_name crossed\
    ([$first_net getName] and [$second_net getName])"
}

write_verilog $::env(SCAN_CASE_VERILOG)
