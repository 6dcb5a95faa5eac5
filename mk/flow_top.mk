# TRU top flow

TOP_CONFIG = $(CURDIR)/flow/tru_top/config.mk
TOP_WORK = $(CURDIR)/build/flow/tru_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/tru_top/base
# The top's steps run on eleven threads, which leaves four for the
# partition's sign-off beside them on a machine of fifteen cores. The
# detailed route runs on TOP_THREADS too, so that a rebuild at the pinned
# count repeats the route of record pass for pass (top-route-20 ran on
# eleven threads, top-route-14 to top-route-19 on eight, top-route-6 on
# fourteen).
TOP_THREADS ?= 11
TOP_ROUTE_THREADS ?= $(TOP_THREADS)

# The platform sets its own DONT_USE_CELLS, so the list goes on the command
# line, as for the partition. DFFHQx4 has no scan twin, so the flops stay
# DFFHQN for the swap, and the swapped SDFH flops may still be resized.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ*
TOP_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)"

# The netlist alone needs no partition views, so CI can synthesize the top
# before the partition is hardened.
TOP_NETLIST = $(TOP_RESULTS)/1_2_yosys.v
EARLY_TOP_INPUT ?= $(TOP_NETLIST)

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-eco top-eco-rc top-eco-scan-rc top-eco-route
.PHONY: top-channel-check early-top top-trial-route top-timing top-regions top-check-floorplan top-picture top-picture-routed

top-synth:
	$(TOP_FLOW) $(TOP_NETLIST)

top-floorplan:
	$(TOP_FLOW) floorplan

top-place:
	$(TOP_FLOW) place

# The tree step repairs the functional mode, and scan_hold.tcl then repairs
# hold in the scan mode on its database, in a session of its own.
top-cts:
	$(TOP_FLOW) cts
	test $(TOP_RESULTS)/4_2_scan_hold.odb -nt $(TOP_RESULTS)/4_1_cts.odb || \
	  $(TOP_FLOW) run RUN_LOG_NAME_STEM=4_2_scan_hold RUN_SCRIPT=$(CURDIR)/flow/scripts/scan_hold.tcl
	$(MAKE) --no-print-directory top-channel-check

# The floorplan recorded the checksums of the partition's LEF, views and GDS
# (outline.tcl). A partition laid out again since then fails this check, and
# the top must then be laid out again from its floorplan.
top-channel-check:
	@sha256sum --check --strict $(TOP_RESULTS)/channel_inputs.sha256 || \
	  { echo "top-channel-check: FAIL the partition differs from the one that the top's floorplan recorded"; exit 1; }

top-grt: top-cts
top-route: top-cts
top-final: top-cts

top-grt:
	$(TOP_FLOW) grt
	$(MAKE) --no-print-directory top-channel-check

top-route:
	$(TOP_FLOW) route NUM_CORES=$(TOP_ROUTE_THREADS)
	$(MAKE) --no-print-directory top-channel-check

# fill, the final report and the GDS
top-final:
	$(TOP_FLOW) finish
	$(MAKE) --no-print-directory top-channel-check

# repair timing and slew on the routed top, and write its final database and
# GDS again
# The route runs in rounds of their own (eco_route.tcl): a round that stops
# on a pin without an access point (DRT-1231) names the pin's net, whose
# wires the next round destroys too. At most TOP_ECO_ROUNDS rounds run.
# ECO_SPEF_DIR=build/<sign-off folder>/parasitics has the repair read sign-off's
# own SS and FF extractions in place of the flow's one.
# ECO_MODE=scan repairs hold in the scan mode alone, on the final database
# that the functional ECO wrote (eco_timing.tcl); its logs are named 6_0_eco_scan_*.
TOP_ECO_ROUNDS ?= 7
TOP_ECO_NETS = $(TOP_RESULTS)/6_0_eco_access_nets.txt
TOP_ECO_MARK = $(TOP_RESULTS)/6_0_eco_access_mark.txt
ECO_MODE ?= func
TOP_ECO_STEM ?= 6_0_eco$(if $(filter scan,$(ECO_MODE)),_scan)
top-eco:
	$(TOP_FLOW) run RUN_LOG_NAME_STEM=$(TOP_ECO_STEM)_timing ECO_MODE=$(ECO_MODE) RUN_SCRIPT=$(CURDIR)/flow/tru_top/eco_timing.tcl
	$(MAKE) --no-print-directory top-eco-route
	$(TOP_FLOW) do-6_report do-gds
	$(MAKE) --no-print-directory top-channel-check

# the routed ECO on sign-off's own SS and FF extractions of the routed top,
# as make signoff runs it: rounds of a functional and a scan-mode session and
# one route, each judged by both modes' check sessions on sign-off's
# extraction of its routed result (eco_rounds.sh), at most
# TOP_ECO_REPAIR_ROUNDS rounds
TOP_ECO_RC = $(CURDIR)/build/signoff_top_eco_rc
TOP_LOGS = $(TOP_WORK)/logs/asap7/tru_top/base
TOP_ECO_REPAIR_ROUNDS ?= 3
top-eco-rc:
	TOP_RESULTS=$(TOP_RESULTS) TOP_LOGS=$(TOP_LOGS) TOP_ECO_RC=$(TOP_ECO_RC) TOP_THREADS=$(TOP_THREADS) \
	  TOP_ECO_REPAIR_ROUNDS=$(TOP_ECO_REPAIR_ROUNDS) flow/tru_top/eco_rounds.sh
	$(MAKE) --no-print-directory top-channel-check

# one ECO session (eco_timing.tcl) with the ECO_* settings of the command
# line, and the final report and GDS of a routed ECO
ECO_SESSION_STEM ?= $(TOP_ECO_STEM)_timing
.PHONY: top-eco-session top-eco-final
top-eco-session:
	$(TOP_FLOW) run RUN_LOG_NAME_STEM=$(ECO_SESSION_STEM) ECO_MODE=$(ECO_MODE) RUN_SCRIPT=$(CURDIR)/flow/tru_top/eco_timing.tcl

top-eco-final:
	$(TOP_FLOW) do-6_report do-gds
	$(MAKE) --no-print-directory top-channel-check

# the scan mode's hold ECO alone on sign-off's extraction of the functional
# ECO's final database, with its own route (top-eco-9, commit 748d9f1); the
# rounds of top-eco-rc hold both modes, and make signoff no longer runs it
TOP_ECO_SCAN_RC = $(CURDIR)/build/signoff_top_eco_scan_rc
top-eco-scan-rc:
	signoff run signoff/tru_top.toml --only parasitics -j $(TOP_THREADS) --out $(TOP_ECO_SCAN_RC)
	$(MAKE) --no-print-directory top-eco ECO_MODE=scan ECO_SPEF_DIR=$(TOP_ECO_SCAN_RC)/parasitics

top-eco-route:
	rm -f $(TOP_ECO_NETS)
	@round=1; while :; do \
	  rm -f $(TOP_ECO_MARK); \
	  $(TOP_FLOW) run RUN_LOG_NAME_STEM=$(TOP_ECO_STEM)_route_$$round ECO_ACCESS_NETS=$(TOP_ECO_NETS) \
	    ECO_ACCESS_MARK=$(TOP_ECO_MARK) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl && break; \
	  test -f $(TOP_ECO_MARK) || { echo "top-eco: route round $$round failed"; exit 1; }; \
	  test $$round -lt $(TOP_ECO_ROUNDS) || { echo "top-eco: DRT-1231 in all $$round rounds"; exit 1; }; \
	  echo "top-eco: round $$round stopped on DRT-1231 at $$(cat $(TOP_ECO_MARK)), route again"; \
	  round=$$((round + 1)); \
	done

early-top:
	signoff run signoff/tru_top.toml --early $(EARLY_TOP_INPUT) -j $(TOP_THREADS) --out build/signoff_early_top

# report timing of a placed database
TIMING_STAGE ?= 3_place
top-timing:
	$(TOP_FLOW) run RUN_LOG_NAME_STEM=timing_$(TIMING_STAGE) \
	  TIMING_ODB=$(TIMING_STAGE).odb TIMING_SDC=$(TIMING_STAGE).sdc RUN_SCRIPT=$(CURDIR)/flow/tru_top/timing.tcl

# judge a placement by a global route in a session of its own
TRIAL_ITERATIONS ?= 2
top-trial-route:
	$(TOP_FLOW) run RUN_LOG_NAME_STEM=trial_route_$(TRIAL_ITERATIONS) TRIAL_ITERATIONS=$(TRIAL_ITERATIONS) RUN_SCRIPT=$(CURDIR)/flow/tru_top/trial_route.tcl

# report the cell area by region of a placed or floorplanned database
top-regions:
	$(TOP_FLOW) run RUN_LOG_NAME_STEM=regions_$(TIMING_STAGE) \
	  REGIONS_ODB=$(TOP_RESULTS)/$(TIMING_STAGE).odb RUN_SCRIPT=$(CURDIR)/flow/tru_top/regions.tcl

# hold the floorplan and the placed top to their targets
top-check-floorplan:
	$(TOP_FLOW) run RUN_LOG_NAME_STEM=check_floorplan_start CHECK_STAGE=floorplan \
	  CHECK_ODB=$(TOP_RESULTS)/2_floorplan.odb CHECK_TARGETS=$(CURDIR)/flow/tru_top/targets.tcl \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl
	$(TOP_FLOW) run RUN_LOG_NAME_STEM=check_floorplan CHECK_STAGE=placed \
	  CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_TARGETS=$(CURDIR)/flow/tru_top/targets.tcl \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl

# draw the cells of the placed top for runs/, or of another stage, and with
# PICTURE_CONGESTION the overflowing cells of a global route's report
PICTURE_STAGE ?= 3_place
PICTURE_PNG ?= runs/tru_top_placed.png
PICTURE_CONGESTION ?=
top-picture:
	$(TOP_FLOW) run RUN_LOG_NAME_STEM=picture_$(PICTURE_STAGE) PICTURE_ODB=$(TOP_RESULTS)/$(PICTURE_STAGE).odb \
	  PICTURE_BOXES=$(TOP_WORK)/picture_boxes.txt RUN_SCRIPT=$(CURDIR)/flow/tru_top/picture.tcl
	PICTURE_BOXES=$(TOP_WORK)/picture_boxes.txt PICTURE_PNG=$(PICTURE_PNG) PICTURE_CONGESTION=$(PICTURE_CONGESTION) \
	  PICTURE_WIDTH=1800 $(PYTHON_EXE) flow/tru_top/picture.py

# draw the wires of the streamed top
top-picture-routed:
	PICTURE_GDS=$(TOP_RESULTS)/6_final.gds PICTURE_LYP=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  PICTURE_PNG=runs/tru_top_routed.png $(PYTHON_EXE) flow/tru_top/picture_routed.py

# solve the static drop of a grid under trial on the placed top
# The instance powers come from the sign-off power runs of the top and the
# partition, so both must have run first. Each rail takes its own session.
TOP_IR_ODB ?= $(TOP_RESULTS)/3_place.odb
TOP_IR_PDN ?= $(CURDIR)/flow/tru_top/pdn.tcl
TOP_IR_POWER ?= $(CURDIR)/build/signoff/tru_top/power/instances.tsv
TOP_IR_PARTITION_REPORT ?= $(CURDIR)/build/signoff/tru_channel/report.json
TOP_IR_OUT ?= $(CURDIR)/build/top_ir_trial
TOP_IR_THREADS ?= 2
TOP_IR_INPUTS = $(TOP_IR_ODB) $(TOP_IR_PDN) $(TOP_IR_POWER) $(TOP_IR_PARTITION_REPORT) \
  $(CURDIR)/signoff/tru_top.toml $(CURDIR)/signoff/tru_top.limits.toml

.PHONY: top-ir-trial top-ir-inputs top-ir-trial-VDD top-ir-trial-VSS

top-ir-trial: top-ir-trial-VDD top-ir-trial-VSS
	@grep -H "Percentage drop" $(TOP_IR_OUT)/VDD.log $(TOP_IR_OUT)/VSS.log

top-ir-inputs:
	@for file in $(TOP_IR_INPUTS); do \
	  test -s $$file || { echo "top-ir-trial: missing $$file" >&2; exit 1; }; \
	done

top-ir-trial-VDD top-ir-trial-VSS: top-ir-trial-%: top-ir-inputs
	mkdir -p $(TOP_IR_OUT)
	IR_ODB=$(TOP_IR_ODB) IR_PDN=$(TOP_IR_PDN) IR_POWER=$(TOP_IR_POWER) \
	  IR_PARTITION_REPORT=$(TOP_IR_PARTITION_REPORT) IR_OUT=$(TOP_IR_OUT) IR_NET=$* \
	  openroad -exit -no_splash -threads $(TOP_IR_THREADS) flow/tru_top/ir_trial.tcl > $(TOP_IR_OUT)/$*.log 2>&1 || \
	  { tail -20 $(TOP_IR_OUT)/$*.log; exit 1; }
	grep -q "Percentage drop" $(TOP_IR_OUT)/$*.log || { echo "top-ir-trial: no drop for $* in $(TOP_IR_OUT)/$*.log" >&2; exit 1; }
