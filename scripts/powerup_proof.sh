#!/usr/bin/env bash
# scripts/powerup_proof.sh [RTL_DIR] [OUT_DIR]
# bounded proof in SymbiYosys that the divider, the reset copies and the AXI slave
# leave every power-up state through a reset of both domains, and a cover that the
# assumptions leave the whole run open
# RTL_DIR replaces rtl/, for planted faults.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
out=${2:-$root/build/powerup_proof}
mkdir -p "$out"
out=$(cd "$out" && pwd)

fail() {
  echo "powerup-proof: FAIL: $*"
  exit 1
}

for tool in sby yosys yosys-smtbmc yices-smt2; do
  command -v $tool > /dev/null || fail "$tool not found"
done
units="jmx_reset_pipe jmx_clock_gate jmx_clock_divider jmx_axi_slave"
for unit in $units; do
  [ -f "$rtl/$unit.sv" ] || fail "missing $rtl/$unit.sv"
done

# the clock gate cell by its latch-and-AND model
gate_model=$root/model/ICGx4_ASAP7_75t_R.sv

# 56 steps are 28 clk cycles, past the end of the checks
cat > "$out/powerup.sby" <<SBY
[tasks]
prove
cover

[options]
prove: mode bmc
cover: mode cover
depth 56
multiclock on

[engines]
smtbmc yices

[script]
read -formal -DSYNTHESIS $(basename "$gate_model") $(for unit in $units; do printf '%s.sv ' $unit; done)jmx_powerup_check.sv
prep -top jmx_powerup_check

[files]
$gate_model
$(for unit in $units; do echo "$rtl/$unit.sv"; done)
$root/tb/jmx_powerup_check.sv
SBY

status=0
(cd "$out" && timeout 600 sby -f powerup.sby) > "$out/sby.log" 2>&1 || status=$?
grep -E 'failed assertion|reached cover' "$out/sby.log" | sed -E 's/.*summary: +/powerup-proof: /' || true
grep -q 'powerup_prove.* DONE (PASS' "$out/sby.log" || fail "proof not passed (sby exit $status), see $out/sby.log"
grep -q 'powerup_cover.* DONE (PASS' "$out/sby.log" || fail "cover not reached (sby exit $status), see $out/sby.log"
grep -q 'reached cover statement jmx_powerup_check.run_end' "$out/sby.log" || fail "no cover line, see $out/sby.log"
[ $status -eq 0 ] || fail "sby exit $status"
echo "POWERUP PROOF PASS"
