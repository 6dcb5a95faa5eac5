#!/bin/bash
# Hand-off with a view removed or emptied

set -u -o pipefail
built=$1
level=$2
scratch=$3
check=$(cd "$(dirname "$0")/../.." && pwd)/scripts/handoff/check.sh

# The copies are hard links, so a view is replaced, never written, to keep
# the built hand-off intact.
copy_built() {
  rm -rf "$scratch"
  mkdir -p "$scratch"
  cp -l "$built"/* "$scratch"/ || exit 1
  rm -f "$scratch/manifest.tsv"
}

# expect the check to fail and to name the view
expect_fail() {
  local view=$1
  local word=$2
  if "$check" "$scratch" "$level" > "$scratch.log" 2>&1; then
    cat "$scratch.log"
    echo "handoff_missing_view: FAIL the check passed with $view $word"
    exit 1
  fi
  cat "$scratch.log"
  if ! grep -q "FAIL $level: $view is $word" "$scratch.log"; then
    echo "handoff_missing_view: FAIL the check failed without naming $view as $word"
    exit 1
  fi
  if [ -e "$scratch/manifest.tsv" ]; then
    echo "handoff_missing_view: FAIL a manifest was written beside the incomplete set"
    exit 1
  fi
  echo "handoff_missing_view: the check rejected $view $word"
}

# check the intact copy first
copy_built
if ! "$check" "$scratch" "$level"; then
  echo "handoff_missing_view: FAIL the check rejects the intact hand-off in $built"
  exit 1
fi

# remove the fast timing view
copy_built
rm "$scratch/${level}_fast.lib"
expect_fail "${level}_fast.lib" missing

# empty the scan constraints
copy_built
rm "$scratch/${level}_scan.sdc"
: > "$scratch/${level}_scan.sdc"
expect_fail "${level}_scan.sdc" empty

rm -rf "$scratch" "$scratch.log"
echo "handoff_missing_view: both planted faults were caught"
