# Core reset samples

RESET_SAMPLES_RTL ?= rtl
RESET_SAMPLES_DIR := build/reset_samples
RESET_SAMPLES_CLOCK_GATE := tb/models/ICGx1_ASAP7_75t_L.v

# cases: top, reset, sampling clock, storage left out
RESET_SAMPLES_REGPORT := tru_regport core_rst_raw_n cfg_clk
RESET_SAMPLES_CHANNEL := tru_channel core_rst_n ch_clk --ignore-clock core_clk
RESET_SAMPLES_REGPORT_FAULT := tests/cases/regport_async_core_reset.sed
RESET_SAMPLES_CHANNEL_FAULT := tests/cases/channel_async_core_reset.sed

# list the file set of a partition
reset_samples_design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

.PHONY: reset-samples reset-samples-fault

# Elaborate top $(3) from the RTL in $(1) into a netlist of simple gates in
# $(2). A partition is read with its own file set from designs/, the register
# port with every RTL file. The tester drives the resets in test mode, so
# test_mode is tied to 0 and the reset bypass muxes fold away before the walk.
# simplemap leaves the adders and comparators whole, which keeps the channel
# to seconds, and the clock gate stays a black box.
define reset_samples_netlist
	@mkdir -p $(2)
	@echo "reset-samples: elaborating $(3) from $(1) with test_mode at 0"
	@yosys -q -l $(2)/yosys.log -p "read_verilog -lib $(RESET_SAMPLES_CLOCK_GATE); \
	  read_slang $(if $(wildcard designs/$(3).json),$(patsubst rtl/%,$(1)/%,$(call reset_samples_design_files,designs/$(3).json)),$(1)/tru_pkg.sv $$(ls $(1)/*.sv | grep -v /tru_pkg.sv | tr '\n' ' ')) --top $(3); \
	  hierarchy -check -top $(3); proc; flatten; \
	  select -assert-count 1 $(3)/i:test_mode; delete -port $(3)/test_mode; connect -set test_mode 1'b0; \
	  opt_expr; opt_clean; simplemap; opt_expr; opt_clean; write_json $(2)/$(3).json" \
	  || { echo "reset-samples: ERROR, yosys failed on $(3) from $(1), see $(2)/yosys.log"; exit 1; }
endef

# Plant the fault $(2) in a copy of $(1).sv, check that $(3) marks it in, and
# pass only if the check of case $(4) fails with the fault's Expect line.
define reset_samples_fault
	rm -rf $(RESET_SAMPLES_DIR)/fault/$(1)
	mkdir -p $(RESET_SAMPLES_DIR)/fault/$(1)
	cp -r $(RESET_SAMPLES_RTL) $(RESET_SAMPLES_DIR)/fault/$(1)/rtl
	sed -i -f $(2) $(RESET_SAMPLES_DIR)/fault/$(1)/rtl/$(1).sv
	@grep -q '$(3)' $(RESET_SAMPLES_DIR)/fault/$(1)/rtl/$(1).sv \
	  || { echo "reset-samples: $(notdir $(2)) found no place in $(RESET_SAMPLES_RTL)/$(1).sv"; exit 1; }
	$(call reset_samples_netlist,$(RESET_SAMPLES_DIR)/fault/$(1)/rtl,$(RESET_SAMPLES_DIR)/fault/$(1),$(1))
	@set -o pipefail; python3 scripts/reset_samples.py $(RESET_SAMPLES_DIR)/fault/$(1)/$(1).json $(4) \
	  | tee $(RESET_SAMPLES_DIR)/fault/$(1)/check.log; echo $$? > $(RESET_SAMPLES_DIR)/fault/$(1)/check.status
	@expect=$$(sed -n 's/^# Expect: //p' $(2)); \
	  echo "reset-samples: $(notdir $(2)) must fail with: $$expect"; \
	  if [ -z "$$expect" ] || [ "$$(cat $(RESET_SAMPLES_DIR)/fault/$(1)/check.status)" -ne 1 ] \
	     || ! grep -qF "$$expect" $(RESET_SAMPLES_DIR)/fault/$(1)/check.log; then \
	    echo "reset-samples: $(notdir $(2)) was not caught"; exit 1; \
	  fi; \
	  echo "reset-samples: $(notdir $(2)) caught"
endef

# let each reset reach one plain flop on its sampling clock and nothing else
reset-samples: scripts/reset_samples.py
	$(call reset_samples_netlist,$(RESET_SAMPLES_RTL),$(RESET_SAMPLES_DIR)/clean,tru_regport)
	python3 scripts/reset_samples.py $(RESET_SAMPLES_DIR)/clean/tru_regport.json $(RESET_SAMPLES_REGPORT)
	$(call reset_samples_netlist,$(RESET_SAMPLES_RTL),$(RESET_SAMPLES_DIR)/clean,tru_channel)
	python3 scripts/reset_samples.py $(RESET_SAMPLES_DIR)/clean/tru_channel.json $(RESET_SAMPLES_CHANNEL)

# show that a reset taken on asynchronous pins is rejected in both places
reset-samples-fault: scripts/reset_samples.py $(RESET_SAMPLES_REGPORT_FAULT) $(RESET_SAMPLES_CHANNEL_FAULT)
	$(call reset_samples_fault,tru_regport,$(RESET_SAMPLES_REGPORT_FAULT),core_rst_stages,$(RESET_SAMPLES_REGPORT))
	$(call reset_samples_fault,tru_channel,$(RESET_SAMPLES_CHANNEL_FAULT),tru_reset_sync u_core_reset_ch,$(RESET_SAMPLES_CHANNEL))
