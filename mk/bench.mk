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
