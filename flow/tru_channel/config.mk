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
export POST_GLOBAL_PLACE_TCL = $(REPO_DIR)/flow/scripts/connect_supplies.tcl
export PRE_RESIZE_TCL = $(REPO_DIR)/flow/scripts/buffer_test_nets.tcl
export POST_RESIZE_TCL = $(REPO_DIR)/flow/scripts/connect_supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(REPO_DIR)/flow/scripts/connect_supplies.tcl

# Spread the cells nearly evenly, just above the density that they need, so
# that the free space is not left in one lump away from the pins.
export PLACE_DENSITY_LB_ADDON = 0.02
