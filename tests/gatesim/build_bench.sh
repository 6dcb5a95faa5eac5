#!/bin/bash
# Gate-level bench build
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "gatesim: FAIL $*"
  exit 1
}

[ $# -ge 5 ] || fail "usage: $0 FOLDER NETLIST JOBS TIMEOUT MODEL... [-- VERILATOR_OPTION...]"
folder=$1
netlist=$2
jobs=$3
limit=$4
shift 4
models=()
while [ $# -gt 0 ] && [ "$1" != -- ]; do
  models+=("$1")
  shift
done
[ $# -gt 0 ] && shift
options=("$@")
mkdir -p "$folder"
command -v verilator >/dev/null || fail "verilator not found"
for file in "$netlist" "${models[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# list the sources
python3 tests/gatesim/sources.py --design designs/tru_top.json --netlist "$netlist" \
  $(printf -- '--model %s ' "${models[@]}") > "$folder/files.f" || fail "no source list"

# check that every master has a model
python3 tests/scan/check_netlist.py --netlist "$netlist" \
  $(grep -v -x -F "$netlist" "$folder/files.f" | sed 's/^/--model /') | tee "$folder/masters.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "a master of $netlist has no model"

# build
echo "gatesim: building the bench on $netlist in $folder ${options[*]}"
start=$SECONDS
rm -rf "$folder/obj"
timeout "$limit" verilator --binary --timing --timescale 1ns/1ps --top-module tru_top_tb -o tru_top_tb \
  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -Wno-ZERODLY -j "$jobs" --Mdir "$folder/obj" -Itb -Irtl "${options[@]}" -f "$folder/files.f" \
  > "$folder/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the build passed the limit of $limit s"
[ $status -eq 0 ] || { tail -20 "$folder/build.log"; fail "verilator ended with status $status"; }
[ -x "$folder/obj/tru_top_tb" ] || fail "no bench binary in $folder/obj"
echo "gatesim: built in $((SECONDS - start)) s"
