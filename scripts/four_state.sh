#!/usr/bin/env bash
# scripts/four_state.sh [RTL_DIR] [OUT_DIR]
# four-state simulation of jmx_top in Icarus, with no control output unknown after reset
# RTL_DIR replaces rtl/ in the file list of design.json, for planted faults.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
rtl_dir=${1:-rtl}
out=${2:-build/four_state}
mkdir -p "$out"

fail() {
  echo "four-state: FAIL: $*"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
version=$(iverilog -V 2>&1 | sed -n 1p || true)
case "$version" in
  "Icarus Verilog version 13."*) ;;
  *) fail "Icarus 13 needed, found: $version" ;;
esac

files=$(python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in json.load(open("design.json"))["files"]))' "$rtl_dir")
for file in $files; do
  [ -f "$file" ] || fail "missing $file"
done

# the project's own SRAM and clock gate models
models="model/fakeram_256x128.sv model/fakeregfile_32x46.sv model/ICGx4_ASAP7_75t_R.sv"

if ! iverilog -g2012 -o "$out/four_state.vvp" -s jmx_four_state_tb $files $models tb/jmx_four_state_tb.sv > "$out/compile.log" 2>&1; then
  grep -iE 'error' "$out/compile.log" | head -20
  fail "compile error, see $out/compile.log"
fi

status=0
timeout 300 vvp -n "$out/four_state.vvp" > "$out/sim.log" 2>&1 || status=$?
grep '^four-state:' "$out/sim.log" || true
result=$(grep -E '^FOUR STATE (PASS|FAIL)' "$out/sim.log" | tail -1 || true)
[ -n "$result" ] || fail "no result line (vvp exit $status), see $out/sim.log"
[ $status -eq 0 ] || fail "vvp exit $status"
echo "$result"
case "$result" in
  "FOUR STATE PASS"*) exit 0 ;;
  *) exit 1 ;;
esac
