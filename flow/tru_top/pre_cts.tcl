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

# let the tree step's legalization move buffers off the partitions
# The step calls detailed_placement without the flow's arguments, and a
# cfg_clk buffer that the tree builder put 1 um inside partition 0 found no
# site within the default reach (DPL-0036). The reach is that of
# DETAIL_PLACEMENT_ARGS, which the step does not keep.
if {[info commands ::tru_detailed_placement] eq ""} {
  rename ::detailed_placement ::tru_detailed_placement
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement {100 100}
    }
    ::tru_detailed_placement {*}$args
  }
}
