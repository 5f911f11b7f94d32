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

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Routed wires can still break the ratio after the global-route repair, on
# long single-layer runs into a gate. Diodes go in beside those gates and
# the router takes their nets again.
for {set round 1} {$round <= $antenna_route_rounds} {incr round} {
  if {![repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin]} break
  detailed_route \
    -droute_end_iter $route_end_iteration \
    -output_drc $report_dir/route_drc_antenna_$round.rpt \
    -or_seed 1 \
    -verbose 1
}
check_antennas -report_file $report_dir/route_antennas.rpt

# ----------------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------------

# Plain fill only, since the decap cells break the kit's Metal1 spacing rule.
filler_placement $fill_cells
check_placement -verbose
connect_supplies
check_supplies

save_checkpoint detail_route
