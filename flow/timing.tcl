# ============================================================================
# timing.tcl
# Constraint check and timing of one mode
# ============================================================================

source flow/common.tcl
set stage  $::env(STAGE)
set mode   $::env(MODE)
set corner $::env(CORNER)

# One corner a session, as at sign-off. With both corners loaded, a
# generated clock takes the slow corner's latency up to its source pin at
# the fast corner too, so the group clocks of the test modes would see the
# slow test clock trunk in the fast analysis.
set corners [list $corner]
load_checkpoint $stage
set_corner_rc
set_routing_layers -signal $min_route_layer-$max_route_layer

# From the clock tree on, clocks are propagated and port budgets count from
# the registers' mean arrival.
if {$stage ni {stitch place}} {
  set ::clock_tree_built 1
}

# The routed stage is timed on its own extraction, the others on placement
# estimates. Both come before the constraints, because at_mean_arrival
# picks the reference register of each port budget from the arrivals then.
if {$stage eq "eco"} {
  read_spef -corner $corner $build_dir/eco_$corner.spef
} else {
  estimate_parasitics -placement
}

# A name that matches nothing or an endpoint without a clock stops the flow.
read_mode $mode
check_mode $mode

# ----------------------------------------------------------------------------
# Setup and hold at this corner
# ----------------------------------------------------------------------------

set report $report_dir/${stage}_${mode}_$corner
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report.txt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -format end >> $report.txt

report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 3 > ${report}_hold.txt

set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set line [format "%s %s %s setup WNS %.3f ns TNS %.3f ns" $stage $mode $corner [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
if {$stage ni {stitch place}} {
  append line [format ", hold WNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
utl::report $line
set file [open $report.summary w]
puts $file $line
close $file
