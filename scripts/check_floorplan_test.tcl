# ============================================================================
# check_floorplan_test.tcl
# Planted faults that the floorplan check must catch
# ============================================================================

set check_floorplan_library 1
source scripts/check_floorplan.tcl
load_checkpoint place

set passed 0
set failed 0

proc expect {name pattern} {
  global passed failed
  set failures [check_all]
  if {$pattern eq ""} {
    set ok [expr {![llength $failures]}]
  } else {
    set ok [expr {[lsearch -glob $failures $pattern] >= 0}]
  }
  if {$ok} {
    incr passed
    puts "ok   $name"
  } else {
    incr failed
    puts "FAIL $name: [lrange $failures 0 3]"
  }
}

expect "placed design meets its targets" ""

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# North bank mirrored, so its pins face the die edge
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
    set macro $inst
  }
}
$macro setPlacementStatus PLACED
$macro setOrient MX
$macro setPlacementStatus FIRM
expect "mirrored north macro" "macros: * is MX in the north half"
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM

# A cell dropped into a macro's halo
set cell [[lindex [[[[block] findBTerm {s_carrier_a_tvalid}] getNet] getITerms] 0] getInst]
set saved [$cell getLocation]
set box [$macro getBBox]
$cell setLocation [expr {[$box xMin] + 1000}] [expr {[$box yMin] - [dbu 10]}]
expect "cell in a halo" "macros: * lies in the keep-out of *"
$cell setLocation {*}$saved

# A carrier pin moved to the east edge
set pin_box [lindex [[lindex [[[block] findBTerm {s_carrier_a_tdata[0]}] getBPins] 0] getBoxes] 0]
set pin_layer [[$pin_box getTechLayer] getName]
set pin_size [list [microns [$pin_box getDX]] [microns [$pin_box getDY]]]
set pin_centre [list [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
set die [[block] getDieArea]
place_pin -pin_name {s_carrier_a_tdata[0]} -layer $pin_layer -pin_size $pin_size \
  -location [list [microns [$die xMax]] [lindex $pin_centre 1]] -force_to_die_boundary
expect "carrier pin on the east edge" "pins: s_carrier_a_tdata\\\[0\\\] on the east edge*"
place_pin -pin_name {s_carrier_a_tdata[0]} -layer $pin_layer -pin_size $pin_size \
  -location $pin_centre -force_to_die_boundary

# Chain 0 continued from a flop of another group
set groups [group_flops]
set foreign [lindex [dict get $groups 1] 0]
set head ""
foreach net [buffered_nets [[[block] findBTerm {scan_in[0]}] getNet]] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set head $iterm
      set first_net $net
    }
  }
}
$head disconnect
$head connect [[$foreign findITerm Q] getNet]
expect "chain crossing groups" "chains: chain 0 *"
$head disconnect
$head connect $first_net

# A supply wire on TopMetal2, which belongs to the chip
set vdd [[block] findNet VDD]
set swire [odb::dbSWire_create $vdd ROUTED]
set wire [odb::dbSBox_create $swire [[ord::get_db_tech] findLayer TopMetal2] 0 0 [dbu 10] [dbu 10] STRIPE]
expect "supply wire on TopMetal2" "layers: VDD has a shape on TopMetal2"
odb::dbSWire_destroy $swire

# VDD pin moved east of its tap
set vdd_pin [lindex [[[block] findBTerm VDD] getBPins] 0]
set vdd_box [lindex [$vdd_pin getBoxes] 0]
set layer [$vdd_box getTechLayer]
set saved [list [$vdd_box xMin] [$vdd_box yMin] [$vdd_box xMax] [$vdd_box yMax]]
set shift [dbu [expr {$tap_size + $tap_gap}]]
odb::dbBox_destroy $vdd_box
set moved [odb::dbBox_create $vdd_pin $layer [expr {[lindex $saved 0] + $shift}] [lindex $saved 1] [expr {[lindex $saved 2] + $shift}] [lindex $saved 3]]
expect "VDD east of its tap" "taps: VDD pin on the wrong side*"
odb::dbBox_destroy $moved
odb::dbBox_create $vdd_pin $layer {*}$saved

expect "design restored" ""

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
