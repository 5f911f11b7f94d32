# ============================================================================
# cts.tcl
# Clock trees, then setup and hold repair in functional mode
# ============================================================================

source flow/common.tcl
source flow/settings_route.tcl
load_checkpoint place
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer
read_mode func
set_dont_use $place_dont_use

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The trees start below the group clock muxes, so one tree per group serves
# clk in functional mode and test_clk in both test modes. The macros' clock
# pins form their own tree, which comes out shorter than the register tree
# and so gives the banks their early clock.
clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -balance_levels \
  -apply_ndr none \
  -repair_clock_nets

# The test clock reaches only the group gates, the shift phase counter and
# its reset synchronizer, so it gets buffering within the fanout limit and
# no balanced tree.
set test_clock_net [[block] findNet test_clk]
utl::report "test_clk drives [expr {[llength [$test_clock_net getITerms]]}] pins."

# ----------------------------------------------------------------------------
# Early clock of the macros
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_mode func
estimate_parasitics -placement

# The tree builder balances each macro against the registers with a string
# of delay buffers. Each macro's clock pin moves up its string to the last
# buffer that is at least the early margin ahead of the registers' mean
# arrival, and the buffers that are left without loads are removed.
set register_mean [mean_clock_arrival clk slow]
set macro_target [expr {$register_mean - $macro_clock_early}]
utl::report [format "Register mean clock arrival %.3f ns, macro target %.3f ns" $register_mean $macro_target]

proc output_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

set removed 0
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm A_CLK]
  set net [$clock_pin getNet]
  set chosen ""
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    if {[output_arrival $driver] <= $macro_target} {
      set chosen $net
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$chosen eq ""} {
    utl::warn FLW 40 "No buffer on the clock path of [$inst getName] is early enough."
    continue
  }
  set old_net [$clock_pin getNet]
  if {$old_net eq $chosen} continue
  $clock_pin disconnect
  $clock_pin connect $chosen
  utl::report [format "[$inst getName] clock moved to [$chosen getName] at %.3f ns" [output_arrival [$chosen getFirstOutput]]]

  set net $old_net
  while {$net ne $chosen && [llength [$net getITerms]] == 1} {
    set buffer [[$net getFirstOutput] getInst]
    set upstream [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $upstream
    incr removed
  }
}
utl::report "Removed $removed clock buffers left without loads."

detailed_placement

# ----------------------------------------------------------------------------
# Repair on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, so the
# constraints are read again now that the macros have moved.
read_mode func
estimate_parasitics -placement

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -max_utilization 72 -skip_last_gasp

# Setup repair can string rebuffer cells one after another on a side path
# and then fail on that path. Every rebuffer cell driven by another one is
# removed, and the second pass resizes and clones only.
set chained {}
foreach inst [[block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
    lappend chained [$inst getName]
  }
}
utl::report "Removing [llength $chained] chained rebuffer cells."
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -max_utilization 72 -skip_buffering -skip_last_gasp
}
repair_timing -hold -hold_margin $hold_margin -max_utilization 72 \
  -max_buffer_percent $hold_buffer_percent

detailed_placement
check_placement -verbose
connect_supplies
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew -setup > $report_dir/cts_skew.txt
report_clock_skew -hold >> $report_dir/cts_skew.txt
report_design_area
utl::report "Instances after the tree: [llength [[block] getInsts]]"

save_checkpoint cts
