#!/bin/bash
# Hand-off completeness and manifest

set -u -o pipefail
folder=$1
level=$2

views="$level.gds $level.lef ${level}_slow.lib ${level}_typical.lib ${level}_fast.lib $level.v $level.def
  ${level}_slow.spef ${level}_typical.spef ${level}_fast.spef ${level}_func.sdc ${level}_scan.sdc ${level}_scan_chains.txt"

# look for every view
count=0
faults=0
for view in $views; do
  count=$((count + 1))
  if [ ! -e "$folder/$view" ]; then
    echo "handoff: FAIL $level: $view is missing"
    faults=$((faults + 1))
  elif [ ! -s "$folder/$view" ]; then
    echo "handoff: FAIL $level: $view is empty"
    faults=$((faults + 1))
  fi
done

# A manifest is never left beside an incomplete set, so that nobody takes
# the set for a delivery.
if [ "$faults" -gt 0 ]; then
  rm -f "$folder/manifest.tsv"
  echo "handoff: FAIL $level: $faults of $count views missing or empty in $folder"
  exit 1
fi

# write the manifest
echo "handoff: $level has all $count views, hashing them"
{
  printf 'file\tbytes\tsha256\n'
  for view in $views; do
    printf '%s\t%s\t%s\n' "$view" "$(stat -c %s "$folder/$view")" "$(sha256sum "$folder/$view" | cut -d' ' -f1)"
  done
} > "$folder/manifest.tsv" || exit 1
echo "handoff: $level complete, manifest in $folder/manifest.tsv"
