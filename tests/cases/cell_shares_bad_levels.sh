#!/usr/bin/env bash
# tests/cases/cell_shares_bad_levels.sh, with TOP_ODB and PART_ODB in the
# environment
# Gives the hold-buffer and SLVT scripts the top in place of the partition,
# which both must refuse.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/targets/tests/cell_shares
mkdir -p "$work"
status=0
for script in hold_buffers slvt_share; do
  if PART_ODB=$TOP_ODB "$root/scripts/targets/run.sh" "$work/$script.log" \
      openroad -no_init -no_splash -threads 1 -exit "$root/scripts/targets/$script.tcl" > /dev/null; then
    echo "cell_shares_bad_levels: $script passed the top as the partition"
    status=1
  elif grep -q '^error: blocks jmx_top and jmx_top' "$work/$script.log"; then
    echo "cell_shares_bad_levels: $script refused the top as the partition, as it must"
  else
    echo "cell_shares_bad_levels: $script failed for another reason ($work/$script.log)"
    status=1
  fi
done
exit $status
