# ============================================================================
# eco1_check.tcl
# ECO 1 result against the start database
# ============================================================================

# The routed candidate is read with its own extraction. It becomes the eco
# checkpoint only if it misses no check that the start database met: setup
# and hold at each corner and the Liberty's slew, capacitance and fanout.
source flow/common.tcl
source flow/settings_route.tcl
load_checkpoint eco_candidate
set_corner_rc
set ::clock_tree_built 1
read_mode func
foreach corner $corners {
  read_spef -corner $corner $build_dir/eco_candidate_$corner.spef
}

set file [open $build_dir/eco1_start.txt]
lassign [read $file] start_setup start_slow_hold start_fast_hold start_misses
close $file

utl::teeStringBegin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set misses [regexp -all -line {\(VIOLATED\)} [utl::teeStringEnd]]
set setup     [sta::time_sta_ui [sta::worst_slack_cmd max]]
set slow_hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]
set fast_hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
utl::report [format "ECO 1 routed: setup WNS %.3f ns, slow hold WNS %.3f ns, fast hold WNS %.3f ns, %d electrical misses" \
  $setup $slow_hold $fast_hold $misses]
utl::report [format "ECO 1 start:  setup WNS %.3f ns, slow hold WNS %.3f ns, fast hold WNS %.3f ns, %d electrical misses" \
  $start_setup $start_slow_hold $start_fast_hold $start_misses]

set failed {}
foreach {name now before} [list setup $setup $start_setup "slow hold" $slow_hold $start_slow_hold \
                               "fast hold" $fast_hold $start_fast_hold] {
  if {$now < 0 && $before >= 0} {
    lappend failed [format "%s %.3f ns" $name $now]
  }
}
if {$misses > $start_misses} {
  lappend failed "$misses electrical misses against $start_misses"
}
if {[llength $failed]} {
  utl::error FLW 70 "ECO 1 misses what the start database met: [join $failed {, }]"
}

foreach corner $corners {
  file copy -force $build_dir/eco_candidate_$corner.spef $build_dir/eco_$corner.spef
}
file copy -force $build_dir/eco_candidate.odb $build_dir/eco.odb
utl::report "ECO 1: the routed candidate is kept as the eco checkpoint."
