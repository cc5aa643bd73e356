#!/usr/bin/env bash
# Plants the two forward-bit mutants of the ready table in a copy of the RTL, on
# one entry of one slot at a time, and expects the directed run of each to fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=build/tests/forward_bit
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"

# The copy takes the mutant, slot and entry from plusargs, so that one build
# serves all 128 copies.
python3 - rtl/jmx_issue_slot.sv "$work/rtl/jmx_issue_slot.sv" <<'EOF'
import sys
text = open(sys.argv[1]).read()

def swap(old, new):
    global text
    if text.count(old) != 1:
        raise SystemExit(f"forward-bit copies: the RTL no longer holds: {old.strip()}")
    text = text.replace(old, new)

swap("assign target = forward_q[i] ? {head_beat_q[i][8:6], 1'b1} : head_beat_q[i][8:5];",
     "assign target = (forward_q[i] ^ target_flip[i]) ? {head_beat_q[i][8:6], 1'b1} : head_beat_q[i][8:5];")
swap("        forward_q[i] <= entry_forward_q;\n", "")
swap("  // context state\n", """  logic [SLOT_CONTEXTS-1:0] target_flip = '0;
  logic [SLOT_CONTEXTS-1:0] load_flip = '0;

  initial begin
    string path;
    string kind;
    string own;
    int slot;
    int entry;
    path = $sformatf("%m");
    if ($value$plusargs("mutant=%s", kind) && $value$plusargs("mutant_slot=%d", slot)
        && $value$plusargs("mutant_entry=%d", entry)) begin
      own = $sformatf("g_slot[%0d]", slot);
      for (int k = 0; k + own.len() <= path.len(); k++) begin
        if (path.substr(k, k + own.len() - 1) == own) begin
          if (kind == "target") target_flip[entry] = 1'b1;
          if (kind == "load") load_flip[entry] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOT_CONTEXTS; i++) begin
      if ((entry_write_q && entry_select[i]) ^ load_flip[i]) begin
        forward_q[i] <= entry_forward_q;
      end
    end
  end

  // context state
""")
open(sys.argv[2], "w").write(text)
EOF

# built without the RTL's own checks, as in the mutant check
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
if ! verilator --binary --timing -j 2 --top-module jmx_tb -Wno-fatal -Wno-lint -Wno-style +define+SYNTHESIS \
    --Mdir "$work/obj" -o jmx_tb ${rtl//rtl\//$work/rtl/} model/fakeram_256x128.sv model/fakeregfile_32x46.sv $bench \
    > "$work/build.log" 2>&1; then
  echo "forward-bit copies: the testbench did not build"
  tail -5 "$work/build.log"
  exit 1
fi

status=0
for test in forward_entries half_line_beats; do
  timeout 120 "$work/obj/jmx_tb" +test=$test +verilator+quiet +period_ns=0.853 > "$work/$test.log" 2>&1 || true
  if [ "$(grep -v '^- ' "$work/$test.log" | tail -1)" != "BENCH PASS" ]; then
    echo "forward-bit copies: the copy without a mutant fails $test"
    status=1
  fi
done

# mutant, run that must fail, failure that must be printed
cases=(
  "load@forward_entries@the design did not drain"
  "target@half_line_beats@without beats after the line"
)

for case in "${cases[@]}"; do
  IFS='@' read -r kind test expected <<< "$case"
  for slot in 0 1; do
    for entry in $(seq 0 31); do
      echo "$slot $entry"
    done
  done | xargs -P 4 -n 2 sh -c 'timeout 120 "$0" +test="$1" +verilator+quiet +period_ns=0.853 +mutant="$2" \
      +mutant_slot="$4" +mutant_entry="$5" > "$3/$2_$4_$5.log" 2>&1 || true' "$work/obj/jmx_tb" "$test" "$kind" "$work"
  failed=0
  missed=""
  for slot in 0 1; do
    for entry in $(seq 0 31); do
      log="$work/${kind}_${slot}_${entry}.log"
      if grep -q "BENCH FAIL cycle .*$expected" "$log"; then
        failed=$((failed + 1))
      else
        missed="$missed $slot/$entry"
      fi
    done
  done
  echo "forward-bit copies $kind: $failed of 64 fail $test on '$expected'${missed:+, not$missed}"
  [ "$failed" -eq 64 ] || status=1
done
exit $status
