#!/bin/bash
# CI steps with a pass and fail count
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

STEP_LOGS=build/ci
STEP_PREFIX=ci
source scripts/steps.sh

# function checks of both levels
step function-channel signoff run signoff/tru_channel.toml --only "$CI_CHANNEL_CHECKS" -j 8 --out build/ci/signoff_channel
step function-top signoff run signoff/tru_top.toml --only "$CI_TOP_CHECKS" -j 8 --out build/ci/signoff_top

# pop-to-trigger latency in core cycles, and its planted fault
step bench-latency make bench-latency

# register port answer after a core reset that splits its state
step bench-port-split make bench-port-split

# partition through global placement, and the early checks
step flow-channel make ci-flow-channel
step early-channel make early-channel
step synth-top make top-synth
step early-top make early-top

# floorplan and scan targets
step floorplan make check-floorplan

# no unknown control output after reset, and its planted fault
step xcheck make xcheck
step xcheck-fault make xcheck-fault

# one plain sample of the core reset in the register port and the channel, and their planted faults
step reset-samples make reset-samples
step reset-samples-fault make reset-samples-fault

summary
