#!/usr/bin/env bash
# scripts/targets/run.sh LOG COMMAND...
# Runs one target script, keeps its output in LOG and passes only when the
# tool exits with 0 and its last line is PASS, so that a crash or an error
# that the tool swallows is a failure.
set -uo pipefail

log=$1
shift
mkdir -p "$(dirname "$log")"
"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
last=$(grep -E '^(PASS|FAIL)$' "$log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$last" != PASS ] || [ "$(tail -n 1 "$log")" != PASS ]; then
  echo "target failed: exit status $status, last verdict '${last:-none}' ($log)"
  exit 1
fi
