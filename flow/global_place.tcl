# ============================================================================
# global_place.tcl
# Global placement, timing driven in functional mode
# ============================================================================

source flow/common.tcl
load_checkpoint pdn
set_corner_rc
set_routing_layers -signal $min_route_layer-$max_route_layer
read_mode func
set_max_transition $repair_max_transition [current_design]

# The timing-driven passes repair against the flow's slew limit, as every
# later repair does, so that placement keeps their buffers.
global_placement -density $place_density -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
save_checkpoint global_place
