#!/bin/bash
# Scan shift compile and run
set -uo pipefail

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

if [ $# -lt 5 ]; then
  fail "usage: $0 compile FOLDER BENCH TIMEOUT SOURCE... | run FOLDER CHAIN_LIST PORTS TIMEOUT [COMPILED_BENCH]"
fi
step=$1
folder=$2
mkdir -p "$folder"

# compile the bench with its netlists
if [ "$step" = compile ]; then
  bench=$3
  limit=$4
  shift 4
  for file in "$@"; do
    [ -f "$file" ] || fail "missing $file"
  done
  echo "scan_shift: compiling $bench from $*"
  start=$SECONDS
  timeout "$limit" iverilog -g2012 -s "$bench" -o "$folder/shift.vvp" "$@" > "$folder/compile.log" 2>&1
  status=$?
  [ $status -eq 124 ] && fail "compilation passed the limit of $limit s"
  [ $status -eq 0 ] || { cat "$folder/compile.log"; fail "iverilog ended with status $status"; }

  # A port of another width than its connection means the netlists and the
  # bench do not belong together.
  if grep -E 'warning: Port .* expects [0-9]+ bit\(s\), given [0-9]+' "$folder/compile.log"; then
    fail "port widths differ between the netlists and the bench"
  fi
  echo "scan_shift: compiled in $((SECONDS - start)) s"
  exit 0
fi

[ "$step" = run ] || fail "unknown step $step"
chains=$3
ports=$4
limit=$5
compiled=${6:-$folder/shift.vvp}
[ -f "$compiled" ] || fail "no compiled bench at $compiled"
[ -f "$chains" ] || fail "missing chain list $chains"

# simulate with a time limit
echo "scan_shift: running $compiled on $chains, limit $limit s"
start=$SECONDS
timeout "$limit" vvp -n "$compiled" "+chains=$chains" 2>&1 | tee "$folder/run.log"
status=${PIPESTATUS[0]}
echo "scan_shift: simulated for $((SECONDS - start)) s"
[ $status -eq 124 ] && fail "the shift passed the limit of $limit s, so no chain is finished"
[ $status -eq 0 ] || fail "vvp ended with status $status"

# judge from the chain lines and the closing line
closing=$(grep -E '^scan_shift: [0-9]+ passed, [0-9]+ failed$' "$folder/run.log" | tail -n 1)
[ -n "$closing" ] || fail "the simulation printed no closing line"
reported=$(grep -cE '^scan_shift: chain +[0-9]+ .*(PASS|FAIL)$' "$folder/run.log")
[ "$reported" -eq "$ports" ] || fail "$reported chains reported of $ports"
[ "$closing" = "scan_shift: $ports passed, 0 failed" ] || fail "${closing#scan_shift: }"
echo "scan_shift: PASS, all $ports chains flushed"
