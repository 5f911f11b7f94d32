#!/usr/bin/env bash
# ============================================================================
# check_views_faults.sh
# Planted faults that the view checks must catch
# ============================================================================

set -uo pipefail

final=build/final
faults=build/views/faults
simulation=build/scan/sim/Vscan_shift_tb
map=build/scan/shift_group_map.csv
mkdir -p $faults
caught=0
missed=0

# A fault is caught when the check fails and says why.
expect() {
  local name=$1 says=$2
  shift 2
  local log=$faults/$name.log
  if "$@" > "$log" 2>&1; then
    missed=$((missed + 1))
    echo "MISSED $name: the check passed"
  elif grep -q -- "$says" "$log"; then
    caught=$((caught + 1))
    echo "caught $name: $(grep -m 1 -- "$says" "$log" | cut -c 1-110)"
  else
    missed=$((missed + 1))
    echo "MISSED $name: the check failed without '$says'"
    tail -5 "$log"
  fi
}

for file in $final/bareilly_ceq.lef $final/bareilly_ceq_fast.lib $final/bareilly_ceq_fast_min.lib \
            $final/bareilly_ceq_slow.lib $final/bareilly_ceq_slow_min.lib build/views/model_block_slow.txt \
            $simulation $map; do
  if [ ! -s "$file" ]; then
    echo "MISSED all: $file is missing, so no fault can be planted"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

abstract() {
  ABSTRACT=$1 ABSTRACT_REPORT=${1%.lef}.rpt openroad -exit -no_init -threads 1 scripts/check_abstract.tcl
}

# scan_out[0] moved 4 um along its edge
awk '/^  PIN scan_out\[0\]$/ { inside = 1 } /^  END scan_out\[0\]$/ { inside = 0 }
     inside && $1 == "RECT" { $2 += 4; $4 += 4; print "        " $0; next } { print }' \
  $final/bareilly_ceq.lef > $faults/moved_pin.lef
expect moved_pin "pin scan_out\[0\] has shapes" abstract $faults/moved_pin.lef

# TopMetal1 left open
awk '/^  OBS$/ { obstruction = 1 } obstruction && /LAYER/ { skip = ($2 == "TopMetal1") }
     obstruction && /^  END$/ { skip = 0 } obstruction && skip { next } { print }' \
  $final/bareilly_ceq.lef > $faults/open_topmetal1.lef
expect open_topmetal1 "obstructions on" abstract $faults/open_topmetal1.lef

# Every used layer covered whole, pins included, as write_abstract_lef gives it
awk '/^  SIZE / { width = $2; height = $4 } /^  OBS$/ { obstruction = 1 }
     obstruction && /LAYER/ { print; print "     RECT  0 0 " width " " height " ;"; next }
     obstruction && /RECT/ { next } { print }' \
  $final/bareilly_ceq.lef > $faults/covered_pins.lef
expect covered_pins "overlaps among obstructions and pins" abstract $faults/covered_pins.lef

# Block 10 um wider
awk '/^  SIZE / { $2 += 10; print "  " $0; next } { print }' $final/bareilly_ceq.lef > $faults/wide.lef
expect wide "size " abstract $faults/wide.lef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

model() {
  CORNER=slow SIDE=model MODEL_LIB=$1 MIN_LIB=$2 MODEL_REPORT=$faults/$3.rpt sta -no_init -exit scripts/check_model.tcl
}

# The fast corner's models timed against the slow block
expect fast_as_slow "FAIL model at slow" model $final/bareilly_ceq_fast.lib $final/bareilly_ceq_fast_min.lib fast_as_slow

# One LLR bit's clock-to-output arc 0.3 ns early in both libraries
for library in slow slow_min; do
  awk '/pin\("m_llr_tdata\[3\]"\)/ { inside = 1 } inside && /cell_rise|cell_fall/ { table = 1 }
       inside && table && /values\(/ {
         match($0, /"[^"]*"/); split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
         line = ""; for (i = 1; i <= length(values); i++) line = line (i > 1 ? "," : "") sprintf("%.5f", values[i] - 0.3)
         sub(/"[^"]*"/, "\"" line "\""); table = 0 }
       inside && /^    }$/ { inside = 0 } { print }' \
    $final/bareilly_ceq_$library.lib > $faults/early_llr_$library.lib
done
expect early_llr "m_llr_tdata\[3\] hold" model $faults/early_llr_slow.lib $faults/early_llr_slow_min.lib early_llr

# ----------------------------------------------------------------------------
# Shift-group map
# ----------------------------------------------------------------------------

shift_map() {
  $simulation +verilator+rand+reset+2 +map=$1 > $faults/$2.sim
  cat $faults/$2.sim
  grep -q '^SCAN PASS' $faults/$2.sim
}

# Positions 10 and 11 of chain 2 swapped
awk -F, 'BEGIN { OFS = "," } $3 == 2 && $4 == 10 { $4 = 11; print; next } $3 == 2 && $4 == 11 { $4 = 10 } { print }' \
  $map > $faults/swapped.csv
expect swapped "chain 2 position 1[01] would hold" shift_map $faults/swapped.csv swapped

# A flop left out
awk -F, '$3 == 5 && $4 == 300 { next } { print }' $map > $faults/dropped.csv
expect dropped "map leaves out" shift_map $faults/dropped.csv dropped

# Groups 1 and 2 in the wrong order
sed 's/^# pulse order: 0 1 2 3$/# pulse order: 0 2 1 3/' $map > $faults/order.csv
expect order "map gives pulse order 0 2 1 3" shift_map $faults/order.csv order

echo "$caught faults caught, $missed missed"
[ "$missed" -eq 0 ]
