# ============================================================================
# eco.tcl
# Repair on the routed database with extracted parasitics
# ============================================================================

source flow/common.tcl
source flow/settings_route.tcl
load_checkpoint detail_route
set_corner_rc
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_dont_use $place_dont_use
set_thread_count [expr {2 * $threads}]

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_mode func
extract_corners $build_dir/eco_before.spef
utl::report [format "ECO before repair: setup WNS %.3f ns, slow hold WNS %.3f ns, fast hold WNS %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
set eco_setup_margin 0.05

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
# Pin swaps and buffer removal change connections without moving a cell,
# which the reroute below would not see, so this repair only sizes, clones
# and buffers.
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization 75 -skip_last_gasp \
  -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -max_utilization 75

# Cells that the repair left alone are locked while the new and resized
# ones are legalized, so that no routed cell moves under wires that stay.
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net whose cells moved, were resized or were added are
# removed, so that the router takes them again. A resized cell's pins move
# under the old wire ends otherwise.
set touched {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
# Nets on ports and macro pins are taken again as well, because the router
# leaves diagonal pin-access segments there that it cannot read back.
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched [$net getName] $net
  }
}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "Rerouting [dict size $touched] nets."

global_route -end_incremental
detailed_route \
  -droute_end_iter $route_end_iteration \
  -output_drc $report_dir/eco_drc.rpt \
  -or_seed 1 \
  -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

if {[repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin]} {
  detailed_route \
    -droute_end_iter $route_end_iteration \
    -output_drc $report_dir/eco_drc.rpt \
    -or_seed 1 \
    -verbose 1
}

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------

filler_placement $fill_cells
check_placement -verbose
connect_supplies
check_supplies
utl::report "Instances after the ECO: [llength [[block] getInsts]]"

# The routed result is extracted again, for the stage's timing reports.
extract_corners $build_dir/eco.spef
utl::report [format "ECO after routing: setup WNS %.3f ns, slow hold WNS %.3f ns, fast hold WNS %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]

save_checkpoint eco
