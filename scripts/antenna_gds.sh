#!/usr/bin/env bash
# ============================================================================
# antenna_gds.sh
# Antenna ratios of the streamed GDS, the SRAMs' own gates and wire included
# ============================================================================
#
# check_antennas sees a macro only as its LEF states it, and the kit's
# antenna deck counts a driver or diode on a net at every metal layer, even
# where only a higher metal joins it to the gate. This check runs the kit's
# deck with two changes, made at run time in a copy under the build folder
# (nothing of the kit is kept in the repository): the diode flag that
# switches a whole net to the rule with diode is cleared, and at each layer a
# gate's metal counts unless a driver or diode of more than 0.16 um2 is
# joined to it through that layer or a lower one. Every marker fails.
# FOLDER/markers.txt lists the markers, one "rule x y ratio" a line.
#
#   bash scripts/antenna_gds.sh [GDS] [FOLDER]
#
# ANTENNA_THREADS sets KLayout's threads (default 4).

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# KLayout takes a relative report path from the GDS's folder, so both
# paths are made absolute.
gds=$(realpath -m "${1:-build/final/bareilly_ceq.gds}")
out=$(realpath -m "${2:-build/antenna}")
threads=${ANTENNA_THREADS:-4}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

if [[ ! -f $gds ]]; then
  echo "ANTENNA GDS FAIL: no GDS at $gds"
  exit 1
fi
if [[ ! -f $decks/antenna.drc ]]; then
  echo "ANTENNA GDS FAIL: the kit's antenna deck is missing in $decks"
  exit 1
fi

rm -rf "$out"
mkdir -p "$out"

# The three edits must each apply, or the deck would run unchanged.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$out/strict.drc"
for pattern in "'has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  if ! grep -qF "$pattern" "$out/strict.drc"; then
    echo "ANTENNA GDS FAIL: the deck copy lacks the edit '$pattern'; the kit's deck has changed"
    exit 1
  fi
done

start=$(date +%s)
if ! klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell=bareilly_ceq \
     -rd report="$out/antenna.lyrdb" -rd threads="$threads" > "$out/antenna.log" 2>&1; then
  tail -20 "$out/antenna.log"
  echo "ANTENNA GDS FAIL: KLayout stopped"
  exit 1
fi
echo "KLayout ran the deck in $(( $(date +%s) - start )) s"

"$PYTHON_EXE" scripts/antenna_gds_report.py "$out/antenna.lyrdb" "$out/antenna.log" "$out/markers.txt"
