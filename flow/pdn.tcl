# ============================================================================
# pdn.tcl
# Power grid fed from the chip's TopMetal2 taps
# ============================================================================

source flow/common.tcl
load_checkpoint scan

set die        [[block] getDieArea]
set core       [[block] getCoreArea]
set die_width  [microns [$die xMax]]
set die_height [microns [$die yMax]]
set core_x0    [microns [$core xMin]]
set core_y0    [microns [$core yMin]]

# ----------------------------------------------------------------------------
# Tap columns
# ----------------------------------------------------------------------------

# Each tap is a VDD and VSS pair, VDD to the west, centred at its fraction of
# the width.
set tap_columns {}
foreach {edge fractions} [list north $taps_north south $taps_south] {
  foreach fraction $fractions {
    set centre [expr {round($fraction * $die_width / 0.01) * 0.01}]
    lappend tap_columns $edge $centre
  }
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# TopMetal1 runs north to south in pairs at a 24th of the width. The pairs at
# the tap columns are as wide as the taps and reach the die edge, so the
# taps' current enters them directly. A narrow Metal4 pair under each one
# takes the current down to the rails, because pdngen builds no via stack
# from Metal1 to TopMetal1 past a Metal5 strap.
set centres {}
foreach {edge centre} $tap_columns {
  lappend centres $centre
}
for {set k 1} {$k < 24} {incr k} {
  set centre [expr {round($k * $die_width / 24.0 / 0.01) * 0.01}]
  set trunk 0
  foreach tap $centres {
    if {abs($tap - $centre) < 1.0} {
      set centre $tap
      set trunk 1
    }
  }
  if {$trunk} {
    set width $trunk_width
    set extend -extend_to_boundary
  } else {
    set width $strap_tm1_width
    set extend {}
  }
  set offset [expr {$centre - $width - $tap_gap / 2 - $core_x0}]
  add_pdn_stripe -grid core -layer TopMetal1 -width $width -spacing $tap_gap \
    -offset $offset -pitch $die_width -number_of_straps 1 {*}$extend
  add_pdn_stripe -grid core -layer Metal4 -width $strap_m4_width \
    -spacing [expr {$width + $tap_gap - $strap_m4_width}] \
    -offset [expr {$offset + ($width - $strap_m4_width) / 2}] -pitch $die_width -number_of_straps 1
}

# Metal5 spreads current east to west between the TopMetal1 pairs, with VDD
# and VSS evenly interleaved.
add_pdn_stripe -grid core -layer Metal5 -width $strap_m5_width \
  -spacing [expr {$strap_m5_pitch / 2 - $strap_m5_width}] -pitch $strap_m5_pitch \
  -offset [expr {$strap_m5_pitch / 4}]

add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The SRAMs' VDD!, VDDARRAY! and VSS! are upright Metal4 straps. Metal5
# crosses them and meets the TopMetal1 pairs above.
define_pdn_grid -name sram -macro -cells $macros -grid_over_boundary -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer Metal5 -width $macro_m5_width -spacing $tap_gap \
  -pitch $macro_m5_pitch -offset [expr {$macro_m5_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# The block's only supply pins are TopMetal1 squares under the taps.
set layer [[ord::get_db_tech] findLayer TopMetal1]
foreach {net_name type} {VDD POWER VSS GROUND} {
  set net [[block] findNet $net_name]
  set bterm [[block] findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
  foreach {edge centre} $tap_columns {
    if {$net_name eq "VDD"} {
      set x0 [expr {$centre - $tap_gap / 2 - $tap_size}]
    } else {
      set x0 [expr {$centre + $tap_gap / 2}]
    }
    set y0 [expr {$edge eq "north" ? $die_height - $tap_size : 0}]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [dbu $x0] [dbu $y0] [dbu [expr {$x0 + $tap_size}]] [dbu [expr {$y0 + $tap_size}]]
    $pin setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Check and save
# ----------------------------------------------------------------------------

check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $report_dir/power_grid_$net.rpt
}
save_checkpoint pdn
