#!/bin/bash
# Rebuild and sign-off steps
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff_steps

STEP_LOGS=build/signoff_steps
STEP_PREFIX=signoff
source scripts/steps.sh
threads="${SIGNOFF_THREADS:-8}"

# partition to GDS, its ECO, its views one corner a session, and its sign-off
step channel-flow make channel-final CHANNEL_THREADS="$threads"
step channel-eco make channel-eco CHANNEL_THREADS="$threads"
step channel-views make channel-abstract CHANNEL_THREADS="$threads"
step channel-handoff make handoff-channel
step channel-signoff signoff run signoff/tru_channel.toml -j "$threads"

# top to GDS on the partition's views, its routed ECO rounds on sign-off's
# own extraction (both modes in each round, judged again on the extraction
# of the routed result), its hand-off views, which sign-off compares with
# the committed ones, and its sign-off
# The top runs on its pinned count of threads (mk/flow_top.mk) unless
# SIGNOFF_THREADS is set.
top_threads="${SIGNOFF_THREADS:-11}"
step top-flow make top-final TOP_THREADS="$top_threads"
step top-eco make top-eco-rc TOP_THREADS="$top_threads"
step top-handoff make handoff-top
step top-signoff signoff run signoff/tru_top.toml -j "$top_threads"

# the project's own checks on the final databases
for target in $SIGNOFF_OWN_CHECKS; do
  step "$target" make "$target"
done

# the whole hand-off with its manifest
step handoff make handoff

summary
