# Top cells by module instance
yosys -import

set out $::env(TOP_CELLS_OUT)

# read the flow's settings
set settings [dict create]
set file [open $::env(TOP_CELLS_SETTINGS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^([A-Z0-9_]+): ?(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $file
foreach name {DESIGN_NAME VERILOG_FILES SYNTH_BLACKBOXES LIB_FILES DONT_USE_CELLS PRIMARY_VT PRIMARY_VT_TAG
              SYNTH_ARGS ABC_AREA SCRIPTS_DIR FLOW_HOME ABC_DRIVER_CELL ABC_LOAD_IN_FF ABC_CLOCK_PERIOD_IN_PS
              TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS} {
  if {![dict exists $settings $name] || [dict get $settings $name] eq ""} {
    error "top-cells: the flow's settings give no $name"
  }
}
set top [dict get $settings DESIGN_NAME]
set flavour [dict get $settings PRIMARY_VT]

# read the RTL as the flow does
# Every Liberty cell and the partition stay black boxes, and the hierarchy is
# kept, so each instance comes out as a module of its own.
puts "top-cells: reading [llength [dict get $settings VERILOG_FILES]] RTL files of $top"
read_liberty -overwrite -setattr liberty_cell -lib {*}[dict get $settings LIB_FILES]
set slang_args {}
foreach cell [tee -q -s result.string select -list-mod =A:liberty_cell] {
  lappend slang_args --blackboxed-module $cell
}
foreach module [dict get $settings SYNTH_BLACKBOXES] {
  lappend slang_args --blackboxed-module $module
}
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top \
  {*}$slang_args {*}[dict get $settings VERILOG_FILES]
setattr -unset init
hierarchy -check -top $top

# pick the first flavour for mapping
set map_libs {}
foreach lib [dict get $settings LIB_FILES] {
  if {[string match "*_${flavour}_*" [file tail $lib]]} {
    lappend map_libs $lib
  }
}
set dff_lib [lsearch -inline -glob $map_libs "*SEQ_${flavour}_*"]
if {$dff_lib eq ""} {
  error "top-cells: no sequential library of flavour $flavour"
}
set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell [concat [dict get $settings DONT_USE_CELLS] SDF* ICG*] {
  lappend dont_use_args -dont_use $cell
}

# synthesize as synth.tcl does, without flattening
puts "top-cells: coarse and fine synthesis with the hierarchy kept"
set synth_args [concat [dict get $settings SYNTH_ARGS] \
  -extra-map [dict get $settings FLOW_HOME]/platforms/common/lcu_kogge_stone.v]
synth -top $top -run :fine {*}$synth_args
synth -top $top -run fine: {*}$synth_args
chformal -remove
delete {t:$print}
opt -purge

dfflegalize -cell {$_DFF_?_} 01 -cell {$_DFFE_??_} 01 -cell {$_SDFF_???_} 01 \
  -cell {$_SDFFCE_????_} 01 -cell {$_DFF_??0_} 01 -cell {$_DFF_??1_} 01 \
  -cell {$_DFFSR_???_} 01
opt_merge
opt_clean

puts "top-cells: clock gates, flops and logic to $flavour cells"
clockgate -pos ICGx1_ASAP7_75t_[dict get $settings PRIMARY_VT_TAG] ENA:CLK:GCLK -tie_lo SE -min_net_size 4
dfflibmap -liberty $dff_lib {*}$dont_use_args
opt

setundef -zero
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell [dict get $settings ABC_DRIVER_CELL]"
puts $file "set_load [dict get $settings ABC_LOAD_IN_FF]"
close $file
set script [dict get $settings SCRIPTS_DIR]/abc_speed.script
if {[dict get $settings ABC_AREA]} {
  set script [dict get $settings SCRIPTS_DIR]/abc_area.script
}
abc -script $script {*}$liberty_args {*}$dont_use_args -constr $constraints \
  -D [dict get $settings ABC_CLOCK_PERIOD_IN_PS]

opt_clean -purge
hilomap -singleton -hicell {*}[dict get $settings TIEHI_CELL_AND_PORT] -locell {*}[dict get $settings TIELO_CELL_AND_PORT]
insbuf -buf {*}[dict get $settings MIN_BUF_CELL_AND_PORTS]
tee -q -o $out/stat.txt stat
check -assert -mapped

# count the cells of one selection
proc count_cells {selection} {
  set text [tee -q -s result.string select -count $selection]
  if {![regexp {(\d+) objects} $text -> count]} {
    error "top-cells: cannot read the count of $selection: $text"
  }
  return $count
}

# count each module's own cells
# Elaboration names each module after its instance path (type$path), so each
# module is one instance. select tries a module name as it stands before it
# reads it as a pattern, so the brackets in the paths are safe, and the sum
# over the modules is checked against the whole design below.
puts "top-cells: counting cells by instance"
set boxes [dict get $settings SYNTH_BLACKBOXES]
set modules [tee -q -s result.string select -list-mod *]
set paths {}
foreach module $modules {
  set path $top
  set type $top
  if {$module ne $top && ![regexp {^([^$]+)\$(.+)$} $module -> type path]} {
    error "top-cells: cannot read the instance path of module $module"
  }
  set generic [count_cells "$module/t:\$*"]
  if {$generic != 0} {
    error "top-cells: $generic cells of $path are not mapped to $flavour cells"
  }
  dict set own $path type $type
  dict set own $path cells [count_cells "$module/t:*_ASAP7_75t_*"]
  dict set own $path flops [count_cells "$module/t:DFF*_ASAP7_75t_*"]
  dict set own $path gates [count_cells "$module/t:ICG*_ASAP7_75t_*"]
  dict set own $path macros [count_cells "$module/t:fakeram_*"]
  set partitions 0
  foreach box $boxes {
    incr partitions [count_cells "$module/t:$box"]
  }
  dict set own $path partitions $partitions
  lappend paths $path
}
set paths [lsort -dictionary $paths]
if {[lindex $paths 0] ne $top} {
  error "top-cells: the top module $top is missing"
}

# check the sum against the whole design
set design_cells [count_cells "t:*_ASAP7_75t_*"]
set design_flops [count_cells "t:DFF*_ASAP7_75t_*"]
set own_cells 0
set own_flops 0
foreach path $paths {
  incr own_cells [dict get $own $path cells]
  incr own_flops [dict get $own $path flops]
}
if {$own_cells != $design_cells || $own_flops != $design_flops} {
  error "top-cells: instances add up to $own_cells cells and $own_flops flops, the design holds $design_cells and $design_flops"
}

# add up each instance with the ones below it
foreach path $paths {
  foreach key {cells flops gates macros partitions} {
    dict set total $path $key 0
  }
}
foreach path $paths {
  foreach upper $paths {
    if {$upper eq $path || $upper eq $top || [string first "$upper." $path] == 0} {
      foreach key {cells flops gates macros partitions} {
        dict set total $upper $key [expr {[dict get $total $upper $key] + [dict get $own $path $key]}]
      }
    }
  }
}

# write the tables
set report [open $out/report.txt w]
set lines {}
lappend lines "Standard cells of $top by instance, hierarchy kept, mapped to $flavour cells of the flow's Liberty"
lappend lines ""
lappend lines [format "%-62s %-16s %7s %7s %7s %6s %6s" instance module own cells flops gates macros]
foreach path $paths {
  set depth [expr {$path eq $top ? 0 : [llength [regexp -all -inline {\.u_} ".$path"]]}]
  set name [expr {$path eq $top ? $top : [string range $path [string length "$top."] end]}]
  lappend lines [format "%-62s %-16s %7d %7d %7d %6d %6d" "[string repeat {  } $depth]$name" \
    [dict get $own $path type] [dict get $own $path cells] [dict get $total $path cells] \
    [dict get $total $path flops] [dict get $total $path gates] [dict get $total $path macros]]
}
lappend lines ""
lappend lines "Own cells by module"
lappend lines ""
lappend lines [format "%-16s %9s %7s %7s %7s" module instances cells flops gates]
set types [lsort -unique [lmap path $paths {dict get $own $path type}]]
foreach type $types {
  set instances 0
  set cells 0
  set flops 0
  set gates 0
  foreach path $paths {
    if {[dict get $own $path type] eq $type} {
      incr instances
      incr cells [dict get $own $path cells]
      incr flops [dict get $own $path flops]
      incr gates [dict get $own $path gates]
    }
  }
  lappend lines [format "%-16s %9d %7d %7d %7d" $type $instances $cells $flops $gates]
}
lappend lines ""
lappend lines [format "total %d standard cells, %d flops, %d clock gates, %d macros, %d partitions" \
  [dict get $total $top cells] [dict get $total $top flops] [dict get $total $top gates] \
  [dict get $total $top macros] [dict get $total $top partitions]]
foreach line $lines {
  puts $report $line
  puts $line
}
close $report
puts "top-cells: written $out/report.txt"
