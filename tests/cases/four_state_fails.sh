#!/usr/bin/env bash
# tests/cases/four_state_fails.sh
# Runs the four-state script on copies of the RTL with one reset removed each,
# and expects it to fail and to name the output that the lost reset leaves unknown.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=build/tests/four_state
rm -rf "$work"
status=0

# name, file, sed expression, output that must be named
faults=(
  "slave_write_response|jmx_axi_slave.sv|/if (reset) begin/,/end else begin/{/write_response <= 1'b0;/d}|axi_bvalid"
  "candidate_credits|jmx_candidate_input.sv|/credits <= CREDIT_W'(CAND_FIFO_DEPTH);/d|cand_ready"
)

for fault in "${faults[@]}"; do
  IFS='|' read -r name file expression output <<< "$fault"
  mkdir -p "$work/$name"
  cp -r rtl "$work/$name/rtl"
  sed -i "$expression" "$work/$name/rtl/$file"
  if cmp -s "rtl/$file" "$work/$name/rtl/$file"; then
    echo "four-state case $name: the fault was not planted in $file"
    status=1
    continue
  fi
  if scripts/four_state.sh "$work/$name/rtl" "$work/$name/out" > "$work/$name/check.log" 2>&1; then
    echo "four-state case $name: the script passed a design with a reset removed"
    status=1
  elif grep -q "^four-state: $output unknown" "$work/$name/check.log"; then
    echo "four-state case $name: failed on $output, as it must"
  else
    echo "four-state case $name: failed without naming $output"
    tail -5 "$work/$name/check.log"
    status=1
  fi
done
exit $status
