#!/bin/bash
# Gate-level cell models
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "gatesim: FAIL $*"
  exit 1
}

library=${1:?usage: tests/gatesim/make_cells.sh LIBRARY_FOLDER OUTPUT}
output=${2:?usage: tests/gatesim/make_cells.sh LIBRARY_FOLDER OUTPUT}
folder=$(dirname "$output")
mkdir -p "$folder/lib"
command -v yosys >/dev/null || fail "yosys not found"
[ -d "$library" ] || fail "no Liberty folder $library"

# unpack the typical corner of each group and flavour
libraries=()
for flavour in LVT SLVT RVT; do
  for group in SIMPLE INVBUF AO OA SEQ; do
    source=$(ls "$library"/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib* 2>/dev/null | head -n 1)
    [ -n "$source" ] || fail "no TT Liberty file for $group $flavour in $library"
    target=$folder/lib/$(basename "${source%.gz}")
    if [[ $source == *.gz ]]; then
      gzip -dc "$source" > "$target" || fail "cannot unpack $source"
    else
      cp "$source" "$target"
    fi
    libraries+=("$target")
  done
done

# translate the cell functions
echo "gatesim: writing cell models from ${#libraries[@]} Liberty files"
yosys -q -l "$folder/cells.log" -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $output.tmp" \
  || fail "yosys could not translate the Liberty files"

# Liberty gives the clock gates no function, so the project's ICGx1 model is
# copied under each flavour's name.
for suffix in L SL R; do
  sed "s/ICGx1_ASAP7_75t_L\b/ICGx1_ASAP7_75t_$suffix/g" tb/models/ICGx1_ASAP7_75t_L.v >> "$output.tmp"
done

# check the cells the top uses
for cell in DFFHQNx1 DFFASRHQNx1 ICGx1 NOR2x1 OR5x1 TIEHIx1 TIELOx1; do
  for suffix in L SL R; do
    grep -q "^module ${cell}_ASAP7_75t_$suffix(" "$output.tmp" || grep -q "^module ${cell}_ASAP7_75t_$suffix " "$output.tmp" \
      || fail "no model of ${cell}_ASAP7_75t_$suffix"
  done
done
mv "$output.tmp" "$output"
echo "gatesim: $(grep -c '^module ' "$output") cell models in $output"
