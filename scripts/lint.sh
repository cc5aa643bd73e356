#!/usr/bin/env bash
# lint and elaborate both levels at every accepted bus count
# Package constants serve both levels, so one level leaves some unused.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/lint
top_rtl=$(ls rtl/*.sv | grep -v '/jmx_pkg.sv$' | tr '\n' ' ')
part_rtl="rtl/jmx_bank.sv rtl/jmx_check_arm.sv rtl/jmx_lane.sv rtl/jmx_part.sv"
models="model/fakeram_256x128.sv model/fakeregfile_32x46.sv model/ICGx4_ASAP7_75t_R.sv"
status=0

for nbus in 1 2 3; do
  dir=$out/nbus$nbus
  mkdir -p "$dir"
  sed -E "s/(localparam int NBUS = )[0-9]+;/\1$nbus;/" rtl/jmx_pkg.sv > "$dir/jmx_pkg.sv"
  grep -q "localparam int NBUS = $nbus;" "$dir/jmx_pkg.sv"

  for top in jmx_part jmx_top; do
    if [ $top = jmx_part ]; then rtl=$part_rtl; else rtl=$top_rtl; fi
    if verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $top "$dir/jmx_pkg.sv" $rtl $models > "$dir/$top.verilator.log" 2>&1; then
      echo "lint NBUS=$nbus $top: pass"
    else
      echo "lint NBUS=$nbus $top: FAIL"
      grep -E '%(Error|Warning)' "$dir/$top.verilator.log" | head -20
      status=1
    fi

    if yosys -q -l "$dir/$top.yosys.log" -p "read_slang $dir/jmx_pkg.sv $rtl $models --top $top; hierarchy -check -top $top" > /dev/null 2>&1; then
      echo "elaborate NBUS=$nbus $top: pass"
    else
      echo "elaborate NBUS=$nbus $top: FAIL"
      grep -iE 'error' "$dir/$top.yosys.log" | head -20
      status=1
    fi
  done
done

exit $status
