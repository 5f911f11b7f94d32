# ============================================================================
# floorplan.tcl
# Die, macros, rows, tracks and pins
# ============================================================================

source flow/common.tcl

read_libraries
read_verilog $netlist
link_design $top

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

# The outline was fixed at RTL freeze from the frozen netlist, with every
# flop at its scan twin's area (1,019,927 um2 of cells, 937,964 um2 of
# macros) at 54% utilization and 1.6 to 1. The margins are whole sites and
# rows, so the core keeps its size on the grid.
set row_height  3.78
set site_width  0.48
set core_width  2408.64
set core_height 1504.44
set margin_x    10.08
set margin_y    11.34
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Starting utilization with every flop at its scan twin's area
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[info exists scan_twin([$master getName])]} {
    set master [[ord::get_db] findMaster $scan_twin([$master getName])]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
utl::report [format "Core %.2f x %.2f um: cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $core_width $core_height $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Pins of both SRAMs lie on their bottom edge. R0 faces them south and MX
# north. The pilot banks stand in two rows at each west corner with a
# channel for their port registers under the outer row, and each work bank
# sits on its edge east of its branch's banks.
set core    [[block] getCoreArea]
set x0      [microns [$core xMin]]
set y0      [microns [$core yMin]]
set x1      [microns [$core xMax]]
set y1      [microns [$core yMax]]
set bank    [[ord::get_db] findMaster [lindex $macros 0]]
set work    [[ord::get_db] findMaster [lindex $macros 1]]
set bank_w  [microns [$bank getWidth]]
set bank_h  [microns [$bank getHeight]]
set work_w  [microns [$work getWidth]]
set step_x  [expr {ceil(($bank_w + 2 * $macro_halo) / $site_width) * $site_width}]
set step_y  [expr {ceil(($bank_h + $bank_channel) / $row_height) * $row_height}]
set north   [expr {$y1 - ceil($bank_h / $row_height) * $row_height}]

set slots [dict create \
  A0 [list $x0                              $north                   R0] \
  A1 [list [expr {$x0 + $step_x}]           $north                   R0] \
  A2 [list $x0                              [expr {$north - $step_y}] R0] \
  A3 [list [expr {$x0 + $step_x}]           [expr {$north - $step_y}] R0] \
  B0 [list $x0                              $y0                      MX] \
  B1 [list [expr {$x0 + $step_x}]           $y0                      MX] \
  B2 [list $x0                              [expr {$y0 + $step_y}]   MX] \
  B3 [list [expr {$x0 + $step_x}]           [expr {$y0 + $step_y}]   MX] \
  W0 [list [expr {$x0 + 2 * $step_x}]       $north                   R0] \
  W1 [list [expr {$x0 + 2 * $step_x}]       $y0                      MX]]

set placed {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set slot ""
  dict for {candidate pattern} $macro_slots {
    if {[string match $pattern $name]} {
      set slot $candidate
    }
  }
  if {$slot eq "" || $slot in $placed} {
    utl::error FLW 10 "Macro $name matches no free slot of the floorplan."
  }
  lassign [dict get $slots $slot] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend placed $slot
  utl::report "Macro $slot $name at $x $y $orientation"
}
if {[llength $placed] != [dict size $slots]} {
  utl::error FLW 11 "Only [llength $placed] of [dict size $slots] macro slots are filled."
}

# Rows under a macro and its halo are removed, so no cell is placed there.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set work_east [expr {$x0 + 2 * $step_x + $work_w + $macro_halo}]
set band_low  [expr {$y0 + $step_y + $bank_h + $macro_halo}]
set band_high [expr {$north - $step_y - $macro_halo}]
set band_mid  [expr {($band_low + $band_high) / 2}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Carriers enter the west band between the bank blocks, branch A above.
set_io_pin_constraint -group -order -region left:[expr {$band_mid + 20}]-$band_high \
  -pin_names [port_names {s_carrier_a_tvalid s_carrier_a_tuser s_carrier_a_tdata*}]
set_io_pin_constraint -group -order -region left:[expr {$band_mid - 20}]-[expr {$band_mid + 20}] \
  -pin_names [port_names {rst_n clk}]
set_io_pin_constraint -group -order -region left:$band_low-[expr {$band_mid - 20}] \
  -pin_names [port_names {s_carrier_b_tvalid s_carrier_b_tuser s_carrier_b_tdata*}]

# LLRs leave on the east edge.
set_io_pin_constraint -group -order -region right:[expr {$y0 + 0.25 * $core_height}]-[expr {$y0 + 0.75 * $core_height}] \
  -pin_names [port_names {m_llr_tvalid m_llr_tuser m_llr_tdata*}]

# AXI4-Lite on the north edge, east of W0
set_io_pin_constraint -group -order -region top:$work_east-$x1 \
  -pin_names [port_names {axil_clk axil_rst_n s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r*}]

# Test pins on the south edge, east of W1
set_io_pin_constraint -group -order -region bottom:$work_east-$x1 \
  -pin_names [port_names {test_clk test_rst_n test_mode test_group* scan_en scan_in* scan_out* mbist_*}]

place_pins -hor_layers $pin_layer_ew -ver_layers $pin_layer_ns -min_distance $pin_pitch

# ----------------------------------------------------------------------------
# Check and save
# ----------------------------------------------------------------------------

# Every macro lies inside the core on the placement grid and clear of the
# others' halos.
set boxes {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 12 "Macro $name leaves the core."
  }
  if {([$box xMin] - [$core xMin]) % [dbu $site_width] || ([$box yMin] - [$core yMin]) % [dbu $row_height]} {
    utl::error FLW 13 "Macro $name is off the placement grid."
  }
  set halo [dbu $macro_halo]
  foreach {other x0 y0 x1 y1} $boxes {
    if {[$box xMin] < $x1 + $halo && [$box xMax] + $halo > $x0 && [$box yMin] < $y1 + $halo && [$box yMax] + $halo > $y0} {
      utl::error FLW 14 "Macro $name lies within the halo of $other."
    }
  }
  lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

connect_supplies
report_design_area
save_checkpoint floorplan
