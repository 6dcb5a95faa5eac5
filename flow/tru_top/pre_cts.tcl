# TRU top before the clock tree

# estimate the clock wires on M5
source [file join $::env(TRU_TOP_FLOW) .. scripts pre_cts.tcl]

# take the SRAM clock pins off the clock net
# The tree builder puts SRAMs on a macro tree of their own, which clocked them
# well apart from the registers. They are hung on the register tree after it
# is built, at the planned early offset, by post_cts.tcl.
set ::tru_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "pre_cts: [$inst getName] has no clock net"
  }
  lappend ::tru_sram_clocks [$inst getName] [$net getName]
  $pin disconnect
}
puts "pre_cts: [expr {[llength $::tru_sram_clocks] / 2}] SRAM clock pins taken off the clock net"
