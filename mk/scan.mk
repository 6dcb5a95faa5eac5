# Scan shift simulation of the partition and the top

SCAN_DIR := $(CURDIR)/build/scan
SCAN_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS := $(SCAN_DIR)/asap7_cells.v
SCAN_PACKAGE ?= rtl/tru_pkg.sv
SCAN_PYTHON ?= $(or $(PYTHON_EXE),python3)
SCAN_RUN := tests/scan/run_shift.sh
SCAN_CHECKER := tests/scan/tru_scan_check.sv
SCAN_SRAM_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v
SCAN_COMPILE_TIMEOUT ?= 900

# chain counts of the package
scan_param = $(shell sed -n 's/^ *parameter int $(1) = \([0-9]*\);.*/\1/p' $(SCAN_PACKAGE))
CHANNEL_SCAN_PORTS = $(shell echo $$(( $(call scan_param,CH_SCAN_CH_CHAINS) + $(call scan_param,CH_SCAN_CORE_CHAINS) )))
TOP_OWN_SCAN_PORTS = $(shell echo $$(( $(call scan_param,TOP_SCAN_CORE_CHAINS) + $(call scan_param,TOP_SCAN_CFG_CHAINS) )))
TOP_SCAN_PORTS = $(shell echo $$(( $(TOP_OWN_SCAN_PORTS) + $(call scan_param,CHANNELS) * $(CHANNEL_SCAN_PORTS) )))

# partition inputs
# The final netlist is the default. A netlist under build/scan/tru_channel is
# written from a copy of the stage of the same name, for example
# CHANNEL_SCAN_NETLIST=build/scan/tru_channel/3_place.v before the final
# exists. The cases cut a copy of the database that matches the netlist.
CHANNEL_SCAN_DIR := $(SCAN_DIR)/tru_channel
CHANNEL_SCAN_NETLIST ?= $(CHANNEL_RESULTS)/6_final.v
CHANNEL_SCAN_ODB ?= $(CHANNEL_RESULTS)/$(basename $(notdir $(CHANNEL_SCAN_NETLIST))).odb
CHANNEL_SCAN_LIST ?= $(CHANNEL_WORK)/reports/asap7/tru_channel/base/scan_chains.txt
CHANNEL_SCAN_TIMEOUT ?= 900

# top inputs
# The partitions' chains are simulated in the partition netlist that the top
# instantiates four times, and listed under each instance.
TOP_SCAN_DIR := $(SCAN_DIR)/tru_top
TOP_SCAN_NETLIST ?= $(TOP_RESULTS)/6_final.v
TOP_SCAN_ODB ?= $(TOP_RESULTS)/$(basename $(notdir $(TOP_SCAN_NETLIST))).odb
TOP_SCAN_LIST ?= $(TOP_WORK)/reports/asap7/tru_top/base/scan_chains.txt
TOP_SCAN_CHANNEL_NETLIST ?= $(CHANNEL_SCAN_NETLIST)
TOP_SCAN_CHANNEL_LIST ?= $(CHANNEL_SCAN_LIST)
TOP_SCAN_RTL ?= rtl/tru_top.sv
TOP_SCAN_CHAINS := $(TOP_SCAN_DIR)/chains.txt
TOP_SCAN_TIMEOUT ?= 2700

.PHONY: channel-scan-shift channel-scan-cases top-scan-shift top-scan-cases scan-tools

scan-tools:
	@for tool in iverilog vvp openroad timeout $(SCAN_PYTHON); do \
	  command -v $$tool >/dev/null || { echo "scan: $$tool not found"; exit 1; }; \
	done

# Copy the kit's RVT models under the LVT and SLVT names as well, with the
# user primitives once. Each flop and latch output gets 10 ps, because the
# clock gates and buffers have no delay in the models and a flop behind a
# gate could otherwise take its neighbour's new value at the same edge.
$(SCAN_CELLS): | scan-tools
	@mkdir -p $(SCAN_DIR)
	@test -d $(SCAN_KIT_CELLS) || { echo "scan: no cell models in $(SCAN_KIT_CELLS)"; exit 1; }
	@echo "scan: making RVT, LVT and SLVT cell models from $(SCAN_KIT_CELLS)"
	cat $(SCAN_KIT_CELLS)/asap7sc7p5t_*.v $(SCAN_KIT_CELLS)/empty.v \
	  | sed -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.01) (\2, /' > $@.rvt
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $@.rvt > $@.tmp
	for flavour in R SL; do \
	  sed -e '/^primitive /,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $@.rvt >> $@.tmp; \
	done
	@grep -q '^module SDFHx1_ASAP7_75t_L ' $@.tmp || { echo "scan: no SDFHx1 model in the kit"; exit 1; }
	rm $@.rvt
	mv $@.tmp $@

# write a netlist from a copy of a stage of either level
$(CHANNEL_SCAN_DIR)/%.v: $(CHANNEL_RESULTS)/%.odb | scan-tools
	@mkdir -p $(@D)
	cp $< $(@:.v=.odb)
	SCAN_ODB=$(@:.v=.odb) SCAN_VERILOG=$@ openroad -exit -no_splash -threads 1 tests/scan/write_netlist.tcl

$(TOP_SCAN_DIR)/%.v: $(TOP_RESULTS)/%.odb | scan-tools
	@mkdir -p $(@D)
	cp $< $(@:.v=.odb)
	SCAN_ODB=$(@:.v=.odb) SCAN_VERILOG=$@ openroad -exit -no_splash -threads 1 tests/scan/write_netlist.tcl

# check that each master has a model and each listed flop is a scan flop
define scan_check_inputs
	@for file in $(1); do \
	  test -f $$file || { echo "scan_shift: FAIL missing $$file"; exit 1; }; \
	done
	$(SCAN_PYTHON) tests/scan/check_netlist.py $(2)
endef

# flush every chain of the partition
channel-scan-shift: $(filter $(SCAN_DIR)/%,$(abspath $(CHANNEL_SCAN_NETLIST))) $(SCAN_CELLS)
	$(call scan_check_inputs,$(CHANNEL_SCAN_NETLIST) $(CHANNEL_SCAN_LIST), \
	  --model $(SCAN_CELLS) --netlist $(CHANNEL_SCAN_NETLIST)=$(CHANNEL_SCAN_LIST))
	$(SCAN_RUN) compile $(CHANNEL_SCAN_DIR)/shift tru_channel_scan_tb $(SCAN_COMPILE_TIMEOUT) \
	  $(SCAN_PACKAGE) $(SCAN_CELLS) $(CHANNEL_SCAN_NETLIST) $(SCAN_CHECKER) tests/scan/tru_channel_scan_tb.sv
	$(SCAN_RUN) run $(CHANNEL_SCAN_DIR)/shift $(CHANNEL_SCAN_LIST) $(CHANNEL_SCAN_PORTS) $(CHANNEL_SCAN_TIMEOUT)

# flush the top's own chains and the partitions' through the top's ports
# The list is made afresh each run, from the top's list and the partition's
# list placed under each instance.
define scan_top_chains
	@mkdir -p $(TOP_SCAN_DIR)
	$(SCAN_PYTHON) tests/scan/top_chains.py --package $(SCAN_PACKAGE) --top-rtl $(TOP_SCAN_RTL) \
	  --top-chains $(TOP_SCAN_LIST) --channel-chains $(TOP_SCAN_CHANNEL_LIST) --output $(TOP_SCAN_CHAINS)
endef

TOP_SCAN_SOURCES = $(SCAN_PACKAGE) $(SCAN_CELLS) $(SCAN_SRAM_MODELS) $(TOP_SCAN_CHANNEL_NETLIST)

top-scan-shift: $(filter $(SCAN_DIR)/%,$(abspath $(TOP_SCAN_NETLIST) $(TOP_SCAN_CHANNEL_NETLIST))) $(SCAN_CELLS)
	$(call scan_check_inputs,$(TOP_SCAN_NETLIST) $(TOP_SCAN_CHANNEL_NETLIST) $(TOP_SCAN_LIST) $(TOP_SCAN_CHANNEL_LIST), \
	  --model $(SCAN_CELLS) $(addprefix --model ,$(SCAN_SRAM_MODELS)) \
	  --netlist $(TOP_SCAN_NETLIST)=$(TOP_SCAN_LIST) --netlist $(TOP_SCAN_CHANNEL_NETLIST)=$(TOP_SCAN_CHANNEL_LIST))
	$(scan_top_chains)
	$(SCAN_RUN) compile $(TOP_SCAN_DIR)/shift tru_top_scan_tb $(SCAN_COMPILE_TIMEOUT) \
	  $(TOP_SCAN_SOURCES) $(TOP_SCAN_NETLIST) $(SCAN_CHECKER) tests/scan/tru_top_scan_tb.sv
	$(SCAN_RUN) run $(TOP_SCAN_DIR)/shift $(TOP_SCAN_CHAINS) $(TOP_SCAN_PORTS) $(TOP_SCAN_TIMEOUT)

# Run a planted fault in folder $(1) with chain list $(2), ports $(3), time
# limit $(4) and the bench compiled there or in $(6), and require exactly
# chains $(5) to fail.
define scan_expect_failures
	@mkdir -p $(1)
	@set -o pipefail; if $(SCAN_RUN) run $(1) $(2) $(3) $(4) $(6) 2>&1 | tee $(1)/verdict.log; then \
	  echo "scan_cases: FAIL the shift passed with chains $(5) broken"; exit 1; \
	fi
	@failed=$$(grep -E '^scan_shift: chain +[0-9]+ .*FAIL$$' $(1)/run.log | awk '{print $$3}' | xargs); \
	if [ "$$failed" != "$(strip $(5))" ]; then \
	  echo "scan_cases: FAIL chains '$$failed' failed, expected '$(strip $(5))'"; exit 1; \
	fi; \
	echo "scan_cases: chains $(strip $(5)) failed as planted"
endef

# partition faults
# A cut scan input (an unknown from there on), a chain list one flop short, a
# master without a model, and a run cut short by its time limit must each fail.
SCAN_CUT_CHAIN := 5
SCAN_SHORT_CHAIN := 3
CHANNEL_CASES := $(CHANNEL_SCAN_DIR)/cases

channel-scan-cases: $(filter $(SCAN_DIR)/%,$(abspath $(CHANNEL_SCAN_NETLIST))) $(SCAN_CELLS)
	@mkdir -p $(CHANNEL_CASES)/cut $(CHANNEL_CASES)/short $(CHANNEL_CASES)/limit
	@for file in $(CHANNEL_SCAN_ODB) $(CHANNEL_SCAN_NETLIST) $(CHANNEL_SCAN_LIST); do \
	  test -f $$file || { echo "scan_cases: FAIL missing $$file"; exit 1; }; \
	done
	@echo "scan_cases: renaming one scan flop to a master without a model"
	sed '0,/^ *SDFHx1_ASAP7_75t_L /s//  SDFHx1_ASAP7_75t_Q /' $(CHANNEL_SCAN_NETLIST) > $(CHANNEL_CASES)/unmodelled.v
	@set -o pipefail; if $(SCAN_PYTHON) tests/scan/check_netlist.py --model $(SCAN_CELLS) --netlist $(CHANNEL_CASES)/unmodelled.v \
	    | tee $(CHANNEL_CASES)/unmodelled.log; then \
	  echo "scan_cases: FAIL the master without a model passed"; exit 1; \
	fi
	@grep -q 'FAIL tru_channel: no model for SDFHx1_ASAP7_75t_Q (1 instances)' $(CHANNEL_CASES)/unmodelled.log
	@echo "scan_cases: the master without a model was caught"
	rm -f $(CHANNEL_CASES)/cut/cut.v
	cp $(CHANNEL_SCAN_ODB) $(CHANNEL_CASES)/cut/cut.odb
	set -o pipefail; SCAN_CASE_INPUT=$(CHANNEL_CASES)/cut/cut.odb SCAN_CASE_LIST=$(CHANNEL_SCAN_LIST) SCAN_CASE_CHAIN=$(SCAN_CUT_CHAIN) \
	  SCAN_CASE_VERILOG=$(CHANNEL_CASES)/cut/cut.v \
	  openroad -exit -no_splash -threads 1 tests/cases/scan_broken_chain.tcl 2>&1 | tee $(CHANNEL_CASES)/cut/case.log
	@grep -q '^scan_broken_chain: SI of ' $(CHANNEL_CASES)/cut/case.log
	$(SCAN_RUN) compile $(CHANNEL_CASES)/cut tru_channel_scan_tb $(SCAN_COMPILE_TIMEOUT) \
	  $(SCAN_PACKAGE) $(SCAN_CELLS) $(CHANNEL_CASES)/cut/cut.v $(SCAN_CHECKER) tests/scan/tru_channel_scan_tb.sv
	$(call scan_expect_failures,$(CHANNEL_CASES)/cut,$(CHANNEL_SCAN_LIST),$(CHANNEL_SCAN_PORTS),$(CHANNEL_SCAN_TIMEOUT),$(SCAN_CUT_CHAIN))
	@echo "scan_cases: dropping the last flop of chain $(SCAN_SHORT_CHAIN) from the list"
	awk -v chain=$(SCAN_SHORT_CHAIN) '$$1 == chain { last = NR } { line[NR] = $$0 } \
	  END { for (i = 1; i <= NR; i++) if (i != last) print line[i] }' $(CHANNEL_SCAN_LIST) > $(CHANNEL_CASES)/short/chains.txt
	$(call scan_expect_failures,$(CHANNEL_CASES)/short,$(CHANNEL_CASES)/short/chains.txt,$(CHANNEL_SCAN_PORTS),$(CHANNEL_SCAN_TIMEOUT),$(SCAN_SHORT_CHAIN) $(SCAN_CUT_CHAIN),$(CHANNEL_CASES)/cut/shift.vvp)
	@echo "scan_cases: running with a time limit of 2 s"
	@if $(SCAN_RUN) run $(CHANNEL_CASES)/limit $(CHANNEL_SCAN_LIST) $(CHANNEL_SCAN_PORTS) 2 $(CHANNEL_CASES)/cut/shift.vvp \
	    > $(CHANNEL_CASES)/limit/verdict.log 2>&1; then \
	  echo "scan_cases: FAIL a run cut short by its limit passed"; exit 1; \
	fi
	@grep 'passed the limit of 2 s' $(CHANNEL_CASES)/limit/verdict.log
	@echo "scan_cases: PASS, every planted partition fault was caught"

# top faults
# The cut takes a chain of the top's own, and the swap crosses two partition
# chains at one instance's pins. A partition on another's slice of the scan
# ports in the RTL must stop the chain list.
TOP_SCAN_CUT_CHAIN := 3
TOP_SCAN_SWAP_INSTANCE := u_channel2
TOP_SCAN_SWAP_PINS := 4 5
TOP_CASES := $(TOP_SCAN_DIR)/cases
TOP_SCAN_SWAP_INDEX = $(subst u_channel,,$(TOP_SCAN_SWAP_INSTANCE))
TOP_SCAN_SWAPPED = $(foreach pin,$(TOP_SCAN_SWAP_PINS),$(shell echo $$(( $(TOP_OWN_SCAN_PORTS) + $(TOP_SCAN_SWAP_INDEX) * $(CHANNEL_SCAN_PORTS) + $(pin) ))))

top-scan-cases: $(filter $(SCAN_DIR)/%,$(abspath $(TOP_SCAN_NETLIST) $(TOP_SCAN_CHANNEL_NETLIST))) $(SCAN_CELLS)
	@mkdir -p $(TOP_CASES)/faults $(TOP_CASES)/rtl
	@for file in $(TOP_SCAN_ODB) $(TOP_SCAN_CHANNEL_NETLIST) $(TOP_SCAN_LIST) $(TOP_SCAN_CHANNEL_LIST); do \
	  test -f $$file || { echo "scan_cases: FAIL missing $$file"; exit 1; }; \
	done
	$(scan_top_chains)
	@echo "scan_cases: moving u_channel1 onto the scan bits of u_channel2"
	sed 's/TOP_OWN_SCAN_PORTS + 1 \* CH_SCAN_PORTS/TOP_OWN_SCAN_PORTS + 2 * CH_SCAN_PORTS/g' $(TOP_SCAN_RTL) > $(TOP_CASES)/rtl/tru_top.sv
	@if $(SCAN_PYTHON) tests/scan/top_chains.py --package $(SCAN_PACKAGE) --top-rtl $(TOP_CASES)/rtl/tru_top.sv \
	    --top-chains $(TOP_SCAN_LIST) --channel-chains $(TOP_SCAN_CHANNEL_LIST) --output $(TOP_CASES)/rtl/chains.txt \
	    > $(TOP_CASES)/rtl/case.log 2>&1; then \
	  echo "scan_cases: FAIL the chain list took two partitions on one slice"; exit 1; \
	fi
	@grep 'top_chains: FAIL u_channel1 starts at scan bit' $(TOP_CASES)/rtl/case.log
	rm -f $(TOP_CASES)/faults/faults.v
	cp $(TOP_SCAN_ODB) $(TOP_CASES)/faults/faults.odb
	set -o pipefail; SCAN_CASE_INPUT=$(TOP_CASES)/faults/faults.odb SCAN_CASE_LIST=$(TOP_SCAN_LIST) SCAN_CASE_CHAIN=$(TOP_SCAN_CUT_CHAIN) \
	  SCAN_CASE_SWAP_INSTANCE=$(TOP_SCAN_SWAP_INSTANCE) SCAN_CASE_SWAP_PINS='$(TOP_SCAN_SWAP_PINS)' \
	  SCAN_CASE_VERILOG=$(TOP_CASES)/faults/faults.v \
	  openroad -exit -no_splash -threads 1 tests/cases/scan_broken_chain.tcl 2>&1 | tee $(TOP_CASES)/faults/case.log
	@test "$$(grep -c '^scan_broken_chain: ' $(TOP_CASES)/faults/case.log)" -eq 2
	$(SCAN_RUN) compile $(TOP_CASES)/faults tru_top_scan_tb $(SCAN_COMPILE_TIMEOUT) \
	  $(TOP_SCAN_SOURCES) $(TOP_CASES)/faults/faults.v $(SCAN_CHECKER) tests/scan/tru_top_scan_tb.sv
	$(call scan_expect_failures,$(TOP_CASES)/faults,$(TOP_SCAN_CHAINS),$(TOP_SCAN_PORTS),$(TOP_SCAN_TIMEOUT),$(TOP_SCAN_CUT_CHAIN) $(TOP_SCAN_SWAPPED))
	@echo "scan_cases: PASS, every planted top fault was caught"
