# ============================================================================
# eco.tcl
# Repair on the routed database with extracted parasitics
# ============================================================================

source flow/common.tcl
source flow/settings_route.tcl
load_checkpoint detail_route
set_corner_rc
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_dont_use $place_dont_use
set_thread_count [expr {2 * $threads}]

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_mode func
set_max_transition $repair_max_transition [current_design]
extract_corners $build_dir/eco_before.spef
utl::report [format "ECO before repair: setup WNS %.3f ns, slow hold WNS %.3f ns, fast hold WNS %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]

# A full route of the repaired placement also moves the clock wires, and on
# run F2 it left setup at -0.703 ns and hold at -0.201 ns from -0.609 ns and
# +0.003 ns before. The routed database is therefore kept as it is when it
# already meets timing, and the ECO's result is kept only if its worst slack
# is better than the routed database's.
proc worst_slack {} {
  expr {min([sta::time_sta_ui [sta::worst_slack_cmd max]],
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]],
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]])}
}

proc keep_routed {reason} {
  global build_dir corners
  utl::report "ECO: $reason, so the routed database is kept."
  foreach corner $corners {
    file copy -force $build_dir/eco_before_$corner.spef $build_dir/eco_$corner.spef
  }
  file copy -force $build_dir/detail_route.odb $build_dir/eco.odb
  file mtime $build_dir/eco.odb [clock seconds]
  exit 0
}

set before [worst_slack]
if {$before >= 0} {
  keep_routed [format "worst slack %.3f ns" $before]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_setup $eco_setup_margin 75
repair_timing -hold -hold_margin $hold_margin -max_utilization 75

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# An incremental detailed route on this database ended on DRT-0206
# (unconnected pins) after reading over 600,000 violations, so every signal
# wire is removed and the block is routed again on the repaired placement.
set removed 0
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr removed
}
utl::report "Removed the wires of $removed nets."

dict for {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $report_dir/eco_congestion.rpt
repair_antennas $antenna_diode -iterations $antenna_rounds -ratio_margin $antenna_margin
check_placement -verbose

detailed_route \
  -droute_end_iter $route_end_iteration \
  -output_drc $report_dir/eco_drc.rpt \
  -or_seed 1 \
  -verbose 1
for {set round 1} {$round <= $antenna_route_rounds} {incr round} {
  if {![repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin]} break
  detailed_route \
    -droute_end_iter $route_end_iteration \
    -output_drc $report_dir/eco_drc_antenna_$round.rpt \
    -or_seed 1 \
    -verbose 1
}
check_antennas -report_file $report_dir/eco_antennas.rpt

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------

filler_placement $fill_cells
check_placement -verbose
connect_supplies
check_supplies
utl::report "Instances after the ECO: [llength [[block] getInsts]]"

# The routed result is extracted again, for the stage's timing reports.
extract_corners $build_dir/eco.spef
utl::report [format "ECO after routing: setup WNS %.3f ns, slow hold WNS %.3f ns, fast hold WNS %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]

set after [worst_slack]
if {$after <= $before} {
  keep_routed [format "worst slack %.3f ns after the ECO against %.3f ns before" $after $before]
}
save_checkpoint eco
