# Channel partition flow

CHANNEL_WORK := $(CURDIR)/build/flow/tru_channel
CHANNEL_RESULTS := $(CHANNEL_WORK)/results/asap7/tru_channel/base
CHANNEL_LOGS := $(CHANNEL_WORK)/logs/asap7/tru_channel/base
CHANNEL_PLACED := $(CHANNEL_RESULTS)/3_6_place_repair_timing.odb
CHANNEL_CHECKED ?= $(CHANNEL_RESULTS)/3_3_place_gp.odb
CHANNEL_THREADS ?= 8

# The platform sets DONT_USE_CELLS itself, so it is passed on the command
# line. DFFHQx4 has no scan twin. Clock gates come only from synthesis and
# scan flops only from the scan swap, but the SDFH flops stay free for the
# repairs to size them. Of the platform's barred xp cells, the HB delay cells
# are let through, because hold repair needs a third as many of them as of
# BUFx2 on the port and shift paths.
FLOW_DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
  O*xp*_ASAP7* X*xp*_ASAP7* SDFL* ICG* DFFHQx4*

CHANNEL_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/tru_channel/config.mk WORK_HOME=$(CHANNEL_WORK) \
  NUM_CORES=$(CHANNEL_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: channel-synth channel-floorplan channel-place channel-cts channel-grt channel-route channel-final channel-eco channel-abstract channel-picture-routed
.PHONY: ci-flow-channel early-channel check-floorplan check-floorplan-channel check-cases-channel

channel-synth:
	$(CHANNEL_FLOW) synth

channel-floorplan:
	$(CHANNEL_FLOW) floorplan

channel-place:
	$(CHANNEL_FLOW) place place_repair_timing

# The tree step repairs the functional mode, and scan_hold.tcl then repairs
# hold in the scan mode on its database, in a session of its own.
channel-cts:
	$(CHANNEL_FLOW) cts
	test $(CHANNEL_RESULTS)/4_2_scan_hold.odb -nt $(CHANNEL_RESULTS)/4_1_cts.odb || \
	  $(CHANNEL_FLOW) run RUN_LOG_NAME_STEM=4_2_scan_hold RUN_SCRIPT=$(CURDIR)/flow/scripts/scan_hold.tcl

channel-grt: channel-cts
channel-route: channel-cts
channel-final: channel-cts

channel-grt:
	$(CHANNEL_FLOW) grt

channel-route:
	$(CHANNEL_FLOW) route

# fill, the final report and the GDS
channel-final:
	$(CHANNEL_FLOW) finish

# buffer the scan ports of the routed partition, route them in rounds as the
# top's ECO does, and write its final database and GDS again
CHANNEL_ECO_ROUNDS ?= 7
CHANNEL_ECO_NETS = $(CHANNEL_RESULTS)/6_0_eco_access_nets.txt
CHANNEL_ECO_MARK = $(CHANNEL_RESULTS)/6_0_eco_access_mark.txt
channel-eco:
	$(CHANNEL_FLOW) run RUN_LOG_NAME_STEM=6_0_eco_scan_ports RUN_SCRIPT=$(CURDIR)/flow/tru_channel/eco_scan_ports.tcl
	rm -f $(CHANNEL_ECO_NETS)
	@round=1; while :; do \
	  rm -f $(CHANNEL_ECO_MARK); \
	  $(CHANNEL_FLOW) run RUN_LOG_NAME_STEM=6_0_eco_route_$$round ECO_ACCESS_NETS=$(CHANNEL_ECO_NETS) \
	    ECO_ACCESS_MARK=$(CHANNEL_ECO_MARK) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl && break; \
	  test -f $(CHANNEL_ECO_MARK) || { echo "channel-eco: route round $$round failed"; exit 1; }; \
	  test $$round -lt $(CHANNEL_ECO_ROUNDS) || { echo "channel-eco: DRT-1231 in all $$round rounds"; exit 1; }; \
	  echo "channel-eco: round $$round stopped on DRT-1231 at $$(cat $(CHANNEL_ECO_MARK)), route again"; \
	  round=$$((round + 1)); \
	done
	$(CHANNEL_FLOW) do-6_report do-gds

# Write the views one corner a session, from the final database and its
# SPEF, or with ABSTRACT_STAGE=grt or placed from an earlier one.
ABSTRACT_STAGE ?= final
channel-abstract:
	for corner in slow typical fast; do \
	  $(CHANNEL_FLOW) run CORNERS=$$corner PARTITION_VIEWS=1 ABSTRACT_STAGE=$(ABSTRACT_STAGE) \
	    RUN_LOG_NAME_STEM=abstract_$$corner RUN_SCRIPT=$(CURDIR)/flow/tru_channel/abstract.tcl || exit 1; \
	done

# run synthesis to global placement, then the flow's own checks
ci-flow-channel:
	$(CHANNEL_FLOW) 3_3_place_gp
	$(CHANNEL_FLOW) run RUN_LOG_NAME_STEM=check_flow \
	  CHECK_ODB=$(CHANNEL_RESULTS)/3_3_place_gp.odb RUN_SCRIPT=$(CURDIR)/flow/scripts/check_flow.tcl

# CI places the partition only globally, so these judge that database unless
# CHANNEL_CHECKED names another.
early-channel:
	signoff run signoff/tru_channel.toml --early $(CHANNEL_CHECKED) -j 4 --out build/signoff_early_channel

check-floorplan: check-floorplan-channel check-cases-channel

check-floorplan-channel:
	$(CHANNEL_FLOW) run RUN_LOG_NAME_STEM=check_floorplan_start CHECK_STAGE=floorplan \
	  CHECK_ODB=$(CHANNEL_RESULTS)/2_floorplan.odb CHECK_TARGETS=$(CURDIR)/flow/tru_channel/targets.tcl \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl
	$(CHANNEL_FLOW) run RUN_LOG_NAME_STEM=check_floorplan CHECK_STAGE=placed \
	  CHECK_ODB=$(CHANNEL_CHECKED) CHECK_TARGETS=$(CURDIR)/flow/tru_channel/targets.tcl \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl

# Both checks must reject a damaged copy of the placed partition and a
# faulty SDC, each for the faults that were planted.
CHANNEL_CASES := $(CHANNEL_WORK)/cases

check-cases-channel:
	mkdir -p $(CHANNEL_CASES)
	$(CHANNEL_FLOW) run RUN_LOG_NAME_STEM=case_damage CHECK_ODB=$(CHANNEL_CHECKED) \
	  CASE_ODB=$(CHANNEL_CASES)/damaged.odb RUN_SCRIPT=$(CURDIR)/tests/cases/floorplan_bad.tcl
	! $(CHANNEL_FLOW) run RUN_LOG_NAME_STEM=case_floorplan CHECK_STAGE=placed CHECK_ODB=$(CHANNEL_CASES)/damaged.odb \
	  CHECK_TARGETS=$(CURDIR)/flow/tru_channel/targets.tcl RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl
	grep -q 'FAIL pin ch_valid on M4' $(CHANNEL_LOGS)/case_floorplan.log
	grep -q 'FAIL cell .* lies outside the core' $(CHANNEL_LOGS)/case_floorplan.log
	grep -q 'FAIL clock gate .* off scan_en' $(CHANNEL_LOGS)/case_floorplan.log
	! $(CHANNEL_FLOW) run RUN_LOG_NAME_STEM=case_flow CHECK_ODB=$(CHANNEL_CASES)/damaged.odb \
	  CHECK_SDC=$(CURDIR)/tests/cases/flow_bad.sdc RUN_SCRIPT=$(CURDIR)/flow/scripts/check_flow.tcl
	grep -q "FAIL the SDC's get_ports ch_vaild matches nothing" $(CHANNEL_LOGS)/case_flow.log
	grep -q 'FAIL unconstrained endpoint ' $(CHANNEL_LOGS)/case_flow.log
	grep -q 'FAIL supply pin .*/VDD is not on a POWER net' $(CHANNEL_LOGS)/case_flow.log
	@echo "check-cases-channel: both checks rejected the planted faults"

# draw the placed partition for runs/, with the top's picture scripts
.PHONY: channel-picture
channel-picture:
	PICTURE_ODB=$(CHANNEL_PLACED) PICTURE_BOXES=$(CHANNEL_WORK)/picture_boxes.txt \
	  openroad -exit -no_splash -threads 1 flow/tru_top/picture.tcl
	PICTURE_BOXES=$(CHANNEL_WORK)/picture_boxes.txt PICTURE_PNG=runs/tru_channel_placed.png PICTURE_WIDTH=360 \
	  $(PYTHON_EXE) flow/tru_top/picture.py

# draw the wires of the streamed partition
channel-picture-routed:
	PICTURE_GDS=$(CHANNEL_RESULTS)/6_final.gds PICTURE_LYP=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  PICTURE_LAYERS="M2 M3 M4 M5" PICTURE_WIDTH=900 PICTURE_PNG=runs/tru_channel_routed.png \
	  $(PYTHON_EXE) flow/tru_top/picture_routed.py
