# ============================================================================
# pdn.tcl
# Power grid fed from the chip's TopMetal2 taps
# ============================================================================

source flow/common.tcl
load_checkpoint scan

set die_width  [microns [[[block] getDieArea] xMax]]
set die_height [microns [[[block] getDieArea] yMax]]
set core_x0    [microns [[[block] getCoreArea] xMin]]

# pdngen places a strap by its centre line, so the VDD strap of a pair that
# straddles a column at x lies half a gap and half a width west of it.
proc pair_offset {x width} {
  global tap_gap core_x0
  return [expr {round(($x - $tap_gap / 2 - $width / 2 - $core_x0) / 0.005) * 0.005}]
}

proc tap_centre {fraction} {
  global die_width
  return [expr {round($fraction * $die_width / 0.01) * 0.01}]
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

add_pdn_stripe -grid core -layer Metal4 -width $strap_m4_width -spacing $tap_gap \
  -pitch $strap_m4_pitch -offset [pair_offset $strap_m4_pitch $strap_m4_width]

add_pdn_stripe -grid core -layer Metal5 -width $strap_m5_width \
  -spacing [expr {$strap_m5_pitch / 2 - $strap_m5_width}] -pitch $strap_m5_pitch \
  -offset [expr {$strap_m5_pitch / 4}]

# Trunks under the taps go first. A column strap that would overlap a trunk
# is then left out by pdngen, so the columns need no gaps of their own.
# TopMetal1 wider than 30 um needs slits (the kit's rule Slt.c.TM1), so each
# rail's trunk is drawn as parallel straps with a slit between neighbours:
# VDD fills the trunk width west of the tap gap, VSS the same width east.
set trunk_strap_width [expr {($trunk_width - ($trunk_straps - 1) * $trunk_slit) / $trunk_straps}]
if {$trunk_strap_width > 30.0} {
  utl::error FLW 57 "TopMetal1 trunk straps of $trunk_strap_width um need slits"
}
foreach fraction [concat $taps_north $taps_south] {
  set centre [tap_centre $fraction]
  for {set k 0} {$k < $trunk_straps} {incr k} {
    set step [expr {$k * ($trunk_strap_width + $trunk_slit)}]
    dict for {net west} [list VDD [expr {$centre - $tap_gap / 2 - $trunk_width}] \
                              VSS [expr {$centre + $tap_gap / 2}]] {
      set middle [expr {$west + $step + $trunk_strap_width / 2 - $core_x0}]
      add_pdn_stripe -grid core -layer TopMetal1 -nets $net -width $trunk_strap_width \
        -offset [expr {round($middle / 0.005) * 0.005}] \
        -pitch $die_width -number_of_straps 1 -extend_to_boundary
    }
  }
}

# A slit or the gap between a tap's rails is narrower than a TopMetal1
# wire and its spacing on both sides, yet the router counts tracks in it,
# and a signal sent there over a macro cannot drop to Metal5 between the
# macro grid's straps. Each gap is closed to signal routing on TopMetal1.
proc block_trunk_gaps {} {
  global taps_north taps_south trunk_straps trunk_strap_width trunk_slit trunk_width tap_gap die_height
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  set gaps 0
  foreach fraction [concat $taps_north $taps_south] {
    set west [expr {[tap_centre $fraction] - $tap_gap / 2 - $trunk_width}]
    set edges {}
    for {set k 1} {$k < $trunk_straps} {incr k} {
      lappend edges [expr {$west + $k * $trunk_strap_width + ($k - 1) * $trunk_slit}] $trunk_slit
    }
    lappend edges [expr {$west + $trunk_width}] $tap_gap
    for {set k 1} {$k < $trunk_straps} {incr k} {
      lappend edges [expr {$west + $trunk_width + $tap_gap + $k * $trunk_strap_width + ($k - 1) * $trunk_slit}] $trunk_slit
    }
    foreach {x0 width} $edges {
      odb::dbObstruction_create [block] $layer [dbu $x0] 0 [dbu [expr {$x0 + $width}]] [dbu $die_height]
      incr gaps
    }
  }
  utl::report "TopMetal1 closed to signals in $gaps trunk gaps."
}

# The column pitch divides the width into a whole number of columns, and
# every tap falls on one of them.
set column_pitch [expr {round($die_width / $tm1_columns / 0.01) * 0.01}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -spacing $tap_gap \
  -pitch $column_pitch -offset [pair_offset $column_pitch $strap_tm1_width]

# pdngen builds no via stack from Metal1 to TopMetal1 past a Metal5 strap,
# so every pair of layers is joined on its own.
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The SRAMs' VDD!, VDDARRAY! and VSS! are upright Metal4 straps. Metal5
# crosses them and meets TopMetal1 above.
define_pdn_grid -name sram -macro -cells $macros -grid_over_boundary -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer Metal5 -width $macro_m5_width -spacing $tap_gap \
  -pitch $macro_m5_pitch -offset [expr {$macro_m5_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins
block_trunk_gaps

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
  foreach {edge fractions} [list north $taps_north south $taps_south] {
    foreach fraction $fractions {
      if {$net_name eq "VDD"} {
        set x0 [expr {[tap_centre $fraction] - $tap_gap / 2 - $tap_size}]
      } else {
        set x0 [expr {[tap_centre $fraction] + $tap_gap / 2}]
      }
      set y0 [expr {$edge eq "north" ? $die_height - $tap_size : 0}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [dbu $x0] [dbu $y0] \
        [dbu [expr {$x0 + $tap_size}]] [dbu [expr {$y0 + $tap_size}]]
      $pin setPlacementStatus FIRM
    }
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
