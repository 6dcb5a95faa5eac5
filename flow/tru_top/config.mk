# TRU top flow settings

TRU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TRU_TOP_FLOW = $(TRU_ROOT)/flow/tru_top

export DESIGN_NAME = tru_top
export DESIGN_NICKNAME = tru_top
export PLATFORM = asap7

# partition
# The channel partition comes in as a hardened block. Its LEF, its slow and
# fast timing views and its GDS all come from the partition's build, which is
# the layout that its own sign-off judges. The floorplan records their
# checksums, and make checks them after every later stage, so that the top is
# never finished on another partition layout than the one it was placed on.
# Synthesis keeps the partition a black box and runs without them.
CHANNEL_BUILD ?= $(TRU_ROOT)/build/flow/tru_channel/results/asap7/tru_channel/base
CHANNEL_LEF = $(wildcard $(CHANNEL_BUILD)/tru_channel.lef)
CHANNEL_SLOW_LIB = $(wildcard $(CHANNEL_BUILD)/tru_channel_slow.lib)
CHANNEL_FAST_LIB = $(wildcard $(CHANNEL_BUILD)/tru_channel_fast.lib)
CHANNEL_GDS = $(wildcard $(CHANNEL_BUILD)/6_final.gds)
export CHANNEL_INPUTS = $(CHANNEL_LEF) $(CHANNEL_SLOW_LIB) $(CHANNEL_FAST_LIB) $(CHANNEL_GDS)

# memories
SRAM_NAMES = fakeram_256x64 fakeram_256x128
SRAM_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# synthesis
export VERILOG_FILES = $(TRU_ROOT)/rtl/tru_pkg.sv $(filter-out %/tru_pkg.sv,$(sort $(wildcard $(TRU_ROOT)/rtl/*.sv)))
export SDC_FILE = $(TRU_ROOT)/constraints/tru_top_func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = tru_channel
export SYNTH_CANONICALIZE_TCL = $(TRU_TOP_FLOW)/canonicalize.tcl
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(CHANNEL_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_GDS = $(CHANNEL_GDS)
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export SYNTH_SCRIPT = $(TRU_ROOT)/flow/scripts/synth.tcl
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# corners
# The SRAMs have one typical view, which serves at both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(CHANNEL_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(CHANNEL_FAST_LIB)

# floorplan
# The flops are swapped to scan flops first, and the outline then follows
# from the measured cell area and the queried macro sizes, so outline.tcl
# sets DIE_AREA and CORE_AREA before the floorplan is made.
export SCAN_SWAP_TCL = $(TRU_ROOT)/flow/scripts/scan_swap.tcl
export PRE_FLOORPLAN_TCL = $(TRU_TOP_FLOW)/outline.tcl
export MACRO_PLACEMENT_TCL = $(TRU_TOP_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TRU_TOP_FLOW)/pins.tcl
export SRAM_KEEPOUT = 1.0
export MACRO_ROWS_HALO_X = $(SRAM_KEEPOUT)
export MACRO_ROWS_HALO_Y = $(SRAM_KEEPOUT)
export MACRO_PLACE_HALO = $(SRAM_KEEPOUT) $(SRAM_KEEPOUT)
export PDN_TCL = $(TRU_TOP_FLOW)/pdn.tcl

# The SRAMs stand in one row along the north edge. About 2,600 nets cross
# the middle of the center region, and over an SRAM only M6 runs across, so
# the band below the row takes the rest. It is SOUTH_BAND deep under the
# rings and the rings' height less a bank's deeper under the banks. Each
# logic channel at a pair of pin faces is LOGIC_CHANNEL wide on average.
export SOUTH_BAND = 24.0
export LOGIC_CHANNEL = 6.0

# With the banks stacked in pairs (SRAM_ARRANGEMENT = pairs) the center is
# 189.64 um wide at 52%, but the band under every column is only 24 um deep.
# Its trial global route (top-place-21) kept 35,341 overflow after 15 rounds,
# over and under the bank columns.
export SRAM_ARRANGEMENT ?= row

# placement
export POST_GLOBAL_PLACE_TCL = $(TRU_TOP_FLOW)/global_place.tcl
export PRE_RESIZE_TCL = $(TRU_TOP_FLOW)/resize.tcl
# The band held up to 1,846 signal pins in 100 um2 where top-route-4 failed,
# against 1,114 in the median bin. The placer spreads the cells to a lower
# density and keeps a site free on each side of every cell for pin access.
export PLACE_DENSITY = 0.58
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The placer stops at 17% density overflow, not 10%. In top-place-22 its last
# 110 iterations took the overflow from 0.19 to 0.10 and the wire length from
# 658k to 1,091k um, and the global route was left with 129,798 overflow.
# Top-place-20 stopped at 0.173, where the placer reverted after a diverging
# step, and routed clean.
export GLOBAL_PLACEMENT_ARGS = -overflow 0.17
export TNS_END_PERCENT = 100

# Repair buffers on the long scan and bus nets, and the tree's buffers on the
# clock wires from the west pins, can land over a partition, where there are
# no rows, and must be free to move half a partition away to the channels or
# edge strips beside it. At 50 a cfg_clk buffer 21 um inside partition 0
# found no place (DPL-0036).
export DETAIL_PLACEMENT_ARGS = -max_displacement {100 100}

# scan chains
# The top's own chains are stitched after global placement, per clock
# domain, with the number of chains of each domain taken from tru_pkg. The
# partitions' scan ports are wired to the instances in the RTL. Each chain
# takes its flops clock net by clock net, then by location, so that
# neighbours share their clock path. Ordered by location alone, the shift
# paths of top-cts-14 took 4,180 delay cells of hold repair, more than half
# of the top's hold cells (692.7 um2, 10.9% of the cell area), and 1,018
# ordered by clock net (top-cts-16).
tru_scan_param = $(shell sed -n 's/^ *parameter int $(1) = \([0-9]*\);.*/\1/p' $(TRU_ROOT)/rtl/tru_pkg.sv)
export SCAN_ORDER = clock
export SCAN_CHAINS = core_clk $(call tru_scan_param,TOP_SCAN_CORE_CHAINS) cfg_clk $(call tru_scan_param,TOP_SCAN_CFG_CHAINS)

# clock tree
# The clock wires are estimated on M5. The SRAM clock pins come off the net
# before the tree and go back on it early after it. Timing is repaired once
# the port budgets can follow the tree, and scan_hold.tcl repairs the scan
# mode's hold in a session of its own (make top-cts).
export MIN_CLK_ROUTING_LAYER = M4
export PRE_CTS_TCL = $(TRU_TOP_FLOW)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TRU_TOP_FLOW)/post_cts.tcl
export TRU_FUNC_SDC = $(TRU_ROOT)/constraints/tru_top_func.sdc
export TRU_SCAN_SDC = $(TRU_ROOT)/constraints/tru_top_scan.sdc
export SRAM_CLOCK_OFFSET = 60
# post_cts.tcl then trims the latest branches of core_clk's tree, by hanging
# clock gates higher and sizing buffers up, until the latest register is
# within CLOCK_TAIL_CAP ps at SS in the tree step's estimate. Sign-off's SS
# arrivals of top-eco-6 ran about 55 ps over that estimate at the head slots
# of the receive stages, so 525 leaves room under the 600 ps target.
export CLOCK_TAIL_CLOCK = core_clk
export CLOCK_TAIL_CAP = 525
# post_cts.tcl reads the partition's core_clk latency from its slow view.
export TRU_CHANNEL_SLOW_LIB = $(CHANNEL_SLOW_LIB)
# Sign-off limits clock slew to 60 ps at TT. The leaves of the gated trees
# of the receive stages reached 161 ps at SS in the tree step's estimate, and
# 143.6 ps at TT after the route of top-route-6, so post_cts.tcl splits every
# leaf net whose sinks see more than this at SS.
export CLOCK_LEAF_SLEW = 55
# The estimate understates the routed leaves: on top-route-14 the tree step
# kept every leaf under 55 ps at SS, and sign-off read up to 90.4 ps at TT on
# 42 clock pins of receive-stage leaves whose sinks spread 40 to 57 um (the
# leaf report, flow/tru_top/leaf_report.tcl, on the tree step's database of
# its rebuild). So a leaf whose box of driver and sinks is more than
# CLOCK_LEAF_SPAN um in half perimeter is split too, whatever its estimate.
# Top-route-15 measured the sinks alone, split 140 leaves, and still read
# 27 clock pins over at sign-off (runs/tru_top_route_16.rst).
export CLOCK_LEAF_SPAN = 30
# Before the tree, pre_cts.tcl can clone each clock gate whose registers
# spread over more than CLOCK_GATE_SPAN um (half the perimeter of their box)
# into gates placed with groups of them (clock_gates.tcl); 0 leaves the gates
# as they are. At 50 (top-cts-25) the tree step's estimate improved, but on
# its global route setup missed by 101.8 ps on the trace port's inputs, whose
# registers' gated clocks came out early, and hold repair left -5.27 ns
# against -1.32 ns without the clones (runs/tru_top_route_11.rst).
export CLOCK_GATE_SPAN = 0
export CLOCK_GATE_MIN_SINKS = 4
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10
# The ECO on the routed database reads the extracted parasitics, so it needs
# less margin. At 20 ps it put 4,642 delay cells on 5,818 endpoints of the
# top-route-6 database, whose misses at FF were 547.
export ECO_HOLD_MARGIN = 5
# With ECO_CLOCK_LEAF_SLEW set, the ECO splits every clock leaf whose sinks
# see more than that many ps of slew at SS on the extracted parasitics,
# before it repairs timing. On top-eco-2 (55 ps) the copies' input wires
# loaded the level above to 52.4 fF and clocked the far halves up to 58 ps
# later, which missed hold at SS, TT and FF (runs/tru_top_route_15.rst), so
# the split is left out.
export ECO_CLOCK_LEAF_SLEW =
# The ECO sizes up the driver of every net over its slew or capacitance
# limit, in at most this many rounds (eco_sizing.tcl), and holds clock pins
# to ECO_CLOCK_SLEW ps at SS there, for sign-off's 60 ps at TT.
export ECO_SLEW_ROUNDS = 3
export ECO_CLOCK_SLEW = 55
# The ECO's hold repair scales the partitions' early arcs by this factor in
# place of the SDC's 0.95, since each arc of the partition's view is its
# late path: flat timing read one output's early path at 0.82 of its arc
# (eco_timing.tcl).
export ECO_PARTITION_EARLY_DERATE = 0.80
# The functional ECO gives each partition whose registers stand more than
# this many ps before the mean of the top's registers at SS, on sign-off's
# extraction, more buffers at the end of its core_clk chain
# (partition_clocks.tcl), as the tree step aims each chain within 15 ps of
# that mean by its estimate.
export ECO_PARTITION_CLOCK_TOLERANCE = 15
export SETUP_SLACK_MARGIN = 0

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TRU_TOP_FLOW)/fastroute.tcl

# Global routing goes on with congestion left after 15 rounds, which take
# about a minute and a half each at this overflow, and leaves the rest to the
# detailed router. A trial of top-place-11 fell from 29,531 after two rounds
# to 5,694 after 15.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(TRU_TOP_FLOW)/pre_grt.tcl

# The kit has no antenna diode, and the global route step's antenna repair
# left its routes unusable for the parasitics (EST-0005), so it is left out
# there.
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# Slew, setup and hold are repaired again on the global route's parasitics.
# On top-route-6 the tree step's estimate left hold at +9.8 ps, the global
# route's parasitics showed 362 hold misses and the detailed route 547 (worst
# -49.3 ps at FF), and 394 pins of long placement repair nets were over the
# slew limit. The route now ends without overflow, so the step's incremental
# routes can run.
export SKIP_INCREMENTAL_REPAIR = 0
# At 15 ps the global route step of top-cts-21 put 2,327 delay cells on
# 2,981 endpoints in 39 minutes, on top of the tree step's 2,398, which
# would take the top past its 10% budget of hold cells.
export GRT_HOLD_SLACK_MARGIN = 10
# The step's repair_design met the slew limit on the global route's
# parasitics of top-route-14, and sign-off read 277 pins over it after the
# detailed route, up to 41% over (0.452 ns against 0.32). It aims this many
# percent under the limit (pre_grt.tcl): on the same tree step it found 524
# slew misses in place of 160 and put in 816 buffers in place of 294, with
# no overflow after (trial grtB).
export GRT_SLEW_MARGIN = 30
# The hold repair at global route of top-route-8's first try went on without
# moving its total after about 760 iterations, and a bound on its iterations
# bounded each pass only, so the step repairs setup first and then hold with
# a bound on its passes (pre_grt.tcl). In that try the total stood at about
# -1.4 ns after the fourth restart of its buffer count, out of -11.6 ns.
export GRT_HOLD_MAX_PASSES = 4
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# The detailed route of top-route-9 stood at 10 violations after its 17th
# pass and at 9 or 10 in the four passes after it, in the column between
# banks 2 and 3 (runs/tru_top_route_9.rst), about 70 minutes for nothing.
# The route stops after 17 passes, and drc_repair.tcl, before the filler
# cells, destroys the wires of the nets that the last report names and routes
# them again from the routed database.
export DETAILED_ROUTE_END_ITERATION = 17
export PRE_FILLCELL_TCL = $(TRU_TOP_FLOW)/drc_repair.tcl

# fill
# Decap cells fill the gaps first and filler cells the rest.
export FILL_CELLS = DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L

# final report
export PRE_FINAL_REPORT_TCL = $(TRU_TOP_FLOW)/final_rc.tcl

# reports
export SKIP_REPORT_METRICS = 1
