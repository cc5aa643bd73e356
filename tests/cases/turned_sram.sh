#!/usr/bin/env bash
# tests/cases/turned_sram.sh [DATABASE]
# Copies the placed partition with one SRAM turned to MY and one pin moved to
# the north edge, and expects the floorplan check to fail on exactly those.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
database=${1:-$root/build/jmx_part/results/asap7/jmx_part/base/3_place.odb}
work=$root/build/tests/turned_sram
mkdir -p "$work"

cat > "$work/break.tcl" <<TCL
read_db $database
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  if {[[\$inst getMaster] isBlock]} {
    set turned \$inst
    break
  }
}
\$turned setPlacementStatus PLACED
\$turned setOrient MY
set die [\$block getDieArea]
set dbu [\$block getDbUnitsPerMicron]
place_pin -pin_name res_valid -layer M5 \
  -location [list [expr {[\$die xMax] / 2.0 / \$dbu}] [expr {[\$die yMax] / double(\$dbu) - 0.1}]] \
  -pin_size {0.024 0.2} -force_to_die_boundary
write_db $work/broken.odb
TCL
openroad -no_init -no_splash -exit "$work/break.tcl" > "$work/break.log" 2>&1

if "$root/scripts/check_floorplan.sh" "$work/broken.odb" | tee "$work/check.log"; then
  echo "turned_sram: the check passed a broken database"
  exit 1
fi
grep -q '^FAIL macros: .* is MY' "$work/check.log"
grep -q '^FAIL pins: .*res_valid' "$work/check.log"
echo "turned_sram: the check failed on the turned SRAM and the moved pin, as it must"
