#!/bin/bash
# CI steps with a pass and fail count
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

# run one named step, keep its log, count the outcome
step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  echo "ci: $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -n 30 "$log" | sed 's/^/    /'
  fi
  grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -n 1 | sed 's/^/    /' || true
}

# function checks of both levels
step function-channel signoff run signoff/tru_channel.toml --only "$CI_CHANNEL_CHECKS" -j 8 --out build/ci/signoff_channel
step function-top signoff run signoff/tru_top.toml --only "$CI_TOP_CHECKS" -j 8 --out build/ci/signoff_top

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

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
