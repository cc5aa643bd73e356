#!/usr/bin/env bash
# every CI step runs, and the run fails if any step failed
# The function steps and the flow steps run side by side, four threads each.
# CI places the partition globally only, so the floorplan check reads that
# database, and the top is synthesized against the placed partition's abstract.
# The scan shift reads the placed partition, since nothing is routed here.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mkdir -p build/ci
placed=$root/build/jmx_part/results/asap7/jmx_part/base/3_3_place_gp.odb

run_steps() {
  for step in "$@"; do
    start=$(date +%s)
    if make --no-print-directory PART_PLACED=$placed TOP_ABSTRACT_FROM=place SCAN_SHIFT_STAGE=3_place "$step" > "build/ci/$step.log" 2>&1; then
      echo "pass" > "build/ci/$step.result"
    else
      echo "FAIL" > "build/ci/$step.result"
    fi
    echo "$(( $(date +%s) - start ))" > "build/ci/$step.seconds"
  done
}

function_steps=(lint four-state four-state-fails powerup-proof powerup-proof-fails function-part function-top coverage mutants)
flow_steps=(bench-fails early-part placement-gate-fails jmx_part-check jmx_part-check-fails scan-shift-part scan-shift-fails early-top shift-clocks-early utilization-fails)
rm -f build/ci/*.result
run_steps "${function_steps[@]}" &
run_steps "${flow_steps[@]}" &
wait

# listed misses
# A step that fails only on checks whose miss stands in signoff/pending is
# open, not passed, as the sign-off command counts its own pending items.
# Each entry is step, check and pending key.
listed_misses=("jmx_part-check utilization partition_utilization")

listed_miss() {
  local step=$1 log=build/ci/$1.log entry check key failures
  failures=$(grep -E '^FAIL ' "$log" | awk '{print $2}' | tr -d ':' | sort -u)
  if [ -z "$failures" ] || grep -q -E '^\[ERROR|^error' "$log" || ! grep -q -E '^PASS ' "$log"; then
    return 1
  fi
  for check in $failures; do
    local listed=0
    for entry in "${listed_misses[@]}"; do
      read -r entry_step entry_check key <<< "$entry"
      if [ "$entry_step" = "$step" ] && [ "$entry_check" = "$check" ] && grep -q "^$key " signoff/pending; then
        listed=1
      fi
    done
    [ $listed = 1 ] || return 1
  done
}

passed=0
open=0
failed=0
for step in "${function_steps[@]}" "${flow_steps[@]}"; do
  result=$(cat "build/ci/$step.result" 2>/dev/null || echo FAIL)
  if [ "$result" = FAIL ] && listed_miss "$step"; then
    result="open, listed in signoff/pending"
  fi
  echo "ci: $step: $result ($(cat "build/ci/$step.seconds" 2>/dev/null || echo ?) s)"
  case $result in
    pass)
      passed=$((passed + 1))
      ;;
    open*)
      open=$((open + 1))
      grep -E '^FAIL ' "build/ci/$step.log"
      ;;
    *)
      failed=$((failed + 1))
      tail -40 "build/ci/$step.log"
      ;;
  esac
done

echo "$passed passed, $open open, $failed failed"
[ $failed -eq 0 ]
