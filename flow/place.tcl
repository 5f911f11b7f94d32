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
  set loads [loads_of $net]
  if {[llength $loads] <= 8} continue

  foreach group [split_by_count $loads 8] {
    set name tie_[incr ties]
    set tie [odb::dbInst_create [block] $master $name]
    set tie_net [odb::dbNet_create [block] ${name}_out]
    [$tie findITerm $port] connect $tie_net
    lassign [pins_centre $group] x y
    $tie setLocation [dbu $x] [dbu $y]
    $tie setPlacementStatus PLACED
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $tie_net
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

build_static_tree scan_en
estimate_parasitics -placement
repair_electrical $cap_margin

# Every switching port gets a buffer of its own at the pin. Ports that the
# functional mode holds by case analysis are skipped by buffer_ports, and
# scan_en and test_mode drive trees of their own.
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
