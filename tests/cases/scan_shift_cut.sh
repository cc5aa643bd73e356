#!/usr/bin/env bash
# tests/cases/scan_shift_cut.sh [NETLIST]
# Copies the partition's netlist with one scan flop's SI turned back onto its
# own QN, which cuts its chain in two, and expects the shift simulation to
# fail on that chain alone.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/build/jmx_part/results/asap7/jmx_part/base/3_place.odb}
work=$root/build/tests/scan_shift_cut
mkdir -p "$work"

case $netlist in
  *.odb)
    echo "read_db $netlist
write_verilog $work/jmx_part.v" > "$work/write.tcl"
    openroad -no_init -no_splash -threads 1 -exit "$work/write.tcl" > "$work/write.log" 2>&1
    ;;
  *) cp "$netlist" "$work/jmx_part.v" ;;
esac

python3 - "$work/jmx_part.v" <<'PYTHON'
import re
import sys

path = sys.argv[1]
text = open(path).read()
flops = list(re.finditer(r'\bSDFHx\d_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);', text, re.S))
flop = flops[100]
pins = flop.group(2)
qn = re.search(r'\.QN\(([^()]*)\)', pins).group(1)
cut = re.sub(r'\.SI\(([^()]*)\)', '.SI(%s)' % qn, pins)
text = text[:flop.start(2)] + cut + text[flop.end(2):]
open(path, 'w').write(text)
print('cut at', flop.group(1))
PYTHON

if SCAN_SHIFT_WORK=$work/shift "$root/scripts/scan_shift.sh" part "$work/jmx_part.v" | tee "$work/shift.log"; then
  echo "scan_shift_cut: the shift passed a netlist with a cut chain"
  exit 1
fi
grep -q '^3 passed, 1 failed$' "$work/shift.log"
echo "scan_shift_cut: the shift failed on the cut chain, as it must"
