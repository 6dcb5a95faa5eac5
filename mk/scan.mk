# Scan chains of the channel partition

SCAN_DIR := $(CURDIR)/build/scan
SCAN_PLACED := $(SCAN_DIR)/tru_channel_placed.odb
SCAN_STITCHED := $(SCAN_DIR)/tru_channel_stitched.odb
SCAN_NETLIST := $(SCAN_DIR)/tru_channel_stitched.v
SCAN_CHAIN_FILE := $(SCAN_DIR)/tru_channel_chains.txt
SCAN_BENCH := tests/scan/tru_scan_shift_tb.sv
SCAN_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS := $(SCAN_DIR)/asap7_cells.v
SCAN_TIMEOUT := 900
SCAN_CLOSING := ^scan_shift: [0-9]+ passed, [0-9]+ failed$$
SCAN_BROKEN_CHAIN := 5

# chains per clock port, in the order of the scan ports
scan_param = $(shell sed -n 's/^ *parameter int $(1) = \([0-9]*\);.*/\1/p' rtl/tru_pkg.sv)
CHANNEL_SCAN_CHAINS := ch_clk $(call scan_param,CH_SCAN_CH_CHAINS) core_clk $(call scan_param,CH_SCAN_CORE_CHAINS)

.PHONY: channel-scan-stitch channel-scan-shift channel-scan-cases

# Stitch a copy of the placed partition. The flow's own results are only
# read, never written.
channel-scan-stitch:
	@test -f $(CHANNEL_PLACED) || { echo "scan: no placed partition at $(CHANNEL_PLACED)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	cp $(CHANNEL_PLACED) $(SCAN_PLACED)
	@echo "scan: stitching $(CHANNEL_SCAN_CHAINS)"
	set -o pipefail; start=$$(date +%s); \
	  SCAN_CHAINS='$(CHANNEL_SCAN_CHAINS)' SCAN_INPUT_ODB=$(SCAN_PLACED) SCAN_OUTPUT_ODB=$(SCAN_STITCHED) \
	  SCAN_OUTPUT_VERILOG=$(SCAN_NETLIST) SCAN_CHAIN_LIST=$(SCAN_CHAIN_FILE) \
	  openroad -exit -no_splash -threads 1 flow/scripts/scan_stitch.tcl 2>&1 | tee $(SCAN_DIR)/stitch.log; \
	  echo "scan: stitched in $$(( $$(date +%s) - start )) s"
	@grep -q '^scan_stitch: walked ' $(SCAN_DIR)/stitch.log || { echo "scan: stitching did not finish"; exit 1; }

# Copy the kit's RVT models under the LVT and SLVT names, with the user
# primitives once. Each flop and latch output gets 10 ps, because the clock
# gates and buffers have no delay in the models and a flop behind a gate
# could otherwise take its neighbour's new value at the same edge.
$(SCAN_CELLS):
	@mkdir -p $(SCAN_DIR)
	@test -d $(SCAN_KIT_CELLS) || { echo "scan: no cell models in $(SCAN_KIT_CELLS)"; exit 1; }
	@echo "scan: making LVT and SLVT cell models from $(SCAN_KIT_CELLS)"
	cat $(SCAN_KIT_CELLS)/asap7sc7p5t_*.v $(SCAN_KIT_CELLS)/empty.v \
	  | sed -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.01) (\2, /' > $@.rvt
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $@.rvt > $@.tmp
	sed -e '/^primitive /,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $@.rvt >> $@.tmp
	@grep -q '^module SDFHx1_ASAP7_75t_L ' $@.tmp || { echo "scan: no SDFHx1 model in the kit"; exit 1; }
	rm $@.rvt
	mv $@.tmp $@

# Simulate the shift on netlist $(1) with chain list $(2) in folder $(3).
define scan_shift_run
	@mkdir -p $(3)
	@for file in $(1) $(2) $(SCAN_CELLS) $(SCAN_BENCH); do \
	  test -f $$file || { echo "scan_shift: FAIL missing $$file"; exit 1; }; \
	done
	@echo "scan_shift: compiling $(1)"
	iverilog -g2012 -s tru_scan_shift_tb -o $(3)/shift.vvp rtl/tru_pkg.sv $(SCAN_CELLS) $(1) $(SCAN_BENCH) \
	  > $(3)/compile.log 2>&1 || { cat $(3)/compile.log; exit 1; }
	@echo "scan_shift: running in $(3)"
	@set -o pipefail; start=$$(date +%s); \
	  timeout $(SCAN_TIMEOUT) vvp -n $(3)/shift.vvp +chains=$(2) 2>&1 | tee $(3)/run.log; \
	  echo $$? > $(3)/run.status; echo "scan_shift: simulated in $$(( $$(date +%s) - start )) s"
endef

# flush every chain of the stitched partition
channel-scan-shift: channel-scan-stitch $(SCAN_CELLS)
	$(call scan_shift_run,$(SCAN_NETLIST),$(SCAN_CHAIN_FILE),$(SCAN_DIR)/shift)
	@test "$$(cat $(SCAN_DIR)/shift/run.status)" -eq 0 || { echo "scan_shift: the run ended with status $$(cat $(SCAN_DIR)/shift/run.status)"; exit 1; }
	@grep -qE '$(SCAN_CLOSING)' $(SCAN_DIR)/shift/run.log || { echo "scan_shift: the run printed no closing line"; exit 1; }
	@grep -qE '^scan_shift: [1-9][0-9]* passed, 0 failed$$' $(SCAN_DIR)/shift/run.log || { echo "scan_shift: FAILED"; exit 1; }
	@echo "scan_shift: PASS"

# show that a chain with one scan input cut is rejected
channel-scan-cases: channel-scan-stitch $(SCAN_CELLS)
	@mkdir -p $(SCAN_DIR)/broken
	set -o pipefail; SCAN_CASE_INPUT=$(SCAN_STITCHED) SCAN_CASE_LIST=$(SCAN_CHAIN_FILE) SCAN_CASE_CHAIN=$(SCAN_BROKEN_CHAIN) \
	  SCAN_CASE_VERILOG=$(SCAN_DIR)/broken/broken.v \
	  openroad -exit -no_splash -threads 1 tests/cases/scan_broken_chain.tcl 2>&1 | tee $(SCAN_DIR)/broken/case.log
	$(call scan_shift_run,$(SCAN_DIR)/broken/broken.v,$(SCAN_CHAIN_FILE),$(SCAN_DIR)/broken)
	@if ! grep -qE '$(SCAN_CLOSING)' $(SCAN_DIR)/broken/run.log \
	     || grep -qE '^scan_shift: [0-9]+ passed, 0 failed$$' $(SCAN_DIR)/broken/run.log \
	     || ! grep -qE '^scan_shift: chain +$(SCAN_BROKEN_CHAIN) .* FAIL$$' $(SCAN_DIR)/broken/run.log; then \
	  echo "scan_shift: the cut in chain $(SCAN_BROKEN_CHAIN) was not caught"; exit 1; \
	fi
	@echo "scan_shift: the cut in chain $(SCAN_BROKEN_CHAIN) was caught"
