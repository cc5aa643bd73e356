#!/usr/bin/env bash
# tests/cases/flat_without_spef.sh, with the flat views in the environment
# Runs the flat timing with the top's parasitics missing, which must fail.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/targets/tests/without_spef
mkdir -p "$work"

if TOP_SPEF=$work/absent.spef SIGNOFF_MODE=func CORNER=slow \
    "$root/scripts/targets/run.sh" "$work/flat.log" \
    sta -no_init -no_splash -threads 1 -exit "$root/scripts/targets/flat_timing.tcl" > /dev/null; then
  echo "flat_without_spef: the flat timing passed without parasitics"
  exit 1
fi
grep -q '^error: TOP_SPEF: .* not found' "$work/flat.log" || {
  echo "flat_without_spef: failed for another reason ($work/flat.log)"
  exit 1
}
echo "flat_without_spef: the flat timing failed without the top's SPEF, as it must"
