# Sign-off reports of the project's own

REPORTS_DIR := $(CURDIR)/build/reports
REPORT_OUT ?= $(REPORTS_DIR)
REPORT_THREADS := 2

# final databases
REPORT_CHANNEL_RESULTS ?= $(CURDIR)/build/flow/tru_channel/results/asap7/tru_channel/base
REPORT_TOP_RESULTS ?= $(CURDIR)/build/flow/tru_top/results/asap7/tru_top/base
REPORT_CHANNEL_ODB ?= $(REPORT_CHANNEL_RESULTS)/6_final.odb
REPORT_CHANNEL_FLOORPLAN ?= $(REPORT_CHANNEL_RESULTS)/2_floorplan.odb
REPORT_CHANNEL_VERILOG ?= $(REPORT_CHANNEL_RESULTS)/6_final.v
REPORT_CHANNEL_SPEF ?= $(REPORT_CHANNEL_RESULTS)/6_final.spef
REPORT_CHANNEL_SLOW_LIB ?= $(REPORT_CHANNEL_RESULTS)/tru_channel_slow.lib
REPORT_CHANNEL_FAST_LIB ?= $(REPORT_CHANNEL_RESULTS)/tru_channel_fast.lib
REPORT_TOP_ODB ?= $(REPORT_TOP_RESULTS)/6_final.odb
REPORT_TOP_FLOORPLAN ?= $(REPORT_TOP_RESULTS)/2_floorplan.odb
REPORT_TOP_VERILOG ?= $(REPORT_TOP_RESULTS)/6_final.v
REPORT_TOP_SPEF ?= $(REPORT_TOP_RESULTS)/6_final.spef
REPORT_FUNC_SDC ?= $(CURDIR)/constraints/tru_top_func.sdc
REPORT_SCAN_SDC ?= $(CURDIR)/constraints/tru_top_scan.sdc
REPORT_PARTITIONS ?= u_channel0 u_channel1 u_channel2 u_channel3

# Liberty of each corner
# The cell lists are the ones that the top's flow builds for its corners,
# asked of the flow itself. The partition's own view is left out of the flat
# sessions, which read its netlist instead.
report_flow_list = $(shell MAKEFLAGS= make --no-print-directory -s -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/tru_top/config.mk WORK_HOME=$(REPORTS_DIR)/flow print-$(1) | sed -n 's/^$(1): //p')
REPORT_SS_LIBS ?= $(call report_flow_list,WC_NLDM_LIB_FILES) $(call report_flow_list,SRAM_LIBS)
REPORT_FF_LIBS ?= $(call report_flow_list,BC_NLDM_LIB_FILES) $(call report_flow_list,SRAM_LIBS)

# targets
REPORT_SETUP_CORNER := SS
REPORT_HOLD_CORNER := FF
REPORT_SLACK_TARGET_PS ?= 0
CLOCK_CHANNEL_INSERTION_PS ?= 350
CLOCK_CORE_INSERTION_PS ?= 600
CLOCK_PARTITION_SKEW_PS ?= 80
CLOCK_HIERARCHY_SKEW_PS ?= 100
CLOCK_OFFSET_LIMIT_PS ?= 150
CLOCK_OFFSET_MASTERS ?= fakeram_*
HOLD_BUDGET_TOP ?= 10
HOLD_BUDGET_CHANNEL ?= 8
SLVT_LIMIT ?= 35
CHANNEL_LIMIT_UM ?= 12
CHANNEL_PLANNED_UM ?= 6

# Hold cells are found by what they are, and the resolver's name
# (hold<number>) is only compared. A chain of them is classed by the nearest
# endpoint that it reaches. FIFO pointers are the binary and Gray pointers of
# the asynchronous FIFOs and their synchronizers. The crossbar is every
# register of the banks and the grant registers of the receive stages, which
# the 4-to-8 bank crossbar feeds and answers.
HOLD_PREFIX ?= hold
HOLD_FIFO ?= (^|[./])u_[a-z_]*fifo\.((write|read|fetch)_(bin|gray)|(read|write)_gray_sync|u_(read|write)_sync\.)
HOLD_CROSSBAR ?= ^u_shadow\.(g_bank\[[0-9]+\]\.u_bank\.|g_channel\[[0-9]+\]\.u_receive\.grant_)
HOLD_VARS = HOLD_PREFIX='$(HOLD_PREFIX)' HOLD_FIFO='$(HOLD_FIFO)' HOLD_CROSSBAR='$(HOLD_CROSSBAR)'

REPORT_OPENROAD = REPORT_THREADS=$(REPORT_THREADS) scripts/reports/run_openroad.sh

.PHONY: reports flat-timing clock-report skew-schedule hold-buffers slvt-share utilization channel-widths top-cells
.PHONY: reports-sessions reports-placed reports-placed-inputs reports-cases

reports: flat-timing clock-report hold-buffers slvt-share utilization channel-widths

# timing sessions
# One session for each corner and mode, on the flat netlist and on the top
# alone with the partition's view. Two run at a time on one thread each. A
# session that fails leaves no session.done, which the reports then reject.
# sta reads its script a line at a time, so each session runs a copy.
REPORT_SESSIONS = $(REPORT_OUT)/sessions
REPORT_SESSION_NAMES := $(foreach view,flat abstract,$(foreach corner,SS FF,$(foreach mode,func scan,$(view)_$(corner)_$(mode))))

report_session_libs = $(if $(filter SS,$(1)),$(REPORT_SS_LIBS),$(REPORT_FF_LIBS))
report_session_sdc = $(if $(filter scan,$(2)),$(REPORT_SCAN_SDC),$(REPORT_FUNC_SDC))$(if $(filter flat,$(1)), $(CURDIR)/scripts/reports/partition_crossings.tcl)
report_partition_lib = $(if $(filter SS,$(1)),$(REPORT_CHANNEL_SLOW_LIB),$(REPORT_CHANNEL_FAST_LIB))
report_session_inputs = $(wildcard $(REPORT_TOP_VERILOG) $(REPORT_TOP_SPEF) $(call report_session_sdc,$(1),$(3)) \
  $(if $(filter flat,$(1)),$(REPORT_CHANNEL_VERILOG) $(REPORT_CHANNEL_SPEF),$(call report_partition_lib,$(2))))

define report_session_rule
$(REPORT_SESSIONS)/$(1)_$(2)_$(3)/session.done: $(call report_session_inputs,$(1),$(2),$(3)) scripts/reports/timing_session.tcl
	@mkdir -p $$(@D)
	@echo "reports: $(1) session at $(2), $(3) mode, log in $$(@D)/session.log"
	@cp scripts/reports/timing_session.tcl $$(@D)/timing_session.tcl
	@set -o pipefail; SESSION_VIEW=$(1) SESSION_CORNER=$(2) SESSION_MODE=$(3) \
	  SESSION_LIBS="$$(call report_session_libs,$(2))" SESSION_SDC="$$(call report_session_sdc,$(1),$(3))" \
	  SESSION_TOP_VERILOG=$(REPORT_TOP_VERILOG) SESSION_TOP_SPEF=$(REPORT_TOP_SPEF) \
	  SESSION_PARTITION_VERILOG=$(REPORT_CHANNEL_VERILOG) SESSION_PARTITION_SPEF=$(REPORT_CHANNEL_SPEF) \
	  SESSION_PARTITION_LIB=$$(call report_partition_lib,$(2)) SESSION_PARTITIONS="$(REPORT_PARTITIONS)" \
	  SESSION_OUT=$$(@D) sta -no_splash -threads 1 -exit $$(@D)/timing_session.tcl 2>&1 \
	  | tee $$(@D)/session.log | grep --line-buffered '^timing_session' | sed -u 's/^/$(1)_$(2)_$(3): /' \
	  || echo "reports: the $(1) session at $(2), $(3) mode failed"
endef
$(foreach view,flat abstract,$(foreach corner,SS FF,$(foreach mode,func scan,\
  $(eval $(call report_session_rule,$(view),$(corner),$(mode))))))

reports-sessions:
	$(MAKE) --no-print-directory -j 2 REPORT_THREADS=1 $(REPORT_SESSION_NAMES:%=$(REPORT_SESSIONS)/%/session.done)

REPORT_NOTE ?= final databases
REPORT_TIMING_INPUTS = $(REPORT_NOTE): top $(REPORT_TOP_VERILOG) $(REPORT_TOP_SPEF), partition $(REPORT_CHANNEL_VERILOG) \
  $(REPORT_CHANNEL_SPEF) at $(REPORT_PARTITIONS), views $(REPORT_CHANNEL_SLOW_LIB) $(REPORT_CHANNEL_FAST_LIB), \
  constraints $(REPORT_FUNC_SDC) $(REPORT_SCAN_SDC)

# 1. flat timing against the top alone
flat-timing: reports-sessions
	$(PYTHON_EXE) scripts/reports/flat_timing.py --sessions $(REPORT_SESSIONS) --modes func scan \
	  --setup-corner $(REPORT_SETUP_CORNER) --hold-corner $(REPORT_HOLD_CORNER) --target-ps $(REPORT_SLACK_TARGET_PS) \
	  --inputs "$(REPORT_TIMING_INPUTS)" --text $(REPORT_OUT)/flat-timing/report.txt

# 2. insertion delay, skew and offsets, from the flat sessions
CLOCK_ARGS = --channel-insertion $(CLOCK_CHANNEL_INSERTION_PS) --core-insertion $(CLOCK_CORE_INSERTION_PS) \
  --partition-skew $(CLOCK_PARTITION_SKEW_PS) --hierarchy-skew $(CLOCK_HIERARCHY_SKEW_PS) \
  --offset-limit $(CLOCK_OFFSET_LIMIT_PS)

# The merge register of each bank (merge_data in the RTL) takes the name of
# the first watch's word input in the netlist.
CLOCK_MERGE_REGISTERS ?= u_shadow\.g_bank\[([0-9]+)\]\.u_bank\.(merge_|g_watch\[0\]\.u_watch\.word\[)
SKEW_SCHEDULE_DOC ?= doc/skew_schedule.rst
CLOCK_REPORT = $(PYTHON_EXE) scripts/reports/clock_report.py --sessions $(REPORT_SESSIONS) --mode func \
  --corner $(REPORT_SETUP_CORNER) --other-corners $(REPORT_HOLD_CORNER) \
  --setup-corner $(REPORT_SETUP_CORNER) --hold-corner $(REPORT_HOLD_CORNER) \
  --partitions $(REPORT_PARTITIONS) --core-clock core_clk --channel-clocks 'ch*_clk' --untargeted-clocks cfg_clk \
  --offset-masters '$(CLOCK_OFFSET_MASTERS)' --merge-registers '$(CLOCK_MERGE_REGISTERS)' $(CLOCK_ARGS) \
  --inputs "$(REPORT_TIMING_INPUTS)" --text $(REPORT_OUT)/clock-report/report.txt \
  --offsets $(REPORT_OUT)/offsets/offsets.txt --rst $(REPORT_OUT)/skew-schedule/schedule.rst \
  --generator "scripts/reports/clock_report.py (make skew-schedule) from the flat timing sessions of the $(REPORT_NOTE)"

clock-report: reports-sessions
	$(CLOCK_REPORT)

# the same report, with its schedule put into the skew schedule document
# The document is rewritten even when a clock target is missed, and the
# target fails after it.
skew-schedule: reports-sessions
	$(CLOCK_REPORT) --update-doc $(SKEW_SCHEDULE_DOC)

# 3. hold buffers by level and by source
# Each database report runs on both levels in turn, and fails after both if
# either missed. The top's run also counts each partition copy from the
# partition's database and follows chains that end on partition pins into it.
hold-buffers:
	@set -o pipefail; status=0; \
	for level in tru_channel:$(REPORT_CHANNEL_ODB):$(HOLD_BUDGET_CHANNEL): \
	             tru_top:$(REPORT_TOP_ODB):$(HOLD_BUDGET_TOP):$(REPORT_CHANNEL_ODB); do \
	  IFS=: read name database budget partition <<< "$$level"; \
	  REPORT_LEVEL=$$name REPORT_ODB=$$database HOLD_BUDGET=$$budget \
	    HOLD_PARTITION_ODB=$$partition HOLD_PARTITION_BUDGET=$(HOLD_BUDGET_CHANNEL) $(HOLD_VARS) \
	    REPORT_TEXT=$(REPORT_OUT)/hold-buffers/$$name.txt \
	    $(REPORT_OPENROAD) scripts/reports/hold_buffers.tcl || status=1; \
	done; exit $$status

# 4. SLVT share by count and by area
slvt-share:
	@set -o pipefail; status=0; \
	for level in tru_channel:$(REPORT_CHANNEL_ODB) tru_top:$(REPORT_TOP_ODB); do \
	  IFS=: read name database <<< "$$level"; \
	  REPORT_LEVEL=$$name REPORT_ODB=$$database SLVT_LIMIT=$(SLVT_LIMIT) REPORT_TEXT=$(REPORT_OUT)/slvt-share/$$name.txt \
	    $(REPORT_OPENROAD) scripts/reports/slvt_share.tcl || status=1; \
	done; exit $$status

# 5. utilization at the floorplan and after routing
utilization:
	@set -o pipefail; status=0; \
	for run in tru_channel:$(REPORT_CHANNEL_FLOORPLAN):start tru_channel:$(REPORT_CHANNEL_ODB):routed \
	           tru_top:$(REPORT_TOP_FLOORPLAN):start tru_top:$(REPORT_TOP_ODB):routed; do \
	  IFS=: read name database stage <<< "$$run"; \
	  REPORT_LEVEL=$$name REPORT_ODB=$$database REPORT_STAGE=$$stage REPORT_TARGETS=flow/$$name/targets.tcl \
	    REPORT_TEXT=$(REPORT_OUT)/utilization/$$name-$$stage.txt \
	    $(REPORT_OPENROAD) scripts/reports/utilization.tcl || status=1; \
	done; exit $$status

# 6. channels between the partitions and beside the center region
channel-widths:
	REPORT_ODB=$(REPORT_TOP_ODB) REPORT_TARGETS=flow/tru_top/targets.tcl \
	  CHANNEL_LIMIT=$(CHANNEL_LIMIT_UM) CHANNEL_PLANNED=$(CHANNEL_PLANNED_UM) \
	  REPORT_TEXT=$(REPORT_OUT)/channel-widths/report.txt \
	  $(REPORT_OPENROAD) scripts/reports/channel_widths.tcl

# 7. the top's cells by module instance
# The top is synthesized again with its hierarchy kept, from the RTL files,
# black boxes and settings that the flow's own synthesis takes, because the
# flat netlist names only flops.
TOP_CELLS_OUT ?= $(REPORT_OUT)/top-cells
TOP_CELLS_SETTINGS = DESIGN_NAME VERILOG_FILES SYNTH_BLACKBOXES LIB_FILES DONT_USE_CELLS PRIMARY_VT PRIMARY_VT_TAG \
  SYNTH_ARGS ABC_AREA SCRIPTS_DIR FLOW_HOME ABC_DRIVER_CELL ABC_LOAD_IN_FF ABC_CLOCK_PERIOD_IN_PS \
  TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS

top-cells:
	@mkdir -p $(TOP_CELLS_OUT)
	@echo "top-cells: asking the flow for its synthesis settings"
	@MAKEFLAGS= make --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
	  WORK_HOME=$(TOP_CELLS_OUT)/flow DONT_USE_CELLS="$(TOP_DONT_USE)" \
	  $(addprefix print-,$(TOP_CELLS_SETTINGS)) > $(TOP_CELLS_OUT)/settings.txt
	@echo "top-cells: yosys log in $(TOP_CELLS_OUT)/yosys.log"
	TOP_CELLS_SETTINGS=$(TOP_CELLS_OUT)/settings.txt TOP_CELLS_OUT=$(TOP_CELLS_OUT) \
	  yosys -q -l $(TOP_CELLS_OUT)/yosys.log -c scripts/reports/top_cells.tcl

# placed inputs
# Until the final databases exist, the reports run on copies of placed ones:
# the older partition (13 scan ports) and the placed top that instantiates
# it, with the constraints of that top as they were committed. Their netlists
# and SPEF are written here, the SPEF estimated from placement, so the flat
# figures show that the sessions work, not how the design times.
PLACED_INPUTS := $(REPORTS_DIR)/inputs
PLACED_CHANNEL := $(PLACED_INPUTS)/channel_c9place
PLACED_TOP := $(PLACED_INPUTS)/top_place
PLACED_COMMIT := c2864eb
PLACED_RC := $(FLOW_HOME)/platforms/asap7/setRC.tcl

reports-placed-inputs:
	@mkdir -p $(PLACED_CHANNEL) $(PLACED_TOP)
	@for file in 2_floorplan.odb 3_6_place_repair_timing.odb tru_channel_slow.lib tru_channel_fast.lib; do \
	  test -f $(PLACED_CHANNEL)/$$file || cp -p build/flow/tru_channel_c9place/results/asap7/tru_channel/base/$$file $(PLACED_CHANNEL)/ || exit 1; \
	done
	@for file in 2_floorplan.odb 3_place.odb; do \
	  test -f $(PLACED_TOP)/$$file || cp -p build/flow/tru_top/results/asap7/tru_top/base/$$file $(PLACED_TOP)/ || exit 1; \
	done
	@for mode in func scan; do \
	  test -f $(PLACED_TOP)/tru_top_$$mode.sdc || git show $(PLACED_COMMIT):constraints/tru_top_$$mode.sdc > $(PLACED_TOP)/tru_top_$$mode.sdc || exit 1; \
	done
	@test -f $(PLACED_CHANNEL)/placed.spef || VIEW_ODB=$(PLACED_CHANNEL)/3_6_place_repair_timing.odb \
	  VIEW_VERILOG=$(PLACED_CHANNEL)/placed.v VIEW_SPEF=$(PLACED_CHANNEL)/placed.spef \
	  VIEW_LIBS="$(REPORT_SS_LIBS)" VIEW_RC=$(PLACED_RC) $(REPORT_OPENROAD) scripts/reports/placed_views.tcl
	@test -f $(PLACED_TOP)/placed.spef || VIEW_ODB=$(PLACED_TOP)/3_place.odb \
	  VIEW_VERILOG=$(PLACED_TOP)/placed.v VIEW_SPEF=$(PLACED_TOP)/placed.spef \
	  VIEW_LIBS="$(REPORT_SS_LIBS) $(PLACED_CHANNEL)/tru_channel_slow.lib" VIEW_RC=$(PLACED_RC) \
	  $(REPORT_OPENROAD) scripts/reports/placed_views.tcl

REPORT_PLACED_VARS = REPORT_OUT=$(REPORTS_DIR)/placed \
  REPORT_CHANNEL_ODB=$(PLACED_CHANNEL)/3_6_place_repair_timing.odb REPORT_CHANNEL_FLOORPLAN=$(PLACED_CHANNEL)/2_floorplan.odb \
  REPORT_CHANNEL_VERILOG=$(PLACED_CHANNEL)/placed.v REPORT_CHANNEL_SPEF=$(PLACED_CHANNEL)/placed.spef \
  REPORT_CHANNEL_SLOW_LIB=$(PLACED_CHANNEL)/tru_channel_slow.lib REPORT_CHANNEL_FAST_LIB=$(PLACED_CHANNEL)/tru_channel_fast.lib \
  REPORT_TOP_ODB=$(PLACED_TOP)/3_place.odb REPORT_TOP_FLOORPLAN=$(PLACED_TOP)/2_floorplan.odb \
  REPORT_TOP_VERILOG=$(PLACED_TOP)/placed.v REPORT_TOP_SPEF=$(PLACED_TOP)/placed.spef \
  REPORT_FUNC_SDC=$(PLACED_TOP)/tru_top_func.sdc REPORT_SCAN_SDC=$(PLACED_TOP)/tru_top_scan.sdc \
  REPORT_NOTE='placed databases with parasitics estimated from placement and no clock tree'

# every report on the placed inputs, carrying on past a miss
reports-placed: reports-placed-inputs
	$(MAKE) --no-print-directory -k reports $(REPORT_PLACED_VARS)

reports-placed-cases: reports-placed-inputs
	$(MAKE) --no-print-directory reports-cases $(REPORT_PLACED_VARS)

# bad inputs
# Each report must reject a bad input with the message given. The damaged
# and cut copies are made from the report's own inputs.
include tests/cases/reports_wrong_targets.mk
REPORT_CASES = $(REPORT_OUT)/cases
REPORT_FUNC_SESSIONS = $(foreach view,flat abstract,$(foreach corner,SS FF,$(REPORT_SESSIONS)/$(view)_$(corner)_func/session.done))

# Run case $(1) by command $(2), which must fail and print $(3).
define report_case
	@echo "reports-cases: $(1) must fail with: $(strip $(3))"
	@if ( $(2) ) > $(REPORT_CASES)/$(1).log 2>&1; then \
	  echo "reports-cases: $(1) passed a bad input"; exit 1; \
	fi
	@grep -qF -- '$(strip $(3))' $(REPORT_CASES)/$(1).log || { \
	  echo "reports-cases: $(1) failed without that message:"; tail -5 $(REPORT_CASES)/$(1).log; exit 1; }
	@echo "reports-cases: $(1) caught"
endef

reports-cases:
	$(MAKE) --no-print-directory -j 2 REPORT_THREADS=1 $(REPORT_FUNC_SESSIONS)
	@rm -rf $(REPORT_CASES)
	@mkdir -p $(REPORT_CASES)

	$(PYTHON_EXE) tests/cases/reports_truncate.py $(REPORT_CHANNEL_VERILOG) $(REPORT_CASES)/partition_cut.v 0.5
	$(call report_case,flat_netlist_cut,SESSION_VIEW=flat SESSION_CORNER=SS SESSION_MODE=func \
	  SESSION_LIBS="$(REPORT_SS_LIBS)" SESSION_SDC="$(REPORT_FUNC_SDC)" SESSION_OUT=$(REPORT_CASES)/session \
	  SESSION_TOP_VERILOG=$(REPORT_TOP_VERILOG) SESSION_TOP_SPEF=$(REPORT_TOP_SPEF) \
	  SESSION_PARTITION_VERILOG=$(REPORT_CASES)/partition_cut.v SESSION_PARTITION_SPEF=$(REPORT_CHANNEL_SPEF) \
	  SESSION_PARTITIONS="$(REPORT_PARTITIONS)" sta -no_splash -threads $(REPORT_THREADS) -exit scripts/reports/timing_session.tcl,\
	  FAIL cannot read $(REPORT_CASES)/partition_cut.v)

	cp -r $(REPORT_SESSIONS) $(REPORT_CASES)/sessions
	$(PYTHON_EXE) tests/cases/reports_truncate.py $(REPORT_SESSIONS)/flat_SS_func/setup_worst.txt \
	  $(REPORT_CASES)/sessions/flat_SS_func/setup_worst.txt 0.6
	$(call report_case,flat_slack_cut,$(PYTHON_EXE) scripts/reports/flat_timing.py --sessions $(REPORT_CASES)/sessions \
	  --modes func --setup-corner SS --hold-corner FF --inputs "cut slack list" --text $(REPORT_CASES)/flat.txt,\
	  setup func SS flat: cannot read the session)

	$(PYTHON_EXE) tests/cases/reports_spef_drop.py $(REPORT_TOP_SPEF) $(REPORT_CASES)/top_dropped.spef 10
	rm -rf $(REPORT_CASES)/dropped
	cp -r $(REPORT_SESSIONS) $(REPORT_CASES)/dropped
	rm -f $(REPORT_CASES)/dropped/flat_SS_func/*
	SESSION_VIEW=flat SESSION_CORNER=SS SESSION_MODE=func \
	  SESSION_LIBS="$(REPORT_SS_LIBS)" SESSION_SDC="$(REPORT_FUNC_SDC)" SESSION_OUT=$(REPORT_CASES)/dropped/flat_SS_func \
	  SESSION_TOP_VERILOG=$(REPORT_TOP_VERILOG) SESSION_TOP_SPEF=$(REPORT_CASES)/top_dropped.spef \
	  SESSION_PARTITION_VERILOG=$(REPORT_CHANNEL_VERILOG) SESSION_PARTITION_SPEF=$(REPORT_CHANNEL_SPEF) \
	  SESSION_PARTITIONS="$(REPORT_PARTITIONS)" sta -no_splash -threads $(REPORT_THREADS) -exit scripts/reports/timing_session.tcl \
	  > $(REPORT_CASES)/dropped_session.log 2>&1
	$(call report_case,flat_spef_dropped,$(PYTHON_EXE) scripts/reports/flat_timing.py --sessions $(REPORT_CASES)/dropped \
	  --modes func --setup-corner SS --hold-corner FF --inputs "top SPEF without a tenth of its nets" --text $(REPORT_CASES)/dropped.txt,\
	  FAIL parasitics func SS flat)

	$(call report_case,clock_wrong_target,$(PYTHON_EXE) scripts/reports/clock_report.py --sessions $(REPORT_SESSIONS) \
	  --mode func --corner SS --setup-corner SS --hold-corner FF --partitions $(REPORT_PARTITIONS) --core-clock core_clk \
	  --channel-clocks 'ch*_clk' --untargeted-clocks cfg_clk --offset-masters '$(CLOCK_OFFSET_MASTERS)' \
	  $(CLOCK_ARGS) --channel-insertion $(CASE_CLOCK_CHANNEL_INSERTION_PS) --inputs "wrong target" \
	  --text $(REPORT_CASES)/clock.txt --offsets $(REPORT_CASES)/offsets.txt,\
	  FAIL insertion u_channel0 ch0_clk)

	rm -rf $(REPORT_CASES)/schedule
	cp -r $(REPORT_SESSIONS) $(REPORT_CASES)/schedule
	$(PYTHON_EXE) tests/cases/reports_truncate.py $(REPORT_SESSIONS)/flat_FF_func/sram_paths_nominal.txt \
	  $(REPORT_CASES)/schedule/flat_FF_func/sram_paths_nominal.txt 0.5
	$(call report_case,schedule_nominal_cut,$(CLOCK_REPORT:$(REPORT_SESSIONS)=$(REPORT_CASES)/schedule) \
	  --text $(REPORT_CASES)/schedule.txt --offsets $(REPORT_CASES)/schedule_offsets.txt --rst $(REPORT_CASES)/schedule.rst,\
	  FAIL offsets: cannot read the SRAM paths)

	$(call report_case,hold_wrong_target,REPORT_LEVEL=tru_channel REPORT_ODB=$(REPORT_CHANNEL_ODB) \
	  HOLD_BUDGET=$(CASE_HOLD_BUDGET) $(HOLD_VARS) \
	  $(REPORT_OPENROAD) scripts/reports/hold_buffers.tcl,\
	  FAIL hold buffers tru_channel)

	CASE_INPUT=$(REPORT_CHANNEL_ODB) CASE_OUTPUT=$(REPORT_CASES)/hold_renamed.odb \
	  $(REPORT_OPENROAD) tests/cases/reports_hold_renamed.tcl
	$(call report_case,hold_renamed,REPORT_LEVEL=tru_channel REPORT_ODB=$(REPORT_CASES)/hold_renamed.odb \
	  HOLD_BUDGET=$(HOLD_BUDGET_CHANNEL) $(HOLD_VARS) \
	  $(REPORT_OPENROAD) scripts/reports/hold_buffers.tcl,\
	  FAIL hold buffers tru_channel)

	CASE_INPUT=$(REPORT_CHANNEL_ODB) CASE_OUTPUT=$(REPORT_CASES)/slvt_swapped.odb \
	  $(REPORT_OPENROAD) tests/cases/reports_slvt_swap.tcl
	$(call report_case,slvt_swapped,REPORT_LEVEL=tru_channel REPORT_ODB=$(REPORT_CASES)/slvt_swapped.odb SLVT_LIMIT=$(SLVT_LIMIT) \
	  $(REPORT_OPENROAD) scripts/reports/slvt_share.tcl,\
	  FAIL slvt tru_channel by count)

	$(PYTHON_EXE) tests/cases/reports_truncate.py $(REPORT_CHANNEL_FLOORPLAN) $(REPORT_CASES)/floorplan_cut.odb 0.5
	$(call report_case,utilization_cut,REPORT_LEVEL=tru_channel REPORT_ODB=$(REPORT_CASES)/floorplan_cut.odb \
	  REPORT_STAGE=start REPORT_TARGETS=flow/tru_channel/targets.tcl $(REPORT_OPENROAD) scripts/reports/utilization.tcl,\
	  FAIL cannot read database $(REPORT_CASES)/floorplan_cut.odb)

	CASE_INPUT=$(REPORT_TOP_ODB) CASE_OUTPUT=$(REPORT_CASES)/partition_shifted.odb \
	  $(REPORT_OPENROAD) tests/cases/reports_partition_shift.tcl
	$(call report_case,channel_shifted,REPORT_ODB=$(REPORT_CASES)/partition_shifted.odb REPORT_TARGETS=flow/tru_top/targets.tcl \
	  CHANNEL_LIMIT=$(CHANNEL_LIMIT_UM) CHANNEL_PLANNED=$(CHANNEL_PLANNED_UM) \
	  $(REPORT_OPENROAD) scripts/reports/channel_widths.tcl,\
	  FAIL channel u_channel0 to u_channel1)
	@echo "reports-cases: every report rejected its bad input"
