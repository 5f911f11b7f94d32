# ============================================================================
# timing.tcl
# Constraint check and timing of one mode
# ============================================================================

source flow/common.tcl
set stage $::env(STAGE)
set mode  $::env(MODE)
load_checkpoint $stage
set_corner_rc
set_routing_layers -signal $min_route_layer-$max_route_layer

# From the clock tree on, clocks are propagated and port budgets count from
# the registers' mean arrival.
if {$stage ni {stitch place}} {
  set ::clock_tree_built 1
}

# A name that matches nothing or an endpoint without a clock stops the flow.
read_mode $mode
check_mode $mode

# ----------------------------------------------------------------------------
# Setup at the slow corner, hold at the fast one
# ----------------------------------------------------------------------------

# The routed stage is timed on its own extraction, the others on placement
# estimates.
if {$stage eq "eco"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco_$corner.spef
  }
} else {
  estimate_parasitics -placement
}
set report $report_dir/${stage}_$mode.txt
report_checks -corner slow -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report
report_checks -corner slow -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -format end >> $report

report_checks -corner fast -path_delay min -group_path_count 30 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 3 > $report_dir/${stage}_${mode}_hold.txt

set wns [sta::worst_slack_scene [sta::find_scene slow] max]
set tns [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]
set line [format "%s %s slow setup WNS %.3f ns TNS %.3f ns" $stage $mode [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
if {$stage ni {stitch place}} {
  foreach corner {slow fast} {
    set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
    append line [format ", %s hold WNS %.3f ns" $corner [sta::time_sta_ui $hold]]
  }
}
utl::report $line
set file [open $report_dir/${stage}_$mode.summary w]
puts $file $line
close $file
