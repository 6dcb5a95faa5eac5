# Synthesis for both levels
yosys -import

set top $::env(DESIGN_NAME)

# read the elaborated design
read_rtlil $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $top

# pick the libraries of the first flavour for mapping
# Only the first flavour is mapped, so that flops, clock gates and logic start
# in it. The placer's repair moves critical gates to the second flavour.
set flavour $::env(PRIMARY_VT)
set map_libs {}
foreach lib $::env(LIB_FILES) {
  if {[string match "*_${flavour}_*" [file tail $lib]]} {
    lappend map_libs $lib
  }
}
set dff_lib [lsearch -inline -glob $map_libs "*SEQ_${flavour}_*"]
if {$dff_lib eq ""} {
  error "no sequential library of flavour $flavour in LIB_FILES"
}

set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}
set all_liberty_args {}
foreach lib $::env(LIB_FILES) {
  lappend all_liberty_args -liberty $lib
}

set dont_use_args {}
foreach cell [concat $::env(DONT_USE_CELLS) SDF* ICG*] {
  lappend dont_use_args -dont_use $cell
}

# run coarse and fine synthesis, flat
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $top -flatten -run :fine {*}$synth_args
synth -top $top -run fine: {*}$synth_args

# drop assertions and prints
chformal -remove
delete {t:$print}
opt -purge

# give enables the reset as well
# A register whose reset wins over its enable is turned into one whose enable
# also opens on reset, so that clockgate can take it.
dfflegalize -cell {$_DFF_?_} 01 -cell {$_DFFE_??_} 01 -cell {$_SDFF_???_} 01 \
  -cell {$_SDFFCE_????_} 01 -cell {$_DFF_??0_} 01 -cell {$_DFF_??1_} 01 \
  -cell {$_DFFSR_???_} 01
opt_merge
opt_clean

# gate the clock of every enable group
set clock_gate ICGx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)
clockgate -pos $clock_gate ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# name each register after its output
splitnets
yosys rename -wire t:*DFF*

# map flops
dfflibmap -liberty $dff_lib {*}$dont_use_args
opt

# map logic
setundef -zero
set constraints $::env(OBJECTS_DIR)/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_IN_FF)"
close $file

set script $::env(SCRIPTS_DIR)/abc_speed.script
if {$::env(ABC_AREA)} {
  set script $::env(SCRIPTS_DIR)/abc_area.script
}
set period [string trim [exec cat $::env(SDC_FILE_CLOCK_PERIOD)]]
abc -script $script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $period

# clean up the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$all_liberty_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
