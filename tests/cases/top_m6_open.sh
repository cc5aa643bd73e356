#!/usr/bin/env bash
# tests/cases/top_m6_open.sh [DATABASE]
# Copies the placed top with the M6 band in the channel above pair 1 removed,
# where the clock trunk runs, and expects the top's check to fail on the M6
# reservation.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
database=${1:-$root/build/jmx_top/results/asap7/jmx_top/base/3_place.odb}
work=$root/build/tests/top_m6_open
results=$work/results/asap7/jmx_top/base
mkdir -p "$results"

cat > "$work/open.tcl" <<TCL
read_db $database
set block [ord::get_db_block]
set pair [\$block findInst u_part_r1]
set channel_ly [[\$pair getBBox] yMax]
set channel_uy [[[\$block findInst u_part_r2] getBBox] yMin]
set removed 0
foreach obstruction [\$block getObstructions] {
  set shape [\$obstruction getBBox]
  if {[[\$shape getTechLayer] getName] eq "M6" && [\$shape yMin] >= \$channel_ly && [\$shape yMax] <= \$channel_uy} {
    odb::dbObstruction_destroy \$obstruction
    incr removed
  }
}
puts "removed \$removed M6 bands in the channel"
if {!\$removed} {
  exit 1
}
write_db $results/3_place.odb
TCL
openroad -no_init -no_splash -exit "$work/open.tcl" > "$work/open.log" 2>&1

if make --no-print-directory -C "$root" jmx_top-check TOP_WORK="$work" > "$work/check.log" 2>&1; then
  grep -E '^(PASS|FAIL)' "$work/check.log"
  echo "top_m6_open: the check passed a database with an open M6 band"
  exit 1
fi
grep -E '^(PASS|FAIL)' "$work/check.log"
grep -q '^FAIL m6_reservation: .*reserved tracks open' "$work/check.log"
echo "top_m6_open: the check failed on the open band, as it must"
