#!/usr/bin/env bash
# tests/cases/scan_input_load.sh [DATABASE]
# Copies the placed partition with scan_in[0] also on one flop's D pin and
# expects the floorplan check to fail on the scan inputs.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
database=${1:-$root/build/jmx_part/results/asap7/jmx_part/base/3_place.odb}
work=$root/build/tests/scan_input_load
mkdir -p "$work"

cat > "$work/load.tcl" <<TCL
read_db $database
set block [ord::get_db_block]
set scan_net [[\$block findBTerm "scan_in\[0\]"] getNet]
set count 0
foreach inst [\$block getInsts] {
  if {[string match SDFH* [[\$inst getMaster] getName]] && [incr count] == 100} {
    set data [\$inst findITerm D]
    \$data disconnect
    \$data connect \$scan_net
    puts "scan_in\\[0\\] on [\$inst getName]/D"
    break
  }
}
write_db $work/loaded.odb
TCL
openroad -no_init -no_splash -exit "$work/load.tcl" > "$work/load.log" 2>&1

if "$root/scripts/check_floorplan.sh" "$work/loaded.odb" | tee "$work/check.log"; then
  echo "scan_input_load: the check passed a database with a scan input on a D pin"
  exit 1
fi
grep -q '^FAIL scan_inputs: .*reaches' "$work/check.log"
echo "scan_input_load: the check failed on the scan input's data load, as it must"
