# ============================================================================
# detail_route.tcl
# Detailed routing, antenna rounds and fill cells
# ============================================================================

source flow/common.tcl
source flow/settings_route.tcl
load_checkpoint global_route
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

detailed_route \
  -bottom_routing_layer $min_route_layer \
  -top_routing_layer $max_route_layer \
  -droute_end_iter $route_end_iteration \
  -output_drc $report_dir/route_drc.rpt \
  -or_seed 1 \
  -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# A violation left by the router gets a diode and an incremental route, for
# a few rounds at most.
for {set round 1} {$round <= 2} {incr round} {
  set violations [check_antennas -report_file $report_dir/antenna_$round.rpt]
  utl::report "Antenna round $round: $violations violating nets."
  if {$violations == 0} break
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
  detailed_route \
    -bottom_routing_layer $min_route_layer \
    -top_routing_layer $max_route_layer \
    -droute_end_iter $route_end_iteration \
    -output_drc $report_dir/route_drc.rpt \
    -or_seed 1 \
    -verbose 1
}

# ----------------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------------

# Plain fill only, since the decap cells break the kit's Metal1 spacing rule.
filler_placement $fill_cells
check_placement -verbose
connect_supplies
check_supplies

save_checkpoint detail_route
