#!/bin/bash
# TRU top: routed ECO rounds, each judged on sign-off's extraction of its
# routed result (make top-eco-rc)
#
# Top-eco-8 repaired hold on sign-off's extraction of top-route-19 and found
# no miss left at its margin, but its route moved a capturing clock 33.9 ps
# later, and sign-off then read -20.6 ps at FF; nothing had timed the routed
# result before sign-off. So each round here:
#   1. the functional ECO session repairs on sign-off's SS and FF extraction
#      of the final database (and balances the partitions' core_clk pins),
#   2. the scan-mode ECO session repairs hold in the scan mode on the same
#      extraction, on the database that the first placed,
#   3. one route takes both sessions' changes, and the final report and GDS
#      are written again,
#   4. sign-off extracts the new final database, and a check session of each
#      mode counts its misses on that extraction at zero margin.
# The rounds end when both modes have no miss, and the stage fails when
# misses are left after TOP_ECO_REPAIR_ROUNDS rounds or a round finds nothing
# to change.
set -uo pipefail

: "${TOP_RESULTS:?}" "${TOP_LOGS:?}" "${TOP_ECO_RC:?}" "${TOP_THREADS:?}" "${TOP_ECO_REPAIR_ROUNDS:?}"

extract() {
  echo "top-eco-rc: sign-off's extraction of $TOP_RESULTS/6_final.odb"
  signoff run signoff/tru_top.toml --only parasitics -j "$TOP_THREADS" --out "$TOP_ECO_RC" || {
    echo "top-eco-rc: FAIL sign-off's extraction did not run"; exit 1; }
  for name in SS FF; do
    test -s "$TOP_ECO_RC/parasitics/$name.spef" || {
      echo "top-eco-rc: FAIL no $TOP_ECO_RC/parasitics/$name.spef"; exit 1; }
  done
}

# check ROUND: 0 when neither mode has a miss, 1 otherwise
# The two check sessions only read, so they run side by side on half the
# threads each.
check() {
  local round=$1 misses=0 mode file setup hold word1 word2 failed=0
  local -A pids
  for mode in func scan; do
    file=$TOP_RESULTS/6_0_eco_check_$mode.txt
    rm -f "$file"
    make --no-print-directory top-eco-session ECO_MODE=$mode ECO_CHECK="$file" TOP_THREADS=$(( (TOP_THREADS + 1) / 2 )) \
      ECO_SPEF_DIR="$TOP_ECO_RC/parasitics" ECO_SESSION_STEM=6_0_eco_check_${round}_$mode > /dev/null 2>&1 &
    pids[$mode]=$!
  done
  for mode in func scan; do
    wait "${pids[$mode]}" || { echo "top-eco-rc: FAIL the $mode check session of round $round did not run (log 6_0_eco_check_${round}_$mode.log)"; failed=1; }
  done
  [ "$failed" -eq 0 ] || exit 1
  for mode in func scan; do
    file=$TOP_RESULTS/6_0_eco_check_$mode.txt
    read -r word1 setup word2 hold < "$file" || { echo "top-eco-rc: FAIL cannot read $file"; exit 1; }
    if [ "$word1" != setup ] || [ "$word2" != hold ] || ! [[ $setup =~ ^[0-9]+$ && $hold =~ ^[0-9]+$ ]]; then
      echo "top-eco-rc: FAIL unparsed check $file: $word1 $setup $word2 $hold"; exit 1
    fi
    echo "top-eco-rc: after round $round, $mode mode: $setup setup and $hold hold misses on sign-off's extraction"
    misses=$((misses + setup + hold))
  done
  [ "$misses" -eq 0 ]
}

extract
round=1
while :; do
  if [ "$round" -gt "$TOP_ECO_REPAIR_ROUNDS" ]; then
    echo "top-eco-rc: FAIL misses left after $TOP_ECO_REPAIR_ROUNDS rounds"
    exit 1
  fi
  stem=6_0_eco_r$round
  make --no-print-directory top-eco-session ECO_MODE=func ECO_SPEF_DIR="$TOP_ECO_RC/parasitics" \
    ECO_SESSION_STEM=${stem}_func_timing || exit 1
  make --no-print-directory top-eco-session ECO_MODE=scan ECO_SPEF_DIR="$TOP_ECO_RC/parasitics" \
    ECO_INPUT_ODB="$TOP_RESULTS/6_0_eco_placed.odb" ECO_SESSION_STEM=${stem}_scan_timing || exit 1
  changes=0
  for mode in func scan; do
    line=$(grep -h '^eco: [0-9]* new or resized cells' "$TOP_LOGS/${stem}_${mode}_timing.log" | tail -1)
    [ -n "$line" ] || { echo "top-eco-rc: FAIL no count of changed cells in ${stem}_${mode}_timing.log"; exit 1; }
    changes=$((changes + $(echo "$line" | awk '{print $2}')))
  done
  if [ "$changes" -eq 0 ]; then
    if [ "$round" -gt 1 ]; then
      echo "top-eco-rc: FAIL round $round found nothing to change, and misses are left"
      exit 1
    fi
    echo "top-eco-rc: round $round found nothing to change"
  else
    make --no-print-directory top-eco-route TOP_ECO_STEM=$stem || exit 1
    make --no-print-directory top-eco-final || exit 1
  fi
  extract
  if check "$round"; then
    echo "top-eco-rc: no misses in either mode after round $round"
    exit 0
  fi
  round=$((round + 1))
done
