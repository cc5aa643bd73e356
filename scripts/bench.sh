#!/usr/bin/env bash
# build the testbench once and run every run of design.json and the extra bench runs of
# signoff/jmx_top.toml, for quick checks outside sign-off
# Lines from the simulator itself start with "- " and are skipped.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/bench
mkdir -p $out
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
verilator --binary --timing -j 2 --top-module jmx_tb -Wno-fatal -Wno-lint -Wno-style \
  --Mdir $out/obj -o jmx_tb $rtl model/fakeram_256x128.sv model/fakeregfile_32x46.sv model/ICGx4_ASAP7_75t_R.sv $bench > $out/build.log 2>&1 \
  || { tail -30 $out/build.log; exit 1; }

status=0
python3 - > $out/runs.txt <<'EOF'
import json, tomllib
bench = json.load(open("design.json"))["bench"]
runs = bench["plusargs"]
for extra in tomllib.load(open("signoff/jmx_top.toml", "rb")).get("extra_bench", []):
    if extra["top"] != bench["top"] or extra["files"] != bench["files"]:
        raise SystemExit("bench.sh: an extra bench that is not the design's bench")
    runs += extra["plusargs"]
print("\n".join(runs))
EOF
while read -r run; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  if timeout 60 $out/obj/jmx_tb $run +verilator+quiet +period_ns=0.853 > $out/$name.log 2>&1 && [ "$(grep -v "^- " $out/$name.log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $out/$name.log; then
    echo "bench $run: pass $(grep -h '^FIGURE' $out/$name.log | tr '\n' ' ')"
  else
    echo "bench $run: FAIL"
    grep -m5 -E 'BENCH FAIL|%Error|Assertion' $out/$name.log || tail -3 $out/$name.log
    status=1
  fi
done < $out/runs.txt
exit $status
