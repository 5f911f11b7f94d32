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
# Clock hub
# ----------------------------------------------------------------------------

# The four group muxes and their test clock gates stand together at the hub,
# so that clk from the west pin and test_clk from the south pin reach every
# group root over one trunk each, and each group tree starts from the same
# point.
proc instances_matching {pattern} {
  lmap inst [[block] getInsts] { expr {[string match $pattern [$inst getName]] ? $inst : [continue]} }
}

lassign $clock_hub hub_x hub_y
set hub_cells {}
for {set group 0} {$group < 4} {incr group} {
  set x [expr {$hub_x + ($group - 1.5) * $hub_pitch}]
  foreach {pattern dy} [list *u_mux_g$group.* 0.0 *u_gate_g$group.* [expr {-2 * 3.78}]] {
    foreach inst [instances_matching $pattern] {
      $inst setLocation [dbu $x] [dbu [expr {$hub_y + $dy}]]
      $inst setPlacementStatus PLACED
      lappend hub_cells $inst
    }
  }
}
detailed_placement
foreach inst $hub_cells {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------------

proc pin_centre {port} {
  set box [[lindex [[[block] findBTerm $port] getBPins] 0] getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A trunk runs straight from its head buffer to its loads' centre, with a
# repeater every trunk spacing. insert_buffer may leave either side on the
# old net, so each step starts from the net that the head drives.
proc build_trunk {head} {
  global trunk_buffer trunk_spacing
  set net [[[sta::sta_to_db_inst $head] findITerm X] getNet]
  lassign [[[sta::sta_to_db_inst $head] findITerm X] getAvgXY] ok x0 y0
  set xs {}
  set ys {}
  foreach load [loads_of $net] {
    lassign [$load getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set x1 [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y1 [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set count [expr {max(int(ceil([microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] / $trunk_spacing)) - 1, 0)}]
  set driver [[sta::sta_to_db_inst $head] findITerm X]
  for {set step $count} {$step >= 1} {incr step -1} {
    set x [expr {$x0 + ($x1 - $x0) * $step / ($count + 1)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / ($count + 1)}]
    insert_buffer -net [[$driver getNet] getName] -buffer_cell $trunk_buffer \
      -location [list [microns $x] [microns $y]] -buffer_name trunk -net_name trunk_net
  }
  return $count
}

# clk reaches only the group muxes.
lassign [pin_centre clk] x y
set head [insert_buffer -net clk -buffer_cell $trunk_buffer -buffer_name clk_root -net_name clk_root_net \
  -location [list $x $y]]
utl::report "clk trunk: [build_trunk $head] repeaters to the hub."

# test_clk reaches the group gates at the hub over a trunk, and the shift
# phase counter and the test reset synchronizer from its root at the pin.
lassign [pin_centre test_clk] x y
set root [insert_buffer -net test_clk -buffer_cell $cts_root_buffer -buffer_name test_clk_root \
  -net_name test_clk_root_net -location [list $x $y]]
set gate_pins [pins_of [lmap inst [instances_matching $group_gates] { $inst findITerm CLK }]]
set head [insert_buffer -load_pins $gate_pins -buffer_cell $trunk_buffer -buffer_name test_clk_trunk \
  -net_name test_clk_trunk_net -location [list $x $y]]
utl::report "test_clk trunk: [build_trunk $head] repeaters to the hub."

# A group gate that feeds a mux away from the hub (group 3's also feeds the
# register file's mux) gets a trunk to it.
foreach gate [instances_matching $group_gates] {
  lassign [$gate getLocation] x y
  foreach load [loads_of [[$gate findITerm GCLK] getNet]] {
    lassign [$load getAvgXY] ok load_x load_y
    if {[microns [expr {abs($load_x - $x) + abs($load_y - $y)}]] < $trunk_spacing / 2} continue
    set head [insert_buffer -load_pins [pins_of [list $load]] -buffer_cell $trunk_buffer -buffer_name gated_trunk \
      -net_name gated_trunk_net -location [list [microns $x] [microns $y]]]
    utl::report "[$gate getName] to [[$load getInst] getName]: [build_trunk $head] repeaters."
  }
}

# axil_clk reaches only its mux.
lassign [pin_centre axil_clk] x y
insert_buffer -net axil_clk -buffer_cell $cts_root_buffer -buffer_name axil_clk_root \
  -net_name axil_clk_root_net -location [list $x $y]

# ----------------------------------------------------------------------------
# Region drivers and leaf buffers
# ----------------------------------------------------------------------------

# Every register hangs below a leaf buffer that stands among its
# registers, and every leaf buffer below a region driver that stands among
# its leaf buffers: a copy of the register's clock gate for a gated
# register, and a sg13g2_buf_1, about 40 ps faster than the gate at the
# same load, for the rest. The group trees end at the region drivers,
# so gated and free registers arrive through the same two levels, and the
# leaf buffers of a gated region clock only when its gate is open.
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

proc centre {iterms} {
  lassign [sink_box $iterms] x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

# A leaf's load is its registers' clock pins and its wire, taken as one and
# a half times the half perimeter of its pins.
proc leaf_load {iterms} {
  global sink_pin_cap leaf_wire_cap
  lassign [sink_box $iterms] x0 y0 x1 y1
  expr {[llength $iterms] * $sink_pin_cap + 1.5 * [microns [expr {$x1 - $x0 + $y1 - $y0}]] * $leaf_wire_cap}
}

# A region's load is its leaf buffers' inputs and the wire between the
# leaves' centres.
proc region_load {leaves} {
  global leaf_buffer_pin_cap leaf_wire_cap
  set xs {}
  set ys {}
  foreach leaf $leaves {
    lassign [centre $leaf] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  expr {[llength $leaves] * $leaf_buffer_pin_cap + 1.5 * [microns $span] * $leaf_wire_cap}
}

# A set is split in halves along its longer side until it stays within the
# fanout limit and the load limit of its driver. Each item is a list of
# pins, located by its centre; a leaf's items are single pins.
proc split_items {items limit load_proc} {
  global leaf_max_sinks
  if {[llength $items] <= 1 || ([llength $items] <= $leaf_max_sinks && [$load_proc $items] <= $limit)} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lassign [centre $item] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lsort -real -index 0 [lmap item $items { list [lindex [centre $item] $axis] $item }]]
  set half [expr {[llength $keyed] / 2}]
  concat [split_items [lmap entry [lrange $keyed 0 [expr {$half - 1}]] { lindex $entry 1 }] $limit $load_proc] \
         [split_items [lmap entry [lrange $keyed $half end] { lindex $entry 1 }] $limit $load_proc]
}

proc split_leaves {iterms} {
  global leaf_buffer_load
  lmap leaf [split_items [lmap iterm $iterms { list $iterm }] $leaf_buffer_load leaf_load] { concat {*}$leaf }
}

proc split_regions {leaves} {
  global region_load
  split_items $leaves $region_load region_load
}

# Leaf buffers on each leaf of a region, whose pins hang on one net.
proc insert_leaves {region} {
  global leaf_buffer
  foreach leaf $region {
    lassign [centre $leaf] x y
    insert_buffer -buffer_cell $leaf_buffer -load_pins [pins_of $leaf] \
      -location [list [microns $x] [microns $y]] -buffer_name leafbuf -net_name leafbuf_net
    incr ::leaf_buffers
  }
}

proc region_centre {region} {
  centre [concat {*}$region]
}

set gate_copies 0
set leaf_buffers 0
set region_buffers 0
foreach gate [[block] getInsts] {
  if {[[$gate getMaster] getName] ne $clock_gate_cell || [string match $group_gates [$gate getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL" || ![llength [loads_of $output]]} continue
  foreach load [loads_of $output] {
    set master [[$load getInst] getMaster]
    if {![$master isSequential] || [$master isBlock] || [$master getName] eq $clock_gate_cell} {
      utl::error FLW 43 "[$gate getName] clocks [[$load getInst] getName], which is not a register."
    }
  }
  set regions [split_regions [split_leaves [loads_of $output]]]
  set copy 0
  foreach region $regions {
    lassign [region_centre $region] x y
    if {!$copy} {
      $gate setLocation $x $y
    } else {
      set name [$gate getName]_leaf$copy
      set inst [odb::dbInst_create [block] [$gate getMaster] $name]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$inst findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create [block] ${name}_clk]
      [$inst findITerm GCLK] connect $net
      foreach iterm [concat {*}$region] {
        $iterm disconnect
        $iterm connect $net
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    incr copy
    insert_leaves $region
  }
  incr gate_copies [expr {$copy - 1}]
}
utl::report "Placed $gate_copies copies of clock gates among their leaf buffers."

# The copies' test enables hang on scan_en, so its tree is built again over
# every sink, ahead of any parasitic estimate, which would make each
# insertion update the timing.
build_static_tree scan_en

# scan_en may change right after the test_clk edge that pulses a group, and
# its tree alone reaches the test enables before that group's clock does.
# Delay cells between the port and the tree's top make up for it at every
# sink at once. The group gate logic at the port, clocked by the test clock
# at the hub, has less setup room and gets a shorter delay of its own. Hold
# repair alone spread 38 cells over the tree and delayed that logic too.
set tree {}
set logic {}
foreach iterm [loads_of [[[block] findBTerm scan_en] getNet]] {
  if {[string match scan_en_tree* [[$iterm getInst] getName]]} {
    lappend tree $iterm
  } else {
    lappend logic $iterm
  }
}
foreach loads [list $tree $logic] cells [list $scan_enable_delay $scan_enable_logic_delay] {
  if {![llength $loads]} continue
  lassign [pins_centre $loads] x y
  foreach cell $cells {
    set delay [insert_buffer -buffer_cell $cell -load_pins [pins_of $loads] -location [list $x $y] \
      -buffer_name scan_en_delay -net_name scan_en_delay_net]
    set loads [list [[sta::sta_to_db_inst $delay] findITerm A]]
  }
}
utl::report "scan_en: [llength $scan_enable_delay] delay cells ahead of its tree, [llength $scan_enable_logic_delay] ahead of [llength $logic] logic pins."

set group_nets {}
foreach {group patterns} $group_roots {
  foreach pattern $patterns {
    foreach mux [instances_matching $pattern] {
      lappend group_nets [[$mux findITerm X] getNet]
    }
  }
}

foreach net $group_nets {
  set registers {}
  foreach iterm [loads_of $net] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock] && [$master getName] ne $clock_gate_cell} {
      lappend registers $iterm
    }
  }
  if {![llength $registers]} continue
  foreach region [split_regions [split_leaves $registers]] {
    lassign [region_centre $region] x y
    insert_buffer -buffer_cell $region_buffer -load_pins [pins_of [concat {*}$region]] \
      -location [list [microns $x] [microns $y]] -buffer_name regionbuf -net_name regionbuf_net
    incr region_buffers
    insert_leaves $region
  }
}
utl::report "Inserted $region_buffers region buffers and $leaf_buffers leaf buffers."
detailed_placement

# ----------------------------------------------------------------------------
# Group trees
# ----------------------------------------------------------------------------

# The trees are built on the group nets only, so the trunks and the region
# and leaf nets keep their drivers.
clock_tree_synthesis \
  -clk_nets [lmap net $group_nets { $net getName }] \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -apply_ndr none \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Macro branches
# ----------------------------------------------------------------------------

# The macros leave the group trees for branches of their own from the
# group mux output, a sg13g2_buf_16 at the hub and trunk repeaters to each
# bank stack, which is the earliest clock the structure offers. The BIST
# clock pin is tied to the clock pin and moves with it. Tree buffers left
# with no loads but dummy ones are removed.
proc root_net {net} {
  global group_nets
  while {$net ni $group_nets} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] eq "sg13g2_mux2_2"} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc prune {net} {
  while {$net ne "NULL"} {
    set loads [loads_of $net]
    foreach load $loads {
      if {![string match clkload* [[$load getInst] getName]]} {
        return
      }
    }
    foreach load $loads {
      odb::dbInst_destroy [$load getInst]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(clkbuf|delaybuf)_} [[$driver getInst] getName]]} {
      return
    }
    set upstream [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr ::pruned
    set net $upstream
  }
}

proc split_by_span {iterms span} {
  lassign [sink_box $iterms] x0 y0 x1 y1
  if {[llength $iterms] <= 1 || [microns [expr {$x1 - $x0 + $y1 - $y0}]] <= $span} {
    return [list $iterms]
  }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set keyed [lsort -integer -index 0 [lmap iterm $iterms { list [lindex [$iterm getAvgXY] $axis] $iterm }]]
  set half [expr {[llength $keyed] / 2}]
  concat [split_by_span [lmap entry [lrange $keyed 0 [expr {$half - 1}]] { lindex $entry 1 }] $span] \
         [split_by_span [lmap entry [lrange $keyed $half end] { lindex $entry 1 }] $span]
}

set macro_pins [dict create]
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm A_CLK]
  dict lappend macro_pins [root_net [$clock_pin getNet]] $clock_pin
}

set pruned 0
dict for {root clock_pins} $macro_pins {
  set mux [[$root getFirstOutput] getInst]
  lassign [$mux getLocation] x y
  foreach part [split_by_span $clock_pins $macro_stack_span] {
    set pins {}
    set old_nets {}
    foreach clock_pin $part {
      set old_net [$clock_pin getNet]
      lappend old_nets $old_net
      foreach pin [list $clock_pin [[$clock_pin getInst] findITerm A_BIST_CLK]] {
        if {[$pin getNet] eq $old_net} {
          $pin disconnect
          $pin connect $root
          lappend pins $pin
        }
      }
    }
    set head [insert_buffer -load_pins [pins_of $pins] -buffer_cell $trunk_buffer -buffer_name macro_branch \
      -net_name macro_branch_net -location [list [microns $x] [microns $y]]]
    utl::report "Macro branch of [llength $part] macros from [$root getName]: [build_trunk $head] repeaters."
    foreach old_net [lsort -unique $old_nets] {
      prune $old_net
    }
  }
}
utl::report "Removed $pruned tree buffers left without loads."

set ::clock_tree_built 1
read_mode func
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk slow]
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set lead [expr {$register_mean - [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]}]
  utl::report [format "%s leads the registers' mean by %.3f ns" [$inst getName] $lead]
  if {$lead < $macro_clock_early} {
    utl::warn FLW 40 [format "%s leads by less than %.2f ns." [$inst getName] $macro_clock_early]
  }
}

detailed_placement

# ----------------------------------------------------------------------------
# Repair on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, so the
# constraints are read again now that the macros have moved.
read_mode func
set_max_transition $repair_max_transition [current_design]
estimate_parasitics -placement

repair_electrical $cap_margin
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
