#!/usr/bin/env bash
# tests/cases/layout_clock_astray.sh [TOP_ODB PART_ODB], routed databases
# Moves the clk pin 50 um south, out of the channel between the west pairs 1
# and 2, in a copy of the routed top, so the layout rules must fail on it.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/targets/tests/layout_clock_astray
mkdir -p "$work"
top=${1:-$root/build/jmx_top/results/asap7/jmx_top/base/6_final.odb}
part=${2:-$root/build/jmx_part/results/asap7/jmx_part/base/6_final.odb}

cat > "$work/move_clk.tcl" <<TCL
read_db $top
set bterm [[ord::get_db_block] findBTerm clk]
foreach bpin [\$bterm getBPins] {
  foreach box [\$bpin getBoxes] {
    set layer [\$box getTechLayer]
    set corners [list [\$box xMin] [expr {[\$box yMin] - 50000}] [\$box xMax] [expr {[\$box yMax] - 50000}]]
    odb::dbBox_destroy \$box
    odb::dbBox_create \$bpin \$layer {*}\$corners
  }
}
write_db $work/top.odb
TCL
openroad -no_init -no_splash -exit "$work/move_clk.tcl" > "$work/move_clk.log" 2>&1 || {
  echo "layout_clock_astray: the pin could not be moved ($work/move_clk.log)"
  exit 1
}

if TOP_ODB=$work/top.odb PART_ODB=$part PART_CONFIG=$root/flow/jmx_part/config.mk \
    "$root/scripts/targets/run.sh" "$work/layout.log" \
    openroad -no_init -no_splash -threads 1 -exit "$root/scripts/targets/layout_rules.tcl" > /dev/null; then
  echo "layout_clock_astray: the layout rules passed a clock pin outside its channel"
  exit 1
fi
grep -q "clk (not west)" "$work/layout.log" || {
  echo "layout_clock_astray: failed for another reason ($work/layout.log)"
  exit 1
}
echo "layout_clock_astray: the layout rules failed on a clock pin outside its channel, as they must"
