# ============================================================================
# hold.tcl
# Hold repair in one test mode on the built tree
# ============================================================================

source flow/common.tcl
source flow/settings_route.tcl
set mode     $::env(MODE)
set previous $::env(PREVIOUS)
load_checkpoint $previous
set_corner_rc
set_routing_layers -signal $min_route_layer-$max_route_layer
set_dont_use $place_dont_use

set ::clock_tree_built 1

# Estimates come before the constraints, because at_mean_arrival picks the
# reference register of each port budget from the arrivals it finds.
estimate_parasitics -placement
read_mode $mode
check_mode $mode

# Shift paths from each flop's Q to the next flop's scan input exist only in
# the test modes, so their hold is repaired here and not in functional mode.
repair_timing -hold -hold_margin $hold_margin -max_utilization 72 \
  -max_buffer_percent $hold_buffer_percent

detailed_placement
check_placement -verbose
connect_supplies
check_supplies
utl::report "Instances after $mode hold repair: [llength [[block] getInsts]]"

save_checkpoint hold_$mode
