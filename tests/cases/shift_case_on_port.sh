#!/usr/bin/env bash
# tests/cases/shift_case_on_port.sh [DATABASE], a partition database, by
# default the final one
# Adds the case of 1 on the scan_en port to the partition's shift
# constraints, where it reaches the test enable of every clock gate. The
# shift clock check must fail on the gated registers, which lose their clock.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
database=${1:-$root/build/jmx_part/results/asap7/jmx_part/base/6_final.odb}
work=$root/build/targets/tests/shift_case_on_port
mkdir -p "$work"
echo 'set_case_analysis 1 [get_ports scan_en]' > "$work/port_case.sdc"

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} EXTRA_SDC=$work/port_case.sdc SHIFT_LEVEL=part SHIFT_DESIGN=$database \
  "$root/scripts/targets/run.sh" "$work/shift_clocks.log" \
  openroad -no_init -no_splash -threads 1 -exit "$root/scripts/targets/shift_clocks.tcl" > /dev/null
status=$?
unclocked=$(sed -n 's/^FIGURE unclocked_registers_part //p' "$work/shift_clocks.log")
registers=$(sed -n 's/^FIGURE registers_part //p' "$work/shift_clocks.log")
if [ "$status" -eq 0 ]; then
  echo "shift_case_on_port: the check passed with the case on the port"
  exit 1
elif [ -z "$unclocked" ] || [ "$unclocked" -eq 0 ]; then
  echo "shift_case_on_port: the check failed, but not on unclocked registers ($work/shift_clocks.log)"
  exit 1
fi
echo "shift_case_on_port: $unclocked of $registers registers without a clock, the check failed as it must"
