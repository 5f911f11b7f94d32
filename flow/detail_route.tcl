# ============================================================================
# detail_route.tcl
# Detailed routing and fill cells
# ============================================================================

source flow/common.tcl
source flow/settings_route.tcl
load_checkpoint global_route
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

# The router is the longest stage and scales with threads, so it gets twice
# the flow's count.
set_thread_count [expr {2 * $threads}]

detailed_route \
  -droute_end_iter $route_end_iteration \
  -output_drc $report_dir/route_drc.rpt \
  -or_seed 1 \
  -verbose 1

# Antennas are repaired after global routing. A check of the routed nets
# takes about half an hour on one core in this design, so the routed result
# is left to the sign-off antenna check.

# ----------------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------------

# Plain fill only, since the decap cells break the kit's Metal1 spacing rule.
filler_placement $fill_cells
check_placement -verbose
connect_supplies
check_supplies

save_checkpoint detail_route
