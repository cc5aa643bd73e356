#!/usr/bin/env bash
# tests/cases/clock_stopped.sh, with the flat views in the environment
# Holds the clk port at 0, so that no sink sees a clock. The clock script
# must fail on the sinks without a clock instead of reporting no skew.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/targets/tests/clock_stopped
mkdir -p "$work"
echo 'set_case_analysis 0 [get_ports clk]' > "$work/stopped.sdc"

if EXTRA_SDC=$work/stopped.sdc SIGNOFF_MODE=func CORNER=slow \
    "$root/scripts/targets/run.sh" "$work/clock.log" \
    sta -no_init -no_splash -threads 1 -exit "$root/scripts/targets/clock_tree.tcl" > /dev/null; then
  echo "clock_stopped: the clock script passed a stopped clock"
  exit 1
fi
grep -q '^error: no sink of clk$' "$work/clock.log" || {
  echo "clock_stopped: failed for another reason ($work/clock.log)"
  exit 1
}
echo "clock_stopped: the clock script failed on a stopped clock, as it must"
