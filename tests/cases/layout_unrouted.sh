#!/usr/bin/env bash
# tests/cases/layout_unrouted.sh [TOP_ODB PART_ODB], placed databases
# Runs the layout rules on databases without routing, by default the placed
# ones. The M6 reservation can't be judged there, so the script must fail.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/targets/tests/layout_unrouted
mkdir -p "$work"
top=${1:-$root/build/jmx_top/results/asap7/jmx_top/base/3_place.odb}
part=${2:-$root/build/jmx_part/results/asap7/jmx_part/base/3_place.odb}

if TOP_ODB=$top PART_ODB=$part PART_CONFIG=$root/flow/jmx_part/config.mk \
    "$root/scripts/targets/run.sh" "$work/layout.log" \
    openroad -no_init -no_splash -threads 1 -exit "$root/scripts/targets/layout_rules.tcl" > /dev/null; then
  echo "layout_unrouted: the layout rules passed unrouted databases"
  exit 1
fi
grep -q "^error: the partition has no routed net" "$work/layout.log" || {
  echo "layout_unrouted: failed for another reason ($work/layout.log)"
  exit 1
}
echo "layout_unrouted: the layout rules failed on unrouted databases, as they must"
