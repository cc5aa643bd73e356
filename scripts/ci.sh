#!/usr/bin/env bash
# every CI step runs, and the run fails if any step failed
# CI places the partition globally only, so the floorplan check reads that database.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mkdir -p build/ci
steps=(lint function-part function-top mutants early-part early-top placement-gate-fails jmx_part-check jmx_part-check-fails)
passed=0
failed=0

for step in "${steps[@]}"; do
  start=$(date +%s)
  if make --no-print-directory PART_PLACED=$root/build/jmx_part/results/asap7/jmx_part/base/3_3_place_gp.odb "$step" > "build/ci/$step.log" 2>&1; then
    result=pass
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  echo "ci: $step: $result ($(( $(date +%s) - start )) s)"
  if [ $result = FAIL ]; then
    tail -40 "build/ci/$step.log"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
