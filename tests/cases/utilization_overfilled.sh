#!/usr/bin/env bash
# tests/cases/utilization_overfilled.sh floorplan [DATABASE]
# tests/cases/utilization_overfilled.sh layout [TOP_ODB PART_ODB]
# Adds unconnected buffers worth ten points of the core to a copy of the
# partition, on the first tap of the copy so that they stay in its row. The
# floorplan check (by default on the globally placed partition) or the layout
# rules (by default on the final databases) must fail on the utilization.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
results=$root/build/jmx_part/results/asap7/jmx_part/base
check=${1:-}
case $check in
  floorplan)
    part=${2:-$results/3_3_place_gp.odb}
    ;;
  layout)
    top=${2:-$root/build/jmx_top/results/asap7/jmx_top/base/6_final.odb}
    part=${3:-$results/6_final.odb}
    ;;
  *)
    echo "utilization_overfilled: floorplan or layout expected, not '$check'"
    exit 1
    ;;
esac
work=$root/build/tests/utilization_overfilled/$check
mkdir -p "$work"
rm -f "$work/overfilled.odb"

cat > "$work/overfill.tcl" <<TCL
read_db $part
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
foreach inst [\$block getInsts] {
  if {[[\$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set tap \$inst
    break
  }
}
set core [\$block getCoreArea]
set count [expr {int(ceil(0.1 * [\$core dx] * [\$core dy] / ([\$master getWidth] * [\$master getHeight])))}]
for {set index 0} {\$index < \$count} {incr index} {
  set inst [odb::dbInst_create \$block \$master overfill_\$index]
  \$inst setLocation {*}[\$tap getLocation]
  \$inst setPlacementStatus PLACED
}
puts "added \$count [\$master getName] at [\$tap getName]"
write_db $work/overfilled.odb
TCL
openroad -no_init -no_splash -exit "$work/overfill.tcl" > "$work/overfill.log" 2>&1 || {
  echo "utilization_overfilled: the copy could not be made ($work/overfill.log)"
  exit 1
}

if [ "$check" = floorplan ]; then
  "$root/scripts/check_floorplan.sh" "$work/overfilled.odb" > "$work/check.log"
  status=$?
  fault=$(grep '^FAIL utilization' "$work/check.log")
else
  TOP_ODB=$top PART_ODB=$work/overfilled.odb PART_CONFIG=$root/flow/jmx_part/config.mk \
    "$root/scripts/targets/run.sh" "$work/check.log" \
    openroad -no_init -no_splash -threads 1 -exit "$root/scripts/targets/layout_rules.tcl" > /dev/null
  status=$?
  fault=$(grep '^utilization .* expected' "$work/check.log")
fi
if [ "$status" -eq 0 ]; then
  echo "utilization_overfilled: the $check check passed an overfilled partition"
  exit 1
elif [ -z "$fault" ]; then
  echo "utilization_overfilled: the $check check failed for another reason ($work/check.log)"
  exit 1
fi
echo "utilization_overfilled: $(grep '^added' "$work/overfill.log"), the $check check failed as it must: $fault"
