# Four-state reset check

XCHECK_DIR := build/xcheck
XCHECK_BENCH := tests/xcheck/tru_xcheck_tb.sv
XCHECK_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v
XCHECK_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_TIMEOUT := 600
XCHECK_FAULT := xcheck_no_reset
XCHECK_CLOSING := ^xcheck: [0-9]+ passed, [0-9]+ failed$$

.PHONY: xcheck xcheck-fault xcheck-tools

# confirm the simulator, the translator and the kit model
xcheck-tools:
	@for tool in iverilog vvp yosys; do \
	  command -v $$tool >/dev/null || { echo "xcheck: $$tool not found"; exit 1; }; \
	done
	@yosys -q -p 'help read_slang' >/dev/null 2>&1 || { echo "xcheck: yosys has no read_slang"; exit 1; }
	@test -f "$(XCHECK_CELLS)" || { echo "xcheck: no cell model at $(XCHECK_CELLS)"; exit 1; }

# The kit ships ICGx1 only as RVT, so rename that model to the LVT cell that
# tru_clock_gate instantiates. Both share one function.
$(XCHECK_DIR)/icg.v: | xcheck-tools
	@mkdir -p $(XCHECK_DIR)
	@echo "xcheck: making the ICGx1_ASAP7_75t_L model from $(notdir $(XCHECK_CELLS))"
	awk '/^primitive altos_latch /&&!done{p=1} p{print} p&&/^endprimitive/{p=0;done=1}' $(XCHECK_CELLS) > $@.tmp
	sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' $(XCHECK_CELLS) | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' >> $@.tmp
	@grep -q '^module ICGx1_ASAP7_75t_L' $@.tmp || { echo "xcheck: ICGx1_ASAP7_75t_R not found in the kit"; exit 1; }
	mv $@.tmp $@

# Build the bench on the RTL in $(1) and run it in $(2). Icarus 13 cannot
# elaborate a variable index followed by a part select on the packed arrays of
# tru_regfile, so yosys-slang elaborates that one file and writes it back as
# plain Verilog. Every other file goes to Icarus as it stands.
define xcheck_run
	@mkdir -p $(2)
	@echo "xcheck: writing $(1)/tru_regfile.sv as Verilog"
	yosys -q -l $(2)/regfile.log -p "read_slang $(1)/tru_pkg.sv $(1)/tru_regfile.sv --top tru_regfile; proc; write_verilog -noattr $(2)/tru_regfile.v"
	{ echo '+timescale+1ps/1ps'; echo $(1)/tru_pkg.sv; ls $(1)/*.sv | grep -v -e /tru_pkg.sv -e /tru_regfile.sv; \
	  echo $(2)/tru_regfile.v; printf '%s\n' $(XCHECK_MODELS) $(XCHECK_DIR)/icg.v $(XCHECK_BENCH); } > $(2)/files.f
	@echo "xcheck: compiling $(1) with Icarus"
	iverilog -g2012 -s tru_xcheck_tb -o $(2)/tru_xcheck.vvp -c $(2)/files.f > $(2)/compile.log 2>&1 || { cat $(2)/compile.log; exit 1; }
	@echo "xcheck: running in $(2)"
	@set -o pipefail; timeout $(XCHECK_TIMEOUT) vvp -n $(2)/tru_xcheck.vvp 2>&1 | tee $(2)/run.log; \
	  status=$$?; echo $$status > $(2)/run.status
endef

# check the RTL; an unknown output, a crash, a time-out or no closing line fails
xcheck: $(XCHECK_DIR)/icg.v $(XCHECK_BENCH) | xcheck-tools
	$(call xcheck_run,rtl,$(XCHECK_DIR)/clean)
	@test "$$(cat $(XCHECK_DIR)/clean/run.status)" -eq 0 || { echo "xcheck: the run ended with status $$(cat $(XCHECK_DIR)/clean/run.status)"; exit 1; }
	@grep -qE '$(XCHECK_CLOSING)' $(XCHECK_DIR)/clean/run.log || { echo "xcheck: the run printed no closing line"; exit 1; }
	@grep -qE '^xcheck: [0-9]+ passed, 0 failed$$' $(XCHECK_DIR)/clean/run.log || { echo "xcheck: FAILED"; exit 1; }
	@echo "xcheck: PASS"

# show that an RTL copy with a reset term removed is rejected with the message its patch names
xcheck-fault: $(XCHECK_DIR)/icg.v $(XCHECK_BENCH) tests/cases/$(XCHECK_FAULT).patch | xcheck-tools
	rm -rf $(XCHECK_DIR)/fault
	mkdir -p $(XCHECK_DIR)/fault
	cp -r rtl $(XCHECK_DIR)/fault/rtl
	patch -s -p1 -d $(XCHECK_DIR)/fault < tests/cases/$(XCHECK_FAULT).patch
	$(call xcheck_run,$(XCHECK_DIR)/fault/rtl,$(XCHECK_DIR)/fault)
	@expect=$$(sed -n 's/^Expect: //p' tests/cases/$(XCHECK_FAULT).patch); \
	  echo "xcheck: $(XCHECK_FAULT) must fail with: $$expect"; \
	  if [ "$$(cat $(XCHECK_DIR)/fault/run.status)" -ne 0 ] \
	     || ! grep -qE '$(XCHECK_CLOSING)' $(XCHECK_DIR)/fault/run.log \
	     || grep -qE '^xcheck: [0-9]+ passed, 0 failed$$' $(XCHECK_DIR)/fault/run.log \
	     || ! grep -qF "$$expect" $(XCHECK_DIR)/fault/run.log; then \
	    echo "xcheck: $(XCHECK_FAULT) was not caught"; exit 1; \
	  fi; \
	  echo "xcheck: $(XCHECK_FAULT) caught"
