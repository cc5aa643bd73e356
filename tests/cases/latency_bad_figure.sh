#!/usr/bin/env bash
# tests/cases/latency_bad_figure.sh, with the flat views in the environment
# Gives the latency script a published figure with a unit in it, a line it
# must refuse.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/targets/tests/latency_bad_figure
mkdir -p "$work"
printf 'slow 600 ps\nfast 600\n' > "$work/published_latency.txt"

if PUBLISHED_LATENCY=$work/published_latency.txt SIGNOFF_MODE=func CORNER=slow \
    "$root/scripts/targets/run.sh" "$work/latency.log" \
    sta -no_init -no_splash -threads 1 -exit "$root/scripts/targets/published_latency.tcl" > /dev/null; then
  echo "latency_bad_figure: the latency script passed an unparsed line"
  exit 1
fi
grep -q '^error: unparsed line' "$work/latency.log" || {
  echo "latency_bad_figure: failed for another reason ($work/latency.log)"
  exit 1
}
echo "latency_bad_figure: the latency script refused the line, as it must"
