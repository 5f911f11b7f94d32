#!/usr/bin/env bash
# ============================================================================
# xcheck.sh
# Four-state reset check in Icarus Verilog
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=build/xcheck
mkdir -p "$build"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
read -r -a rtl < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Elaborate
# Icarus cannot parse parts of the RTL (packed-array parameters, a part-select
# of a function result), so the design is elaborated by the synthesis frontend
# and written as plain Verilog. Macros and kit cells stay instances and are
# simulated with the kit's own models.
rm -f "$build/bareilly_ceq_elab.v" "$build/xcheck.vvp"
yosys -q -l "$build/elaborate.log" -p "
  read_verilog -lib -DFUNCTIONAL $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  read_liberty -lib $cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_slang ${rtl[*]} --top bareilly_ceq
  hierarchy -top bareilly_ceq
  proc
  bwmuxmap
  demuxmap
  opt_clean
  write_verilog -noattr $build/bareilly_ceq_elab.v
" || { echo "XCHECK FAIL: elaboration"; exit 1; }

# Compile
# The kit cell models print a "sorry" line for each ifnone path, which only
# concerns timing, so those lines are dropped from the log.
status=0
iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o "$build/xcheck.vvp" \
  "$build/bareilly_ceq_elab.v" tb/xcheck_tb.sv \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$cells/verilog/sg13g2_stdcell.v" "$cells/verilog/sg13g2_udp.v" > "$build/compile.log" 2>&1 || status=$?
grep -v "sorry: ifnone" "$build/compile.log" > "$build/compile.txt" || true
if [ "$status" -ne 0 ] || [ ! -s "$build/xcheck.vvp" ]; then
  cat "$build/compile.txt"
  echo "XCHECK FAIL: compile"
  exit 1
fi

# Run
vvp -n "$build/xcheck.vvp" "$@" | tee "$build/run.log"
[ "$(grep -v 'finish called' "$build/run.log" | tail -n 1)" = "XCHECK PASS" ]
