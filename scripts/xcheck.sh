#!/usr/bin/env bash
# ============================================================================
# xcheck.sh
# Four-state reset check in Icarus Verilog
# ============================================================================
#
# Usage: scripts/xcheck.sh [plusargs for the bench, e.g. +bad_reset]
# Exit status 0 only when the last line of the run is XCHECK PASS.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=build/xcheck
mkdir -p "$build"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
read -r -a rtl < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Compile
# The kit cell models print a "sorry" line for each ifnone path, which only
# concerns timing, so those lines are dropped from the log.
rm -f "$build/xcheck.vvp"
status=0
iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o "$build/xcheck.vvp" \
  "${rtl[@]}" tb/xcheck_tb.sv \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$build/compile.log" 2>&1 || status=$?
grep -v "sorry: ifnone" "$build/compile.log" > "$build/compile.txt" || true
if [ "$status" -ne 0 ] || [ ! -s "$build/xcheck.vvp" ]; then
  cat "$build/compile.txt"
  echo "XCHECK FAIL: compile"
  exit 1
fi

# Run
rm -f "$build/run.log"
vvp -n "$build/xcheck.vvp" "$@" | tee "$build/run.log"
[ "$(grep -v '^\$finish\|finish called' "$build/run.log" | tail -n 1)" = "XCHECK PASS" ]
