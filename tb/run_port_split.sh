#!/bin/bash
# Register port split run
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:?usage: tb/run_port_split.sh OUT_DIR [PATCH]}
fault=${2:-}
jobs=${PORT_SPLIT_JOBS:-2}
rtl=rtl

# patch a copy of the RTL
rm -rf "$out"
mkdir -p "$out"
if [ -n "$fault" ]; then
  echo "port_split: patching a copy of rtl/ with $fault"
  cp -r rtl "$out/rtl"
  patch -s -p1 -d "$out" < "$fault" || { echo "port_split: $fault does not apply"; exit 1; }
  rtl=$out/rtl
fi

# take the design and bench files from the design's own list
python3 - "$rtl" > "$out/files.f" <<'PY' || { echo "port_split: cannot read designs/tru_top.json"; exit 1; }
import json, sys
rtl = sys.argv[1]
design = json.load(open("designs/tru_top.json"))
for name in design["files"]:
    print(rtl + name[len("rtl"):] if name.startswith("rtl/") else name)
for name in design["bench"]["files"]:
    print(name)
PY
printf '%s\n' tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_L.v \
  tb/tru_port_split.sv >> "$out/files.f"

# Build the bench here with the split module. It forces the register port's
# state inside the design, which the sign-off bench must never do, so signoff
# cannot run this test.
echo "port_split: building the bench in $out"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -j "$jobs" --Mdir "$out/obj" --top-module tru_top_tb \
  -o tru_top_tb -Itb -I"$rtl" -f "$out/files.f" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "port_split: the build failed"; exit 1; }

# run
echo "port_split: running +test=port_core_reset"
timeout 120 "$out/obj/tru_top_tb" +test=port_core_reset +period_ns=1 > "$out/run.log" 2>&1
status=$?
grep -E 'port_core_reset|BENCH|error' "$out/run.log"
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/run.log" | tail -n 1)

# judge a clean run
if [ -z "$fault" ]; then
  if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$out/run.log"; then
    echo "port_split: FAIL (status $status)"
    exit 1
  fi
  echo "port_split: PASS"
  exit 0
fi

# judge a planted fault, which must fail with the text of its Expect line
expect=$(sed -n 's/^Expect: //p' "$fault")
echo "port_split: $(basename "$fault") must fail with: $expect"
if [ -z "$expect" ] || [ "$status" -eq 124 ] || ! grep -q '^BENCH FAIL' "$out/run.log" \
   || ! grep -qF "$expect" "$out/run.log"; then
  echo "port_split: $(basename "$fault") was not caught"
  exit 1
fi
echo "port_split: $(basename "$fault") caught"
