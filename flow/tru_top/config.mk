# TRU top flow settings

TRU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TRU_TOP_FLOW = $(TRU_ROOT)/flow/tru_top

export DESIGN_NAME = tru_top
export DESIGN_NICKNAME = tru_top
export PLATFORM = asap7

# partition abstract
# The channel partition comes in as a hardened block, from the views that its
# own flow writes from its placed or routed database. Synthesis keeps it a
# black box and runs without them, while the floorplan stops if they are
# missing.
CHANNEL_VIEWS ?= $(TRU_ROOT)/build/flow/tru_channel/results/asap7/tru_channel/base
CHANNEL_LEF = $(wildcard $(CHANNEL_VIEWS)/tru_channel.lef)
CHANNEL_SLOW_LIB = $(wildcard $(CHANNEL_VIEWS)/tru_channel_slow.lib)
CHANNEL_FAST_LIB = $(wildcard $(CHANNEL_VIEWS)/tru_channel_fast.lib)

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
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MACRO_PLACE_HALO = 1.0 1.0
export PDN_TCL = $(TRU_TOP_FLOW)/pdn.tcl

# placement
export POST_GLOBAL_PLACE_TCL = $(TRU_TOP_FLOW)/ports.tcl
export PRE_RESIZE_TCL = $(TRU_TOP_FLOW)/resize.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# Repair buffers on the long scan and bus nets can land over a partition,
# where there are no rows, and must be free to move half a partition away to
# the channels or edge strips beside it.
export DETAIL_PLACEMENT_ARGS = -max_displacement {50 50}

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# reports
export SKIP_REPORT_METRICS = 1
