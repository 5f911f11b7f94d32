#!/usr/bin/env bash
# ============================================================================
# run.sh
# Memory BIST fault cases and their listed misses
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

# The kit's behavioural SRAM model is read where it lies
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
work=build/mbist
mkdir -p "$work"

# Controller source, from the project root, so that the fault cases can be
# run against another release of the controller
controller=${MBIST_CONTROLLER:-rtl/ceq_mbist.sv}
if [ ! -f "$controller" ]; then
  echo "MBIST FAULTS: controller $controller not found"
  exit 1
fi
echo "MBIST FAULTS: controller $controller"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module mbist_faults_tb \
  --Mdir "$work/obj" -o mbist_faults_tb -j 4 \
  rtl/ceq_sync.sv "$controller" rtl/ceq_sram_512x32.sv rtl/ceq_sram_512x64.sv rtl/ceq_bank_port.sv \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tests/mbist/mbist_faults_tb.sv > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "MBIST FAULTS: build failed"; exit 1; }

"$work/obj/mbist_faults_tb" > "$work/run.log" 2>&1 || true
grep "^MBIST FAULTS" "$work/run.log" || true

# A case that fails must be listed in known_misses, and a listed case must
# still fail, so that a fix or a new miss shows
if ! grep -q "^MBIST FAULTS \(PASS\|FAIL\): [0-9]* \(of [0-9]* \)\?marches" "$work/run.log"; then
  echo "MBIST FAULTS: no result line"
  exit 1
fi
# A grep that matches nothing is not an error here, since both lists may be empty
seen=$({ grep "^MBIST FAULTS FAIL: [a-z]" "$work/run.log" || true; } | sed 's/^MBIST FAULTS FAIL: \([^:]*\):.*/\1/' | sort)
listed=$({ grep -v '^#' tests/mbist/known_misses || true; } | sed '/^$/d' | sort)
if [ "$seen" != "$listed" ]; then
  echo "MBIST FAULTS: misses differ from tests/mbist/known_misses"
  diff <(echo "$listed") <(echo "$seen") || true
  exit 1
fi
if [ -n "$listed" ]; then
  echo "MBIST FAULTS: every miss is a listed known fault of the RTL:"
  echo "$listed" | sed 's/^/  /'
fi
