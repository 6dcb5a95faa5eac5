# Rebuild from a clean checkout, sign-off and hand-off views

# the project's own checks, each a make target
SIGNOFF_OWN_CHECKS ?= flat-timing clock-report hold-buffers slvt-share utilization channel-widths \
  channel-scan-shift top-scan-shift xcheck
export SIGNOFF_OWN_CHECKS

.PHONY: signoff handoff

signoff:
	scripts/signoff_steps.sh

# Collect what chip integration takes from each level: GDS, abstract, timing
# views, netlist, parasitics and constraints.
HANDOFF := $(CURDIR)/build/handoff
CHANNEL_FINAL := $(CURDIR)/build/flow/tru_channel/results/asap7/tru_channel/base
TOP_FINAL := $(CURDIR)/build/flow/tru_top/results/asap7/tru_top/base

handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/tru_channel $(HANDOFF)/tru_top
	cp $(CHANNEL_FINAL)/6_final.gds $(HANDOFF)/tru_channel/tru_channel.gds
	cp $(CHANNEL_FINAL)/tru_channel.lef $(CHANNEL_FINAL)/tru_channel_slow.lib \
	  $(CHANNEL_FINAL)/tru_channel_typical.lib $(CHANNEL_FINAL)/tru_channel_fast.lib $(HANDOFF)/tru_channel/
	cp $(CHANNEL_FINAL)/6_final.v $(HANDOFF)/tru_channel/tru_channel.v
	cp $(CHANNEL_FINAL)/6_final.spef $(HANDOFF)/tru_channel/tru_channel.spef
	cp constraints/tru_channel_func.sdc constraints/tru_channel_scan.sdc $(HANDOFF)/tru_channel/
	cp $(TOP_FINAL)/6_final.gds $(HANDOFF)/tru_top/tru_top.gds
	cp $(TOP_FINAL)/6_final.v $(HANDOFF)/tru_top/tru_top.v
	cp $(TOP_FINAL)/6_final.spef $(HANDOFF)/tru_top/tru_top.spef
	cp constraints/tru_top_func.sdc constraints/tru_top_scan.sdc $(HANDOFF)/tru_top/
	@echo "handoff: views of both levels in $(HANDOFF)"

# Write the bump feed points of the top's outline into its sign-off
# configuration, from the floorplan's die.
FEED_DIR := $(CURDIR)/build/feed_points

.PHONY: feed-points
feed-points:
	mkdir -p $(FEED_DIR)
	echo 'read_db $(TOP_FINAL)/2_floorplan.odb; write_def $(FEED_DIR)/tru_top.def' > $(FEED_DIR)/write_def.tcl
	openroad -exit -no_splash -threads 1 $(FEED_DIR)/write_def.tcl > $(FEED_DIR)/write_def.log 2>&1
	python3 scripts/feed_points.py signoff/tru_top.toml --def $(FEED_DIR)/tru_top.def
