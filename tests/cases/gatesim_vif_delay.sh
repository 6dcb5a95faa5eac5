#!/usr/bin/env bash
# Verilator settle-only logic behind a virtual interface
set -euo pipefail

source_file=$(cd "$(dirname "$0")" && pwd)/gatesim_vif_delay.sv
out=${1:-build/gatesim_vif_delay}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# same options as the gate-level build of the sign-off command
verilate() {
  local name=$1
  shift
  rm -rf "$out/$name"
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique --cc --main --exe --top-module vif_delay_tb -o probe \
    --Mdir "$out/$name" "$@" "$source_file" > "$out/$name.log" 2>&1
  make -s -C "$out/$name" -f Vvif_delay_tb.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/$name.log" 2>&1
}

# report where the C++ assigns the NAND of the two interface pins
placed() {
  local name=$1 runtime
  runtime=$(grep -lE 'DOT__n_so1739( = |\s*$)' "$out/$name"/*root*.cpp | grep -vc '__Slow' || true)
  if [ "$runtime" -gt 0 ]; then echo "evaluated at run time"; else echo "settle function only"; fi
}

run() {
  local name=$1
  "$out/$name/probe" +verilator+rand+reset+2 +verilator+seed+1 | grep '^vif_delay:' | tee "$out/$name.run"
}

echo "vif_delay: Verilator $(verilator --version | cut -d' ' -f2)"
printf '`verilator_config\npublic_flat_rw -module "pins_if" -var "*"\n' > "$out/public.vlt"

echo "vif_delay: building the plain probe (channel half period read from the interface)"
verilate plain
echo "vif_delay: plain, NAND $(placed plain)"
run plain

echo "vif_delay: building with a constant half period"
verilate constant -DCONSTANT_HALF
echo "vif_delay: constant half period, NAND $(placed constant)"
run constant

echo "vif_delay: building with the interface public to writes"
verilate public "$out/public.vlt"
echo "vif_delay: public interface, NAND $(placed public)"
run public

# the fault shows when only the plain build holds the reset
if grep -q HELD "$out/plain.run" && grep -q RELEASED "$out/constant.run" && grep -q RELEASED "$out/public.run"; then
  echo "vif_delay: fault shown, the plain build keeps the reset bypass NAND at its start-up value"
  echo "vif_delay: 3 passed, 0 failed"
else
  echo "vif_delay: fault not shown"
  echo "vif_delay: 0 passed, 1 failed"
  exit 1
fi
