#!/usr/bin/env bash
# scripts/check_floorplan.sh [DATABASE], by default the placed partition
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:-$root/build/jmx_part/results/asap7/jmx_part/base/3_place.odb}

if [ ! -f "$database" ]; then
  echo "FAIL database: $database not found"
  exit 1
fi

CHECK_ODB=$database \
CHECK_CONFIG=$root/flow/jmx_part/config.mk \
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
  openroad -no_init -no_splash -threads 4 -exit "$root/scripts/check_floorplan.tcl" 2>&1 |
  grep -E '^(PASS|FAIL|floorplan:|\[ERROR)'
