#!/usr/bin/env bash
# tests/cases/powerup_proof_fails.sh
# Lets the divider stop without waiting for an idle slave, as before the fix, and
# expects the power-up proof to fail on the AXI outputs in the reset.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/tests/powerup_proof
rm -rf "$work"
mkdir -p "$work/rtl"
cp "$root"/rtl/*.sv "$work/rtl/"
sed -i 's/assign stop = hold && axi_idle;/assign stop = hold;/' "$work/rtl/jmx_clock_divider.sv"
if cmp -s "$root/rtl/jmx_clock_divider.sv" "$work/rtl/jmx_clock_divider.sv"; then
  echo "powerup_proof_fails: the fault was not planted"
  exit 1
fi

if "$root/scripts/powerup_proof.sh" "$work/rtl" "$work/out" > "$work/proof.log" 2>&1; then
  echo "powerup_proof_fails: the proof passed a divider that stops on a busy slave"
  exit 1
fi
grep -q 'failed assertion jmx_powerup_check.idle_in_reset' "$work/proof.log" || {
  echo "powerup_proof_fails: failed without naming idle_in_reset ($work/proof.log)"
  tail -5 "$work/proof.log"
  exit 1
}
echo "powerup_proof_fails: the proof failed on idle_in_reset, as it must"
