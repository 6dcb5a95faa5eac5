# TRU top grid trial

# read the settings
# The placed database is only read, and the grid under trial lives in this
# session alone.
set root [file normalize [file dirname [info script]]/../..]
set base $root/build/flow/tru_top/results/asap7/tru_top/base
set odb_file [expr {[info exists ::env(IR_ODB)] ? $::env(IR_ODB) : "$base/3_place.odb"}]
set pdn_file [expr {[info exists ::env(IR_PDN)] ? $::env(IR_PDN) : "$root/flow/tru_top/pdn.tcl"}]
set power_file $::env(IR_POWER)
set partition_report $::env(IR_PARTITION_REPORT)
set out $::env(IR_OUT)
set supply 0.70
file mkdir $out

# read the placed design
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# set the flow's keep-out for grid scripts that read it
if {![info exists ::env(MACRO_ROWS_HALO_Y)]} {
  set ::env(MACRO_ROWS_HALO_Y) 1.0
}

# strip the present grid
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
puts "ir_trial: removed the grid of $odb_file"

# build the grid under trial
source $pdn_file
pdngen
puts "ir_trial: built the grid of $pdn_file"
foreach name {VDD VSS} {
  check_power_grid -net $name -error_file $out/$name.grid.rpt
  puts "ir_trial: check_power_grid $name passed"
}

# count the supply shapes
set shape_report [open $out/shapes.rpt w]
foreach name {VDD VSS} {
  array unset shapes
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        incr shapes(via:[$via getName])
      } else {
        incr shapes([[$box getTechLayer] getName]:[expr {min([$box getDX], [$box getDY])}])
      }
    }
  }
  foreach key [lsort -dictionary [array names shapes]] {
    puts $shape_report "$name $key $shapes($key)"
  }
}

# count the M6 tracks over each SRAM
# A signal track is taken where a supply shape on M6 over the macro comes
# within the wide-metal spacing (0.072 um) of the track's wire. A via that
# reaches M6 counts with its whole outline.
set m6 [$tech findLayer M6]
set keep [expr {round(0.072 * $dbu) + [$m6 getWidth] / 2}]
set pads {}
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      if {"M6" in $layers} {
        lappend pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set tracks [[$block findTrackGrid $m6] getGridY]
foreach inst [$block getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set taken {}
  foreach pad $pads {
    lassign $pad x0 y0 x1 y1
    if {$x1 > [$box xMin] && $x0 < [$box xMax] && $y1 > [$box yMin] && $y0 < [$box yMax]} {
      lappend taken [list [expr {$y0 - $keep}] [expr {$y1 + $keep}]]
    }
  }
  set free 0
  set over 0
  foreach y $tracks {
    if {$y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    incr over
    set open 1
    foreach span $taken {
      if {$y > [lindex $span 0] && $y < [lindex $span 1]} {
        set open 0
        break
      }
    }
    incr free $open
  }
  puts $shape_report "tracks [$inst getName] [[$inst getMaster] getName] $free of $over free on M6"
}
close $shape_report
puts "ir_trial: wrote $out/shapes.rpt"

# set the layer resistances
# The platform leaves M8 and M9 without resistance. The solver reads the
# layers' sheet resistance, and the set_layer_rc values of final_rc.tcl
# reach it as about 1e-12 ohm a segment, so the sheet values that sign-off
# reads are set on the layers instead.
[$tech findLayer M8] setResistance 0.401
[$tech findLayer M9] setResistance 0.401

# load the instance powers
# Every cell takes its power from the sign-off power run. A macro gets the
# full-load figure of the limits on top of its Liberty power, and each
# partition the power of its own sign-off run.
set macro_mw [dict create]
set limits [read [open $root/signoff/tru_top.limits.toml]]
foreach {- master mw} [regexp -all -inline {(fakeram_\w+) = ([0-9.]+)} $limits] {
  dict set macro_mw $master $mw
}
regexp {"power_mw": ([0-9.eE+-]+)} [read [open $partition_report]] - partition_mw
dict set macro_mw tru_channel $partition_mw
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [string map {\\ {}} [$inst getName]] $inst
}
set power [dict create]
set stream [open $power_file]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name master - - - watts
  if {[dict exists $macro_mw $master]} {
    set watts [expr {$watts + [dict get $macro_mw $master] * 1e-3}]
  }
  dict set power $name [list $master $watts]
}
close $stream

# spread the missing cells' power
# Clock, hold and fill cells that came after placement are not in this
# database. Their power is spread over the standard cells that are, in
# proportion to each cell's own power.
set total 0.0
set missing 0.0
set cell_watts 0.0
foreach {name entry} $power {
  lassign $entry master watts
  set total [expr {$total + $watts}]
  if {![dict exists $placed $name]} {
    set missing [expr {$missing + $watts}]
  } elseif {![dict exists $macro_mw $master]} {
    set cell_watts [expr {$cell_watts + $watts}]
  }
}
set scale [expr {($cell_watts + $missing) / $cell_watts}]
set loaded 0.0
foreach {name entry} $power {
  lassign $entry master watts
  if {![dict exists $placed $name]} {
    continue
  }
  if {![dict exists $macro_mw $master]} {
    set watts [expr {$watts * $scale}]
  }
  set_pdnsim_inst_power -inst [[dict get $placed $name] getName] -power $watts
  set loaded [expr {$loaded + $watts}]
}

# write the loads for an own solve
# Each load goes out with the center of its instance, near which the solver
# puts the instance's node.
if {[info exists ::env(IR_SPICE)]} {
  set sinks [open $out/sinks.tsv w]
  foreach {name entry} $power {
    if {[dict exists $placed $name]} {
      set box [[dict get $placed $name] getBBox]
      set watts [lindex $entry 1]
      if {![dict exists $macro_mw [lindex $entry 0]]} {
        set watts [expr {$watts * $scale}]
      }
      puts $sinks "$name\t[expr {([$box xMin] + [$box xMax]) / 2}]\t[expr {([$box yMin] + [$box yMax]) / 2}]\t$watts"
    }
  }
  close $sinks
}
puts [format "ir_trial: sign-off power %.2f mW, %.2f mW of it on cells not placed yet, %.2f mW loaded (cells scaled by %.4f)" \
  [expr {$total * 1e3}] [expr {$missing * 1e3}] [expr {$loaded * 1e3}] $scale]
foreach master [dict keys $macro_mw] {
  set watts 0.0
  foreach {name entry} $power {
    if {[lindex $entry 0] eq $master && [dict exists $placed $name]} {
      set watts [expr {$watts + [lindex $entry 1]}]
    }
  }
  puts [format "ir_trial: %s %.2f mW in all" $master [expr {$watts * 1e3}]]
}

# place the feed points
# The solver feeds a net over all of its pins, so the strap pins that pdngen
# made give way to a 1.6 um square pin at each bump of the sign-off
# configuration.
set config [read [open $root/signoff/tru_top.toml]]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  regexp "sources\\.$name = \\\[(.*?)\\n\\\]" $config - points
  set port [lindex [$net getBTerms] 0]
  set half [expr {round(0.8 * $dbu)}]
  set count 0
  foreach {- layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $points] {
    set pin [odb::dbBPin_create $port]
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
    $pin setPlacementStatus FIRM
    incr count
  }
  puts "ir_trial: $count feed points on $name"
}

# solve the rail
# Each rail takes a session of its own (IR_NET), so that both can run side
# by side. write_pg_spice stops with map::at after the resistors and part of
# the sinks, which is why sinks.tsv carries the loads.
set name $::env(IR_NET)
analyze_power_grid -net $name -voltage_file $out/$name.voltage.csv -enable_em -em_outfile $out/$name.current.csv
if {[info exists ::env(IR_SPICE)]} {
  write_pg_spice -net $name $out/$name.sp
}
puts "ir_trial: solved $name"
