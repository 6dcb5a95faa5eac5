#!/bin/bash
# Gate-level bench runs
set -uo pipefail

fail() {
  echo "gatesim: FAIL $*"
  exit 1
}

# Judge one finished run from its log and status files. A run passes only
# when its last line is BENCH PASS and no line reports a failure or an error.
# The report Verilator adds after $finish is not counted as a line of the run.
report='^- (.*: Verilog \$finish|S i m u l a t i o n   R e p o r t|Verilator: )'

verdict() {
  local log=$1 status=$2
  [ -f "$log" ] || { echo MISSING; return; }
  [ -f "$status" ] || { echo MISSING; return; }
  local code
  code=$(cut -d' ' -f1 "$status")
  if [ "$code" = 124 ]; then
    echo TIMEOUT
  elif grep -q -e 'BENCH FAIL' -e 'error:' "$log"; then
    echo FAIL
  elif [ "$code" = 0 ] && [ "$(grep -v -E "$report" "$log" | tail -n 1)" = "BENCH PASS" ]; then
    echo PASS
  else
    echo FAIL
  fi
}

# run one line of the list: name, simulator seed, plusargs
if [ "${1:-}" = one ]; then
  binary=$2
  folder=$3
  limit=$4
  name=$5
  seed=$6
  shift 6
  log=$folder/$name.seed$seed.log
  rm -f "$log" "$folder/$name.seed$seed.status"
  start=$SECONDS
  timeout "$limit" "$binary" +verilator+rand+reset+2 +verilator+seed+$seed "$@" > "$log" 2>&1
  code=$?
  echo "$code $((SECONDS - start))" > "$folder/$name.seed$seed.status"
  result=$(verdict "$log" "$folder/$name.seed$seed.status")
  echo "gatesim: $result $name seed $seed ($((SECONDS - start)) s)"
  exit 0
fi

[ $# -eq 5 ] || fail "usage: $0 BINARY FOLDER TIMEOUT JOBS RUN_LIST"
binary=$1
folder=$2
limit=$3
jobs=$4
list=$5
[ -x "$binary" ] || fail "no bench binary at $binary"
[ -s "$list" ] || fail "empty run list $list"
mkdir -p "$folder"

# run the list, a few at a time
echo "gatesim: $(wc -l < "$list") runs of $binary, $jobs at a time, limit $limit s each"
xargs -P "$jobs" -L 1 "$0" one "$binary" "$folder" "$limit" < "$list"

# sum up from the files left behind
passed=0
failed=0
while read -r name seed _; do
  result=$(verdict "$folder/$name.seed$seed.log" "$folder/$name.seed$seed.status")
  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "gatesim: $result $name seed $seed, see $folder/$name.seed$seed.log"
  fi
done < "$list"
echo "gatesim: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
