# ============================================================================
# cts.tcl
# Clock trees, then setup and hold repair in functional mode
# ============================================================================

source flow/common.tcl
source flow/settings_route.tcl
load_checkpoint place
set_corner_rc
set_routing_layers -signal $min_route_layer-$max_route_layer
read_mode func
set_max_transition $repair_max_transition [current_design]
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

# ----------------------------------------------------------------------------
# Leaf nets
# ----------------------------------------------------------------------------

# The tree below a clock gate whose few registers lie far apart can end in a
# leaf net that spans the die, which breaks the clock slew limit. Such a
# net's sinks are split in halves along the longer side until each part
# spans at most the leaf span, and each part gets a buffer of its own.
proc sink_box {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc split_sinks {iterms limit} {
  lassign [sink_box $iterms] x0 y0 x1 y1
  if {[llength $iterms] <= 8 && $x1 - $x0 + $y1 - $y0 <= $limit} {
    return [list $iterms]
  }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set keyed [lsort -integer -index 0 [lmap iterm $iterms { list [lindex [$iterm getAvgXY] $axis] $iterm }]]
  set half [expr {[llength $keyed] / 2}]
  set first [lmap entry [lrange $keyed 0 [expr {$half - 1}]] { lindex $entry 1 }]
  set second [lmap entry [lrange $keyed $half end] { lindex $entry 1 }]
  concat [split_sinks $first $limit] [split_sinks $second $limit]
}

set span_limit [dbu $cts_leaf_span]
set leaf_buffers 0
foreach net [[block] getNets] {
  set sinks {}
  set clocked 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend sinks $iterm
    if {[[$iterm getMTerm] getName] in {CLK A_CLK}} { incr clocked }
  }
  # The tree builder's own buffers can drive more than eight loads too
  # (16 below one clock gate in runs F3 and F4).
  set driver [$net getFirstOutput]
  if {!$clocked && $driver ne "NULL" && [string match clkbuf_* [[$driver getInst] getName]]
      && [llength $sinks] > 8} {
    set clocked 1
  }
  if {!$clocked || [llength $sinks] < 2} continue
  lassign [sink_box $sinks] x0 y0 x1 y1
  if {$x1 - $x0 + $y1 - $y0 <= 2 * $span_limit && [llength $sinks] <= 8} continue
  set parts [split_sinks $sinks $span_limit]
  if {[llength $parts] < 2} continue
  # Over eight parts, the part buffers are grouped again under buffers of
  # their own, so that the driver keeps within the fanout limit.
  set limit $span_limit
  while {[llength $parts] > 1} {
    foreach part $parts {
      lassign [sink_box $part] x0 y0 x1 y1
      set pins [lmap iterm $part { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
      set name leafbuf_[incr leaf_buffers]
      insert_buffer -buffer_cell $cts_leaf_buffer -load_pins $pins \
        -location [list [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]] \
        -buffer_name $name -net_name ${name}_net
    }
    utl::report "Clock net [$net getName] split into [llength $parts] parts."
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] <= 8} break
    set limit [expr {2 * $limit}]
    set parts [split_sinks $loads $limit]
  }
}
utl::report "Inserted $leaf_buffers leaf buffers."

# buffer_ports leaves clock ports alone. test_clk reaches only the group
# gates, the shift phase counter and the test reset synchronizer, and
# axil_clk only its mux, so one buffer at each pin serves as their tree.
foreach port {test_clk axil_clk} {
  set pin_box [[lindex [[[block] findBTerm $port] getBPins] 0] getBBox]
  set root [insert_buffer -net $port -buffer_cell $cts_root_buffer -buffer_name ${port}_root \
    -net_name ${port}_root_net \
    -location [list [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
                    [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]]
  set loads [[[sta::sta_to_db_inst $root] findITerm X] getNet]
  utl::report "$port drives [expr {[llength [$loads getITerms]] - 1}] pins through its root buffer."
}

# The group gates stand by the test_clk pin and their muxes at the group
# trees' roots, up to 1.6 mm away, and neither end is part of a tree, so
# the gated test clocks get repeaters along those wires. A net to several
# muxes is first split into one branch for each.
proc repeat_wire {net} {
  global clock_repeater clock_repeater_spacing
  set driver [$net getFirstOutput]
  set load [lindex [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
  lassign [$driver getAvgXY] ok x0 y0
  lassign [$load getAvgXY] ok x1 y1
  set count [expr {int(ceil(([microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]) / $clock_repeater_spacing)) - 1}]
  # insert_buffer may leave either side on the old net, so each step starts
  # from the net that the driver is on.
  for {set step $count} {$step >= 1} {incr step -1} {
    set x [expr {$x0 + ($x1 - $x0) * $step / ($count + 1)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / ($count + 1)}]
    insert_buffer -net [[$driver getNet] getName] -buffer_cell $clock_repeater \
      -location [list [microns $x] [microns $y]] -buffer_name clock_repeater -net_name clock_repeater_net
  }
  return [expr {max($count, 0)}]
}

set repeaters 0
foreach inst [[block] getInsts] {
  if {![string match $group_gates [$inst getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  lassign [[$inst findITerm GCLK] getAvgXY] ok x0 y0
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 1} {
    incr repeaters [repeat_wire $net]
    continue
  }
  foreach load $loads {
    set branch [insert_buffer -buffer_cell $clock_repeater \
      -load_pins [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] \
      -location [list [microns $x0] [microns $y0]] -buffer_name clock_branch -net_name clock_branch_net]
    incr repeaters [expr {1 + [repeat_wire [[[sta::sta_to_db_inst $branch] findITerm X] getNet]]}]
  }
}
utl::report "Inserted $repeaters repeaters on the gated test clocks."

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------

# The tree builder balances the branch below a clock gate against the free
# branches of its group only coarsely, and gated branches of the transform
# engine came out 0.7 ns ahead of the bank port registers that launch into
# them. A gate whose registers arrive more than the tolerance ahead of its
# group's mean gets buffers in front of its clock pin, one for each buffer
# delay of the shortfall.
set ::clock_tree_built 1
read_mode func
set_max_transition $repair_max_transition [current_design]
estimate_parasitics -placement

proc clock_arrival {inst} {
  get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise
}

# Group 3 holds the register file on axil_clk as well, so branches are
# compared within one group and one clock.
proc clock_of {inst} {
  get_property [lindex [get_property [get_pins "[$inst getName]/CLK"] clocks] 0] name
}

proc gated_registers {gate} {
  set found {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend found $inst
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

set group_of [dict create]
set group_sum [dict create]
set group_count [dict create]
dict for {scan_group flops} [group_flops] {
  foreach inst $flops {
    set group "$scan_group [clock_of $inst]"
    dict set group_of $inst $group
    if {![dict exists $group_sum $group]} {
      dict set group_sum $group 0.0
    }
    dict incr group_count $group
    dict set group_sum $group [expr {[dict get $group_sum $group] + [clock_arrival $inst]}]
  }
}

set balance_buffers 0
foreach gate [[block] getInsts] {
  if {[[$gate getMaster] getName] ne $clock_gate_cell || [string match $group_gates [$gate getName]]} continue
  set registers [gated_registers $gate]
  if {![llength $registers] || ![dict exists $group_of [lindex $registers 0]]} continue
  set group [dict get $group_of [lindex $registers 0]]
  set mean [expr {[dict get $group_sum $group] / [dict get $group_count $group]}]
  set sum 0.0
  foreach inst $registers {
    set sum [expr {$sum + [clock_arrival $inst]}]
  }
  set shortfall [expr {$mean - $sum / [llength $registers]}]
  if {$shortfall <= $gate_balance_tolerance} continue
  set count [expr {min(int(round($shortfall / $gate_balance_step)), $gate_balance_limit)}]
  lassign [$gate getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell $cts_root_buffer -load_pins [get_pins "[$gate getName]/CLK"] \
      -location [list [microns $x] [microns $y]] -buffer_name gatebalance -net_name gatebalance_net
  }
  incr balance_buffers $count
  utl::report [format "%s: %d registers %.3f ns ahead of group %s, %d buffers" \
    [$gate getName] [llength $registers] $shortfall $group $count]
}
utl::report "Inserted $balance_buffers buffers ahead of clock gates."

# ----------------------------------------------------------------------------
# Early clock of the macros
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_mode func
set_max_transition $repair_max_transition [current_design]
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
set_max_transition $repair_max_transition [current_design]
estimate_parasitics -placement

repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_setup $setup_margin 72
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
