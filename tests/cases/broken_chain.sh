#!/usr/bin/env bash
# tests/cases/broken_chain.sh [DATABASE]
# Copies the placed partition with one scan flop's SI turned back onto its
# own QN, which cuts its chain in two, and expects the floorplan check to fail
# on the chains.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
database=${1:-$root/build/jmx_part/results/asap7/jmx_part/base/3_place.odb}
work=$root/build/tests/broken_chain
mkdir -p "$work"

cat > "$work/break.tcl" <<TCL
read_db $database
set block [ord::get_db_block]
set count 0
foreach inst [\$block getInsts] {
  if {[string match SDFH* [[\$inst getMaster] getName]] && [incr count] == 100} {
    set scan_in [\$inst findITerm SI]
    \$scan_in disconnect
    \$scan_in connect [[\$inst findITerm QN] getNet]
    puts "cut at [\$inst getName]"
    break
  }
}
write_db $work/broken.odb
TCL
openroad -no_init -no_splash -exit "$work/break.tcl" > "$work/break.log" 2>&1

if "$root/scripts/check_floorplan.sh" "$work/broken.odb" | tee "$work/check.log"; then
  echo "broken_chain: the check passed a database with a cut chain"
  exit 1
fi
grep -q '^FAIL scan_chains: .*successors' "$work/check.log"
echo "broken_chain: the check failed on the cut chain, as it must"
