# Channel partition flow

export DESIGN_NAME = tru_channel
export PLATFORM = asap7

CHANNEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(CHANNEL_DIR)/../..)

# sources
export VERILOG_FILES = $(addprefix $(REPO_DIR)/rtl/, \
  tru_pkg.sv tru_channel.sv tru_reset_sync.sv tru_sync.sv tru_clock_gate.sv \
  tru_capture.sv tru_comparator.sv tru_channel_regs.sv tru_setting_reg.sv \
  tru_async_fifo.sv tru_loss_pulse.sv tru_compressor.sv tru_packer.sv \
  tru_bridge_core.sv tru_bridge_ch.sv)
export SDC_FILE = $(REPO_DIR)/constraints/tru_channel_func.sdc

# corners and flavours
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(REPO_DIR)/flow/scripts/synth.tcl
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE =

# Map for the core period. The flow would take the first period in the SDC,
# which is the slower ch_clk.
export ABC_CLOCK_PERIOD_IN_PS = 1000

# floorplan
# The core is 310 rows high and as wide as 58% utilization of the scan cell
# area needs. The die width is an odd number of half M5 pitches, so that the
# pins of a copy mirrored about the y axis fall on the same M5 tracks.
export DIE_AREA = 0 0 86.04 85.86
export CORE_AREA = 1.08 1.08 84.96 84.78
export PRE_FLOORPLAN_TCL = $(REPO_DIR)/flow/scripts/scan_swap.tcl
export PDN_TCL = $(CHANNEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(CHANNEL_DIR)/pins.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# placement

export PRE_RESIZE_TCL = $(REPO_DIR)/flow/scripts/buffer_test_nets.tcl
export POST_RESIZE_TCL = $(REPO_DIR)/flow/scripts/connect_supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(REPO_DIR)/flow/scripts/connect_supplies.tcl

# Spread the cells nearly evenly, just above the density that they need, so
# that the free space is not left in one lump away from the pins.
export PLACE_DENSITY_LB_ADDON = 0.02

# The typical corner is loaded only to write the partition's typical view.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# scan chains
# The flops become scan flops before the floorplan, and the chains are
# stitched by location after global placement, per clock domain, with the
# number of chains of each domain taken from tru_pkg.
tru_scan_param = $(shell sed -n 's/^ *parameter int $(1) = \([0-9]*\);.*/\1/p' $(REPO_DIR)/rtl/tru_pkg.sv)
export SCAN_CHAINS = ch_clk $(call tru_scan_param,CH_SCAN_CH_CHAINS) core_clk $(call tru_scan_param,CH_SCAN_CORE_CHAINS)
export POST_GLOBAL_PLACE_TCL = $(REPO_DIR)/flow/scripts/scan_place.tcl

# Order each chain by clock net before location. Most flops sit behind clock
# gates, and the FIFO entries place bit by bit, so a chain by location alone
# changed clock branch at nearly every step and took 3,600 hold buffers.
export SCAN_ORDER = clock

# clock tree
# The clock wires are estimated on M5, where the tree is routed, not at the
# platform's average of 51 ohm/um. Timing is repaired after the tree in both
# modes by post_cts.tcl, once the port budgets can follow the tree.
export PRE_CTS_TCL = $(REPO_DIR)/flow/scripts/pre_cts.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(REPO_DIR)/flow/scripts/post_cts.tcl
export TRU_FUNC_SDC = $(REPO_DIR)/constraints/tru_channel_func.sdc
export TRU_SCAN_SDC = $(REPO_DIR)/constraints/tru_channel_scan.sdc

# Hold is repaired with a margin for the 4 to 6 ps that flat timing reads
# worse inside a block than alone.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0

# routing
export PRE_GLOBAL_ROUTE_TCL = $(CHANNEL_DIR)/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# fill
# Decap cells fill the gaps first and filler cells the rest.
export FILL_CELLS = DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L

export SKIP_REPORT_METRICS = 1
