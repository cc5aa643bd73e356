#!/usr/bin/env bash
# tests/cases/flat_case_on_port.sh, with the flat views in the environment
# Times shift with the case of 1 on the scan_en port as well, which stops
# the clock at every clock gate. The flat timing must fail on the registers
# left without a clock.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/targets/tests/case_on_port
mkdir -p "$work"
echo 'set_case_analysis 1 [get_ports scan_en]' > "$work/port_case.sdc"

if EXTRA_SDC=$work/port_case.sdc SIGNOFF_MODE=shift CORNER=slow \
    "$root/scripts/targets/run.sh" "$work/flat.log" \
    sta -no_init -no_splash -threads 1 -exit "$root/scripts/targets/flat_timing.tcl" > /dev/null; then
  echo "flat_case_on_port: the flat timing passed with the case on the port"
  exit 1
fi
count=$(sed -n 's/^FIGURE unclocked_registers_shift_slow //p' "$work/flat.log")
if [ -z "$count" ] || [ "$count" -eq 0 ]; then
  echo "flat_case_on_port: failed, but not on unclocked registers ($work/flat.log)"
  exit 1
fi
echo "flat_case_on_port: $count registers without a clock, the flat timing failed as it must"
