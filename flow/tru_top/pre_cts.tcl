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

# take the partitions' core_clk pins off the clock net
# On the macro tree the tree builder clocked the partitions' pins at 355.9 to
# 378.8 ps and held the top's registers back behind eleven delay buffers to
# meet the partitions' own tree latency (top-cts-23). On the global route's
# parasitics the paths from the partitions' outputs into the top's registers
# then missed hold by up to 130.5 ps. The pins are hung on the register tree
# after it is built, by post_cts.tcl, at the mean register arrival less the
# latency that the partition's view gives.
set ::tru_partition_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "tru_channel"} continue
  set pin [$inst findITerm core_clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "pre_cts: [$inst getName] has no core_clk net"
  }
  lappend ::tru_partition_clocks [$inst getName] [$net getName]
  $pin disconnect
}
if {![llength $::tru_partition_clocks]} {
  error "pre_cts: no partition core_clk pin found"
}
puts "pre_cts: [expr {[llength $::tru_partition_clocks] / 2}] partition core_clk pins taken off the clock net"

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

# clone the clock gates whose registers lie far apart
# (clock_gates.tcl; review row 37), then connect the copies' supplies and
# legalize them
source [file join $::env(TRU_TOP_FLOW) .. scripts clock_gates.tcl]
if {$::env(CLOCK_GATE_SPAN) > 0 && [tru_clone_clock_gates $::env(CLOCK_GATE_SPAN) $::env(CLOCK_GATE_MIN_SINKS)] > 0} {
  global_connect
  detailed_placement
}
