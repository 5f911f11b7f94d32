#!/usr/bin/env bash
# ============================================================================
# scan_sim.sh
# Verilator build of the gate-level scan testbench
# ============================================================================

set -euo pipefail

netlist=$1
include_dir=$2
obj=$3
trace=${4:-}

liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$obj"

# Cell models
# The cells are built from their Liberty functions, and the clock gate is in
# tb/scan_cells.sv. Icarus with the kit's own models did not finish this
# testbench within 15 minutes, where Verilator takes seconds. Tracing
# stops after each model's ports, which keeps the build small while every
# cell pin still appears in the activity file.
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $obj/cells_liberty.v"
awk '
  /^module/                             { ports = 1 }
  ports && /^ *(input|output|inout) /   { print; getline; print; next }
  ports && /^ *(wire|reg) /             { print "  /* verilator tracing_off */"; ports = 0 }
  /^endmodule/                          { print; print "/* verilator tracing_on */"; next }
                                        { print }
' "$obj/cells_liberty.v" > "$obj/cells.v"

# Build
options=()
if [ "$trace" = trace ]; then
  options+=(--trace --trace-underscore)
fi
verilator --binary --timing -j 4 --top-module scan_shift_tb -Mdir "$obj" \
  -DFUNCTIONAL -I"$include_dir" "${options[@]}" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --x-initial unique --x-assign unique \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$netlist" "$obj/cells.v" tb/scan_cells.sv \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  tb/scan_shift_tb.sv > "$obj/verilate.log" 2>&1 || { grep -m 20 '%Error' "$obj/verilate.log"; exit 1; }
grep Walltime "$obj/verilate.log"
