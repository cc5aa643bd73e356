#!/usr/bin/env bash
# tests/cases/placement_gate_fails.sh [DATABASE]
# Runs the placement gate on the placed partition with three faults planted:
# a floorplan log that warns of an unmatched port, constraints without the
# output delays, and a macro moved off the core. The gate must stop on each.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
results=$root/build/jmx_part/results/asap7/jmx_part/base
database=${1:-$results/3_3_place_gp.odb}
work=$root/build/tests/placement_gate
mkdir -p "$work/logs"
libs=$FLOW_HOME/platforms/asap7/lib/NLDM

echo "[WARNING STA-0366] port 'wr_valid_typo' not found." > "$work/logs/2_1_floorplan.log"
grep -v '^set_output_delay' "$results/2_floorplan.sdc" > "$work/no_outputs.sdc"

cat > "$work/gate.tcl" <<TCL
foreach lib [glob $libs/*_SS_*.lib*] {
  if {![string match *SRAM* \$lib]} {
    read_liberty \$lib
  }
}
read_liberty $libs/fakeram_256x128.lib
read_db $database
read_sdc $work/no_outputs.sdc
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  if {[[\$inst getMaster] isBlock]} {
    \$inst setPlacementStatus PLACED
    \$inst setLocation 0 0
    \$inst setPlacementStatus FIRM
    break
  }
}
source $root/flow/scripts/placement_gate.tcl
TCL

if LOG_DIR=$work/logs openroad -no_init -no_splash -exit "$work/gate.tcl" > "$work/gate.log" 2>&1; then
  echo "placement gate passed a database with planted faults"
  exit 1
fi
status=0
for fault in "constraint: .*wr_valid_typo" "timing: " "macro: .*outside the core"; do
  if grep -q "placement gate: $fault" "$work/gate.log"; then
    echo "placement gate caught: $fault"
  else
    echo "placement gate missed: $fault"
    status=1
  fi
done
exit $status
