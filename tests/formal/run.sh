#!/usr/bin/env bash
# ============================================================================
# run.sh
# Formal proofs of the phase logic
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")"

# Paths in the sby file are relative to this folder
work=../../build/formal
mkdir -p "$work"
status=0
sby -f -d "$work/snapshot_phase" snapshot_phase.sby > "$work/snapshot_phase.log" 2>&1 || status=$?
grep -E "summary|DONE" "$work/snapshot_phase.log" || tail -20 "$work/snapshot_phase.log"
if [ "$status" -ne 0 ] || ! grep -q "DONE (PASS, rc=0)" "$work/snapshot_phase.log"; then
  echo "snapshot_phase: FAIL"
  exit 1
fi
echo "snapshot_phase: PASS"
