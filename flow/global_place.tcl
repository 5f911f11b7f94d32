# ============================================================================
# global_place.tcl
# Global placement, timing driven in functional mode
# ============================================================================

source flow/common.tcl
load_checkpoint pdn
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer
read_mode func

global_placement -density $place_density -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_checkpoint global_place
