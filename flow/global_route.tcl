# ============================================================================
# global_route.tcl
# Global routing and antenna repair
# ============================================================================

source flow/common.tcl
source flow/settings_route.tcl
load_checkpoint hold_capture
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_mode func

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
dict for {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_diode -iterations $antenna_rounds -ratio_margin $antenna_margin
check_placement -verbose
connect_supplies
check_supplies

# ----------------------------------------------------------------------------
# Timing on global-route parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/grt_electrical.txt

save_checkpoint global_route
