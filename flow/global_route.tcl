# ============================================================================
# global_route.tcl
# Global routing, repair on its parasitics and antenna repair
# ============================================================================

source flow/common.tcl
source flow/settings_route.tcl
load_checkpoint hold_capture
set_corner_rc
set ::clock_tree_built 1
read_mode func
set_max_transition $repair_max_transition [current_design]
set_dont_use $place_dont_use

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
dict for {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
utl::report [format "Global route before repair: setup WNS %.3f ns, hold WNS %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

repair_electrical $route_cap_margin $liberty_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_setup $route_setup_margin 75
repair_timing -hold -hold_margin $route_hold_margin -max_utilization 75 \
  -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The SRAMs' diodes go in after the repairs, which would count them as
# fanout, and before the router's own antenna repair, which sees no gate
# inside a macro.
global_route -start_incremental
protect_macro_pins
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_diodes.rpt

repair_antennas $antenna_diode -iterations $antenna_rounds -ratio_margin $antenna_margin
check_placement -verbose
connect_supplies
check_supplies

# ----------------------------------------------------------------------------
# Timing on global-route parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set line [format "global_route func setup WNS %.3f ns TNS %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]]
foreach corner {slow fast} {
  append line [format ", %s hold WNS %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
utl::report $line
set file [open $report_dir/global_route_func.summary w]
puts $file $line
close $file
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/global_route_func.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/grt_electrical.txt

save_checkpoint global_route
