#!/usr/bin/env bash
# tests/cases/reset_timing_unread_port.sh
# Cuts axi_aresetn off from the divider and the slave, and expects the reset
# timing script to fail on the missing path group instead of printing a slack.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/tests/reset_timing_unread_port
mkdir -p "$work/rtl"
for unit in jmx_reset_pipe jmx_clock_gate jmx_clock_divider jmx_axi_slave; do
  cp "$root/rtl/$unit.sv" "$work/rtl/"
done
sed -i 's/axi_in_reset <= !axi_aresetn;/axi_in_reset <= 1'"'"'b0;/' "$work/rtl/jmx_clock_divider.sv"
sed -i 's/assign reset = !axi_aresetn || axi_hold;/assign reset = axi_hold;/' "$work/rtl/jmx_axi_slave.sv"
grep -q "axi_in_reset <= 1'b0;" "$work/rtl/jmx_clock_divider.sv"
grep -q "assign reset = axi_hold;" "$work/rtl/jmx_axi_slave.sv"

if RESET_TIMING_OUT=$work/out "$root/scripts/reset_timing.sh" "$work/rtl" | tee "$work/timing.log"; then
  echo "reset_timing_unread_port: the script passed with axi_aresetn unread"
  exit 1
fi
grep -q '^from axi_aresetn: no path' "$work/timing.log"
echo "reset_timing_unread_port: the script failed on the missing axi_aresetn paths, as it must"
