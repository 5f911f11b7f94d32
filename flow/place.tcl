# ============================================================================
# place.tcl
# Repair, detailed placement and placed checks
# ============================================================================

source flow/common.tcl
load_checkpoint stitch
set_corner_rc
set_routing_layers -signal $min_route_layer-$max_route_layer
read_mode func
set_max_transition $repair_max_transition [current_design]
set_dont_use $place_dont_use

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell for each constant, and every flop without a
# reset has its RESET_B on the high one. Its loads are split by location into
# groups within the kit's fanout limit of eight, each with a tie cell of its
# own at the group's centre.
set tie_ports [dict create {*}$tie_high {*}$tie_low]
set ties 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![dict exists $tie_ports [$master getName]]} continue
  set port [dict get $tie_ports [$master getName]]
  set net [[$inst findITerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list [expr {[$box yMin] / [dbu 20.0]}] [$box xMin] [$box yMin] $iterm]
    }
  }
  if {[llength $loads] <= 8} continue

  set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set x 0
    set y 0
    foreach load $group {
      incr x [lindex $load 1]
      incr y [lindex $load 2]
    }
    set name tie_[incr ties]
    set tie [odb::dbInst_create [block] $master $name]
    set tie_net [odb::dbNet_create [block] ${name}_out]
    [$tie findITerm $port] connect $tie_net
    $tie setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $tie setPlacementStatus PLACED
    foreach load $group {
      [lindex $load 3] disconnect
      [lindex $load 3] connect $tie_net
    }
  }
  if {![llength [$net getBTerms]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
utl::report "Placed $ties tie cells for their loads."

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# scan_en reaches every scan flop and clock gate, and test_mode every group
# mux and the test reset logic. Functional mode holds both by case
# analysis, and repair skips a held net, so the holds are lifted while the
# nets get their buffers (run F3 left a sg13g2_nor2_1 behind test_mode
# driving 283 fF at 3.2 ns of slew).
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Every switching port gets a buffer of its own at the pin. Ports held by
# case analysis are skipped by buffer_ports and are static in each mode.
buffer_ports -inputs -outputs

detailed_placement
estimate_parasitics -placement
repair_setup $setup_margin 70

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt

set masters [dict create]
foreach inst [[block] getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
set file [open $report_dir/place_cells.txt w]
puts $file "instances [llength [[block] getInsts]]"
dict for {name count} $masters {
  puts $file [format "%-36s %6d" $name $count]
}
close $file
utl::report "Placed instances: [llength [[block] getInsts]]"

save_checkpoint place
