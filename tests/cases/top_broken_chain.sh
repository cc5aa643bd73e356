#!/usr/bin/env bash
# tests/cases/top_broken_chain.sh [DATABASE]
# Copies the placed top with one top scan flop's SI turned back onto its own
# QN, which cuts its chain in two, and expects the top's check to fail on the
# chains.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
database=${1:-$root/build/jmx_top/results/asap7/jmx_top/base/3_place.odb}
work=$root/build/tests/top_broken_chain
results=$work/results/asap7/jmx_top/base
mkdir -p "$results"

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
write_db $results/3_place.odb
TCL
openroad -no_init -no_splash -exit "$work/break.tcl" > "$work/break.log" 2>&1

if make --no-print-directory -C "$root" jmx_top-check TOP_WORK="$work" > "$work/check.log" 2>&1; then
  grep -E '^(PASS|FAIL)' "$work/check.log"
  echo "top_broken_chain: the check passed a database with a cut chain"
  exit 1
fi
grep -E '^(PASS|FAIL)' "$work/check.log"
grep -q '^FAIL scan_chains: .*successors' "$work/check.log"
echo "top_broken_chain: the check failed on the cut chain, as it must"
