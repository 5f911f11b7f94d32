#!/usr/bin/env bash
# ============================================================================
# views.sh
# Hand-off views of the final database
# ============================================================================

set -euo pipefail

logs=$1
jobs=${VIEW_JOBS:-4}
final=build/final
export logs openroad="openroad -exit -no_init"

# Parasitics
VIEW_THREADS=$jobs $openroad flow/views_extract.tcl > "$logs/views_extract.log" 2>&1 \
  || { tail -20 "$logs/views_extract.log"; exit 1; }

# Models and constraints, one corner and mode a session, several at a time
run() {
  local mode=$1 corner=$2 script=flow/views.tcl
  if [ "$mode" = model ]; then
    script=flow/views_model.tcl
  fi
  MODE=$mode CORNER=$corner VIEW_THREADS=1 $openroad $script > "$logs/views_${mode}_$corner.log" 2>&1 \
    || { echo "views: $mode at $corner failed"; tail -20 "$logs/views_${mode}_$corner.log"; return 1; }
}
export -f run

for corner in slow typ fast; do
  for session in model func shift capture; do
    echo "$session $corner"
  done
done | xargs -P "$jobs" -L 1 bash -c 'run "$@"' run

# Pin tables of the datasheet
python3 scripts/pin_tables.py $final/bareilly_ceq.lef $final/integration_pins.rst

# List of views
views=(bareilly_ceq.gds bareilly_ceq.v bareilly_ceq_pg.v bareilly_ceq.lef integration_pins.rst)
for corner in slow typ fast; do
  views+=(bareilly_ceq_$corner.lib bareilly_ceq_${corner}_min.lib bareilly_ceq_$corner.spef)
  for mode in func shift capture; do
    views+=(bareilly_ceq_${mode}_$corner.sdc)
  done
  views+=(bareilly_ceq_tester_$corner.txt)
done
for view in "${views[@]}"; do
  if [ ! -s "$final/$view" ]; then
    echo "views: $final/$view is missing or empty"
    exit 1
  fi
done
(cd $final && sha256sum "${views[@]}") > $final/views.txt.tmp
mv $final/views.txt.tmp $final/views.txt
