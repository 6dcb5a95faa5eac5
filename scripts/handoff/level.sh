#!/bin/bash
# Hand-off views of one level

set -eu -o pipefail
level=$1
source_folder=$2
reports_folder=$3
out=$4
work=$5
threads=${HANDOFF_THREADS:-4}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

export HANDOFF_LEVEL=$level HANDOFF_OUT=$out HANDOFF_WORK=$work HANDOFF_ODB=$source_folder/6_final.odb
export HANDOFF_SDC=$root/constraints/${level}_func.sdc

# run one openroad session with its own log
session() {
  local name=$1
  local script=$2
  local start=$SECONDS
  echo "handoff: $level $name session, log in $work/$name.log"
  if ! openroad -no_splash -exit -threads "$threads" "$script" > "$work/$name.log" 2>&1; then
    tail -n 20 "$work/$name.log"
    echo "handoff: FAIL $level $name session"
    exit 1
  fi
  echo "handoff: $level $name session took $((SECONDS - start)) s"
}

rm -rf "$out" "$work"
mkdir -p "$out" "$work"

# copy the routed layout, netlist and constraints
echo "handoff: $level layout, netlist and constraints from $source_folder"
cp "$source_folder/6_final.gds" "$out/$level.gds"
cp "$source_folder/6_final.def" "$out/$level.def"
cp "$source_folder/6_final.v" "$out/$level.v"
cp "$root/constraints/${level}_func.sdc" "$root/constraints/${level}_scan.sdc" "$out/"

# copy the flow's list of the stitched chains, flop by flop
cp "$reports_folder/scan_chains.txt" "$out/${level}_scan_chains.txt"

# take the flow's own extraction for the slow corner
cp "$source_folder/6_final.spef" "$out/${level}_slow.spef"

# extract the typical and fast corners
for corner in typical fast; do
  libraries=HANDOFF_LIBS_$corner
  HANDOFF_LIBS=${!libraries} HANDOFF_SPEF=$out/${level}_$corner.spef session extract_$corner "$here/extract.tcl"
done

# write a timing view per corner, and the abstract with the slow one
for corner in slow typical fast; do
  libraries=HANDOFF_LIBS_$corner
  HANDOFF_CORNER=$corner HANDOFF_LIBS=${!libraries} HANDOFF_SPEF=$out/${level}_$corner.spef \
    session views_$corner "$here/views.tcl"
done

"$here/check.sh" "$out" "$level"
