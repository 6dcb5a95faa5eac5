# Clock leaf report of the top
#
# Lists the leaf nets of the clock trees (a buffer, inverter or clock gate
# driving register and clock gate clock pins, and the tree builder's dummy
# loads, only) with their sink count,
# the box of driver and sinks, and the worst slew at their sinks, so that
# the tree step's estimate and the routed extraction of the same nets can be
# set side by side. LEAF_ODB names the database; with LEAF_SPEF the nets take
# that extraction at the slow corner, otherwise the placement's estimate with
# the tree step's clock wires on M5 (pre_cts.tcl). LEAF_OUT names the table
# written (tab-separated: net, driver master, sinks, width um, height um,
# worst slew ps).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach name {LEAF_ODB LEAF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "leaf_report: set $name"
  }
}
read_db $::env(LEAF_ODB)
set ::clock_tree_built 1
read_sdc $::env(TRU_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PRE_FINAL_REPORT_TCL)
set_propagated_clock [all_clocks]
if {[info exists ::env(LEAF_SPEF)] && $::env(LEAF_SPEF) ne ""} {
  if {![file readable $::env(LEAF_SPEF)]} {
    error "leaf_report: cannot read $::env(LEAF_SPEF)"
  }
  read_spef -corner slow $::env(LEAF_SPEF)
  set source "extraction [file tail $::env(LEAF_SPEF)]"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source "placement estimate, clock wires on M5"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {CLOCK SIGNAL}} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|CLKBUF|INV|ICG)} $master]} continue
  set sinks 0
  set leaf 1
  set worst 0.0
  lassign [$inst getLocation] x0 y0
  set x1 $x0
  set y1 $y0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set load_master [[$load getMaster] getName]
    # the tree builder's dummy loads count for neither sinks nor the box
    if {[string match clkload* [$load getName]]} continue
    if {![regexp {^(SDFH|DFF|ICG|DLL)} $load_master] || [[$iterm getMTerm] getName] ne "CLK"} {
      set leaf 0
      break
    }
    incr sinks
    lassign [$load getLocation] x y
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
    set pin [get_pins -quiet "[$load getName]/CLK"]
    if {$pin eq ""} {
      error "leaf_report: sta has no pin [$load getName]/CLK"
    }
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      error "leaf_report: no slew at [$load getName]/CLK"
    }
    set worst [expr {max($worst, $slew)}]
  }
  if {!$leaf || !$sinks} continue
  lappend rows [list [$net getName] $master $sinks [expr {($x1 - $x0) / double($dbu)}] \
    [expr {($y1 - $y0) / double($dbu)}] $worst]
}
set rows [lsort -real -decreasing -index 5 $rows]
set out [open $::env(LEAF_OUT) w]
puts $out "# clock leaves of [file tail $::env(LEAF_ODB)], $source, slew at the slow corner"
puts $out "# net\tdriver\tsinks\twidth_um\theight_um\tworst_slew_ps"
foreach row $rows {
  puts $out [join [lmap value $row {expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.1f $value] : $value}}] "\t"]
}
close $out
set over 0
foreach row $rows {
  if {[lindex $row 5] > 55.0} { incr over }
}
puts "leaf_report: [llength $rows] leaf nets, $over over 55 ps at SS ($source); worst [lrange [lindex $rows 0] 0 end]"
