#!/usr/bin/env bash
# tests/cases/half_written_line.sh
# Builds the testbench on copies of the RTL whose settled flag is held high or
# leaves out one of the beats in the write path, without the RTL's own checks as
# in the mutant check, and expects the limits run to fail: on a match that covers
# an unequal byte pair where a step reads the upper half of its head line before
# the write, and on a write conflict where the wheel still holds the step back.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=build/tests/half_written_line
rm -rf "$work"
status=0
flag='settled_q <= ~(beat_valid_q | (|beat_delay_q\[READ_LAG-2:0\]));'

# name, replacement of the flag's next value, failure that must be printed
faults=(
  "stuck_high@settled_q <= 1'b1;@differs from history byte"
  "without_newest_beat@settled_q <= ~(|beat_delay_q[READ_LAG-2:0]);@differs from history byte"
  "without_oldest_beat@settled_q <= ~(beat_valid_q | (|beat_delay_q[READ_LAG-3:0]));@WRITE_CONFLICTS [0-9]* with one extension on a half-written line"
)

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

for fault in "${faults[@]}"; do
  IFS='@' read -r name replacement expected <<< "$fault"
  copy=$work/$name
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"
  sed -i "s/$flag/$replacement/" "$copy/rtl/jmx_hub.sv"
  if cmp -s rtl/jmx_hub.sv "$copy/rtl/jmx_hub.sv"; then
    echo "half-written line case $name: the fault was not planted"
    status=1
    continue
  fi
  if ! verilator --binary --timing -j 2 --top-module jmx_tb -Wno-fatal -Wno-lint -Wno-style +define+SYNTHESIS \
      --Mdir "$copy/obj" -o jmx_tb ${rtl//rtl\//$copy/rtl/} model/fakeram_256x128.sv model/fakeregfile_32x46.sv model/ICGx4_ASAP7_75t_R.sv $bench \
      > "$copy/build.log" 2>&1; then
    echo "half-written line case $name: the testbench did not build"
    tail -5 "$copy/build.log"
    status=1
    continue
  fi
  timeout 120 "$copy/obj/jmx_tb" +test=limits +verilator+quiet +period_ns=0.853 > "$copy/limits.log" 2>&1 || true
  if [ "$(grep -v '^- ' "$copy/limits.log" | tail -1)" = "BENCH PASS" ]; then
    echo "half-written line case $name: the limits run passed"
    status=1
  elif grep -q "BENCH FAIL cycle .*$expected" "$copy/limits.log"; then
    echo "half-written line case $name: failed as it must on '$expected' (BENCH FAIL lines: $(grep -c "BENCH FAIL cycle .*$expected" "$copy/limits.log"))"
  else
    echo "half-written line case $name: failed, but not on '$expected'"
    grep -m3 'BENCH FAIL' "$copy/limits.log" || tail -3 "$copy/limits.log"
    status=1
  fi
done
exit $status
