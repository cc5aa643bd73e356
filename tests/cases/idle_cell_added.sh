#!/usr/bin/env bash
# tests/cases/idle_cell_added.sh [TOP_ODB PART_ODB]
# Adds a buffer whose input is on a clock net and whose output drives nothing
# to a copy of the top. The idle cell check must fail on it.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
top=${1:-$root/build/jmx_top/results/asap7/jmx_top/base/6_final.odb}
part=${2:-$root/build/jmx_part/results/asap7/jmx_part/base/6_final.odb}
work=$root/build/tests/idle_cell_added
mkdir -p "$work"
rm -f "$work/idle.odb"

cat > "$work/add.tcl" <<TCL
read_db $top
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set net [[\$block findBTerm clk] getNet]
set inst [odb::dbInst_create \$block \$master idle_probe]
[\$inst findITerm A] connect \$net
puts "added [\$inst getName] on [\$net getName]"
write_db $work/idle.odb
TCL
openroad -no_init -no_splash -exit "$work/add.tcl" > "$work/add.log" 2>&1 || {
  echo "idle_cell_added: the copy could not be made ($work/add.log)"
  exit 1
}

TOP_ODB=$work/idle.odb PART_ODB=$part "$root/scripts/targets/run.sh" "$work/check.log" \
  openroad -no_init -no_splash -threads 1 -exit "$root/scripts/targets/idle_cells.tcl" > /dev/null
status=$?
fault=$(grep '^FIGURE idle_cells_top [1-9]' "$work/check.log")
if [ "$status" -eq 0 ]; then
  echo "idle_cell_added: the idle cell check passed a top with an idle buffer"
  exit 1
elif [ -z "$fault" ]; then
  echo "idle_cell_added: the idle cell check failed for another reason ($work/check.log)"
  exit 1
fi
echo "idle_cell_added: $(grep '^added' "$work/add.log"), the check failed as it must: $(grep '^FIGURE idle_cells_top' "$work/check.log")"
