# Named steps with a pass and fail count
# Sourced by the CI and sign-off step lists. STEP_LOGS names the folder that
# keeps each step's log.

passed=0
failed=0
failures=()

# run one named step, keep its log, count the outcome
step() {
  local name="$1"
  shift
  local log="$STEP_LOGS/$name.log"
  local start=$SECONDS
  echo "$STEP_PREFIX: $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "$STEP_PREFIX: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "$STEP_PREFIX: $name FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -n 30 "$log" | sed 's/^/    /'
  fi
  grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -n 1 | sed 's/^/    /' || true
}

# print the outcome and fail if any step failed
summary() {
  echo "$STEP_PREFIX: failed steps: ${failures[*]:-none}"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
