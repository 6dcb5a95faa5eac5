# Testbench runs through signoff

BENCH_JOBS ?= 4

.PHONY: bench bench-top bench-channel

bench: bench-top bench-channel

# run the top bench; a FAIL or ERROR verdict, or no verdict at all, fails the target
bench-top:
	@mkdir -p build
	set -o pipefail; signoff run signoff/tru_top.toml --only lock,design,bench -j $(BENCH_JOBS) \
	  --out build/signoff_bench_top 2>&1 | tee build/signoff_bench_top.log
	@grep -qE '^SIGNOFF (PASS|PARTIAL|OPEN)' build/signoff_bench_top.log

# run the same bench against the channel partition where it stands
bench-channel:
	@mkdir -p build
	set -o pipefail; signoff run signoff/tru_channel.toml --only lock,design,bench -j $(BENCH_JOBS) \
	  --out build/signoff_bench_channel 2>&1 | tee build/signoff_bench_channel.log
	@grep -qE '^SIGNOFF (PASS|PARTIAL|OPEN)' build/signoff_bench_channel.log

# Measure the pop-to-trigger latency in core cycles on a bench built with the
# FIFO pop probe, which the sign-off bench may not hold, and see the planted
# fault of two extra stages fail it.
.PHONY: bench-latency
bench-latency:
	tb/run_pop_latency.sh build/bench_latency/clean
	tb/run_pop_latency.sh build/bench_latency/fault tests/cases/trigger_late_pulse.patch

# Split the register port's state at a core reset that falls during a read, on
# a bench built with the split module, which the sign-off bench may not hold,
# and see the planted fault of a state that never recovers fail it.
.PHONY: bench-port-split
bench-port-split:
	tb/run_port_split.sh build/bench_port_split/clean
	tb/run_port_split.sh build/bench_port_split/fault tests/cases/port_split_hang.patch
