# Gate-level simulation of the top

GATESIM_DIR ?= $(CURDIR)/build/gatesim
GATESIM_NETLIST ?= $(TOP_RESULTS)/1_2_yosys.v
GATESIM_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
GATESIM_CELLS := $(GATESIM_DIR)/cells/asap7_cells.v
GATESIM_MODELS = $(GATESIM_CELLS) tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v
GATESIM_JOBS ?= 4
GATESIM_BUILD_TIMEOUT ?= 3600
GATESIM_TIMEOUT ?= 300
GATESIM_REPEAT := bridge resets
GATESIM_REPEAT_SEEDS := 2 3
GATESIM_VERILATOR := verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j $(GATESIM_JOBS)

# Make the bench interface public to writes, because Verilator 5.046 otherwise
# evaluates netlist logic whose inputs are all bench interface pins only once
# at start-up: the PORT_STAT address compare, which reads reg_addr and feeds a
# clock gate's enable, and the reset bypass gates of test_mode with cfg_rst_n
# and core_rst_n. gatesim-vif-probe shows the second on a small model.
GATESIM_OPTIONS ?= tests/gatesim/bench_public.vlt

.PHONY: gatesim-top gatesim-top-final gatesim-top-case gatesim-vif-probe

# build the small model three ways and show the reset held in the plain one
gatesim-vif-probe:
	tests/cases/gatesim_vif_delay.sh $(GATESIM_DIR)/vif_delay

# write the cell models from the kit's Liberty
$(GATESIM_CELLS): tests/gatesim/make_cells.sh tb/models/ICGx1_ASAP7_75t_L.v
	tests/gatesim/make_cells.sh $(GATESIM_LIBERTY) $@

# check the flops, the reset synchronizer and the clock gate
$(GATESIM_DIR)/cells/check.log: $(GATESIM_CELLS) tests/gatesim/tru_cell_check_tb.sv
	@echo "gatesim: checking the cell models"
	rm -rf $(GATESIM_DIR)/cells/check
	$(GATESIM_VERILATOR) --top-module tru_cell_check_tb -o cell_check --Mdir $(GATESIM_DIR)/cells/check \
	  $(GATESIM_CELLS) tests/gatesim/tru_cell_check_tb.sv > $(GATESIM_DIR)/cells/check_build.log 2>&1 \
	  || { tail -20 $(GATESIM_DIR)/cells/check_build.log; echo "gatesim: FAIL the cell check did not build"; exit 1; }
	set -o pipefail; timeout 60 $(GATESIM_DIR)/cells/check/cell_check +verilator+rand+reset+2 +verilator+seed+1 | tee $@.tmp
	@grep -q '^cell_check: PASS$$' $@.tmp || { echo "gatesim: FAIL the cell models"; exit 1; }
	mv $@.tmp $@

# build the bench on the netlist and run every bench run
gatesim-top: $(GATESIM_DIR)/cells/check.log
	tests/gatesim/build_bench.sh $(GATESIM_DIR)/bench $(GATESIM_NETLIST) $(GATESIM_JOBS) $(GATESIM_BUILD_TIMEOUT) \
	  $(GATESIM_MODELS) -- $(GATESIM_OPTIONS)
	python3 tests/gatesim/bench_runs.py --design designs/tru_top.json --seed 1 \
	  --repeat $(GATESIM_REPEAT) --repeat-seeds $(GATESIM_REPEAT_SEEDS) > $(GATESIM_DIR)/bench/runs.txt
	rm -rf $(GATESIM_DIR)/bench/runs
	tests/gatesim/run_bench.sh $(GATESIM_DIR)/bench/obj/tru_top_tb $(GATESIM_DIR)/bench/runs \
	  $(GATESIM_TIMEOUT) $(GATESIM_JOBS) $(GATESIM_DIR)/bench/runs.txt
	@echo "gatesim: PASS"

# run the same on the final netlist
gatesim-top-final:
	$(MAKE) --no-print-directory gatesim-top GATESIM_NETLIST=$(TOP_RESULTS)/6_final.v GATESIM_DIR=$(CURDIR)/build/gatesim_final

# break the PORT_STAT compare in a copy, which the bridge run must catch
GATESIM_CASE := $(GATESIM_DIR)/case

gatesim-top-case: $(GATESIM_DIR)/cells/check.log
	@mkdir -p $(GATESIM_CASE)
	python3 tests/cases/gatesim_port_stat.py $(GATESIM_NETLIST) $(GATESIM_CASE)/tru_top.v
	tests/gatesim/build_bench.sh $(GATESIM_CASE) $(GATESIM_CASE)/tru_top.v $(GATESIM_JOBS) $(GATESIM_BUILD_TIMEOUT) \
	  $(GATESIM_MODELS) -- $(GATESIM_OPTIONS)
	python3 tests/gatesim/bench_runs.py --design designs/tru_top.json --seed 1 --only bridge > $(GATESIM_CASE)/runs.txt
	rm -rf $(GATESIM_CASE)/runs
	@if tests/gatesim/run_bench.sh $(GATESIM_CASE)/obj/tru_top_tb $(GATESIM_CASE)/runs $(GATESIM_TIMEOUT) 1 \
	    $(GATESIM_CASE)/runs.txt; then \
	  echo "gatesim_case: FAIL the bridge run passed with the PORT_STAT compare broken"; exit 1; \
	fi
	@grep -q '^BENCH FAIL' $(GATESIM_CASE)/runs/bridge.seed1.log \
	  || { echo "gatesim_case: FAIL the bridge run ended without a bench verdict"; exit 1; }
	@echo "gatesim_case: PASS, the broken PORT_STAT compare was caught"
