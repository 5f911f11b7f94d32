# ============================================================================
# check_floorplan.tcl
# Placed design held to the floorplan and scan targets
# ============================================================================

source flow/common.tcl

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_utilization {0.50 0.62}
set target_aspect      {1.5 1.7}
set target_chains      8
set target_taps        {north {0.1667 0.5 0.8333} south {0.25 0.75}}
set allowed_layers     {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set pin_edges {
  west  {clk rst_n s_carrier_a_* s_carrier_b_*}
  east  {m_llr_*}
  north {axil_clk axil_rst_n s_axil_*}
  south {test_clk test_rst_n test_mode test_group* scan_en scan_in* scan_out* mbist_*}
}

proc fail {message} {
  global failures
  lappend failures $message
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

proc check_settings {} {
  global utilization aspect_ratio macro_halo max_route_layer min_route_layer allowed_layers
  global chains_per_group group_roots target_chains taps_north taps_south target_taps
  if {$utilization != 0.54} { fail "settings: utilization $utilization, not 0.54" }
  if {$aspect_ratio != 1.6} { fail "settings: aspect ratio $aspect_ratio, not 1.6" }
  if {$macro_halo < 40} { fail "settings: macro halo $macro_halo under 40 um" }
  foreach layer [list $min_route_layer $max_route_layer] {
    if {$layer ni $allowed_layers} { fail "settings: routing layer $layer outside Metal1 to TopMetal1" }
  }
  if {$chains_per_group * [dict size $group_roots] != $target_chains} {
    fail "settings: [expr {$chains_per_group * [dict size $group_roots]}] chains, not $target_chains"
  }
  if {[list north $taps_north south $taps_south] ne $target_taps} { fail "settings: taps $taps_north / $taps_south" }
}

# ----------------------------------------------------------------------------
# Die and utilization
# ----------------------------------------------------------------------------

proc check_die {} {
  global target_utilization target_aspect
  set die [[block] getDieArea]
  set core [[block] getCoreArea]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  if {$aspect < [lindex $target_aspect 0] || $aspect > [lindex $target_aspect 1]} {
    fail [format "die: width over height %.2f, outside %s" $aspect $target_aspect]
  }
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set used [expr {$area / ([$core dx] * double([$core dy]))}]
  if {$used < [lindex $target_utilization 0] || $used > [lindex $target_utilization 1]} {
    fail [format "die: utilization %.3f, outside %s" $used $target_utilization]
  }
  utl::report [format "Die %.0f x %.0f um, utilization %.1f%%" [microns [$die dx]] [microns [$die dy]] [expr {100 * $used}]]
}

# ----------------------------------------------------------------------------
# Macros, orientation and halos
# ----------------------------------------------------------------------------

# Both SRAMs have every signal pin on their bottom edge, so a macro in the
# north half must stand upright (R0) and one in the south half mirrored (MX),
# which faces the pins to the logic between them.
proc check_macros {} {
  global macro_halo
  set core [[block] getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set halo [dbu $macro_halo]
  set macros {}
  set keepouts {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] != 10} { fail "macros: [llength $macros] found, not 10" }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set north [expr {[$box yMin] + [$box yMax] > 2 * $middle}]
    set orientation [$inst getOrient]
    if {($north && $orientation ne "R0") || (!$north && $orientation ne "MX")} {
      fail "macros: $name is $orientation in the [expr {$north ? {north} : {south}}] half"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "macros: $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macros: $name leaves the core"
    }
    lappend keepouts $name [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }

  foreach {name keepout} $keepouts {
    foreach other $macros {
      set box [$other getBBox]
      set zone [list [expr {[lindex $keepout 0] + $halo}] [expr {[lindex $keepout 1] + $halo}] [expr {[lindex $keepout 2] - $halo}] [expr {[lindex $keepout 3] - $halo}]]
      if {[$other getName] ne $name && [overlaps $zone [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        fail "macros: [$other getName] overlaps $name"
      }
    }
    foreach row [[block] getRows] {
      set box [$row getBBox]
      if {[overlaps $keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        fail "macros: row [$row getName] lies in the halo of $name"
      }
    }
  }
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach {name keepout} $keepouts {
      if {[overlaps $keepout {*}$cell]} {
        fail "macros: [$inst getName] lies in the keep-out of $name"
      }
    }
  }
}

proc overlaps {zone x0 y0 x1 y1} {
  lassign $zone zx0 zy0 zx1 zy1
  return [expr {$x0 < $zx1 && $x1 > $zx0 && $y0 < $zy1 && $y1 > $zy0}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_edge {box} {
  set die [[block] getDieArea]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}

proc check_pins {} {
  global pin_edges target_taps tap_size allowed_layers
  set die [[block] getDieArea]
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ni $allowed_layers} {
          fail "pins: $name on [[$box getTechLayer] getName]"
        }
        set edge [pin_edge $box]
        if {[$bterm getSigType] in {POWER GROUND}} {
          check_tap $name $box $edge
          continue
        }
        set expected ""
        dict for {side patterns} $pin_edges {
          foreach pattern $patterns {
            if {[string match $pattern $name]} {
              set expected $side
            }
          }
        }
        if {$expected ne $edge} {
          fail "pins: $name on the $edge edge, not $expected"
        }
      }
    }
  }
}

# A supply pin is a TopMetal1 square at the die edge under a tap, VDD west of
# the tap's centre and VSS east of it.
proc check_tap {name box edge} {
  global target_taps tap_size
  set die [[block] getDieArea]
  if {[[$box getTechLayer] getName] ne "TopMetal1"} { fail "taps: $name pin on [[$box getTechLayer] getName]" }
  if {abs([microns [$box getDX]] - $tap_size) > 0.01 || abs([microns [$box getDY]] - $tap_size) > 0.01} {
    fail "taps: $name pin is not $tap_size um square"
  }
  if {$edge ni {north south}} {
    fail "taps: $name pin on the $edge edge"
    return
  }
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set found 0
  foreach fraction [dict get $target_taps $edge] {
    set tap [expr {$fraction * [$die dx]}]
    if {abs($centre - $tap) < [dbu [expr {$tap_size + 5}]]} {
      set found 1
      if {($name eq "VDD") != ($centre < $tap)} { fail "taps: $name pin on the wrong side of the tap at $fraction" }
    }
  }
  if {!$found} { fail "taps: $name pin at [microns [expr {int($centre)}]] um is under no tap of the $edge edge" }
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

proc check_layers {} {
  global allowed_layers
  foreach net [[block] getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set layers [list [[[$box getBlockVia] getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        if {[lindex $layers 0] ni $allowed_layers} {
          fail "layers: [$net getName] has a shape on [lindex $layers 0]"
          return
        }
      }
    }
  }
  foreach grid [[block] getTrackGrids] {
    set layer [[$grid getTechLayer] getName]
    if {$layer ni $allowed_layers} { fail "layers: routing tracks on $layer" }
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain is walked from scan_in through SCD and Q to scan_out, across
# the buffers and hold delay cells that repair put on the way. It must stay
# in one group, and every flop of a group must be on one of its chains.
proc buffered_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc check_chains {} {
  global target_chains sync_first_stage chains_per_group
  set group_of [dict create]
  dict for {group flops} [group_flops] {
    foreach inst $flops {
      dict set group_of [$inst getName] $group
    }
  }
  set visited [dict create]
  set per_group [dict create]
  for {set chain 0} {$chain < $target_chains} {incr chain} {
    set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
    set groups {}
    set last ""
    while {1} {
      set next ""
      set reached [buffered_nets $net]
      foreach branch $reached {
        foreach iterm [$branch getITerms] {
          if {[[$iterm getMTerm] getName] eq "SCD"} {
            set next [$iterm getInst]
          }
        }
      }
      if {$next eq ""} break
      set name [$next getName]
      if {[dict exists $visited $name]} {
        fail "chains: $name is reached twice"
        break
      }
      dict set visited $name $chain
      if {![dict exists $group_of $name]} {
        fail "chains: $name on chain $chain is in no group"
      } elseif {[dict get $group_of $name] ni $groups} {
        lappend groups [dict get $group_of $name]
      }
      set last $next
      set net [[$next findITerm Q] getNet]
    }
    set out [[block] findBTerm "scan_out\[$chain\]"]
    if {[$out getNet] ni $reached || $last eq ""} {
      fail "chains: chain $chain does not reach scan_out\[$chain\]"
    }
    if {[llength $groups] != 1} {
      fail "chains: chain $chain crosses groups $groups"
    }
    if {$last ne "" && [string match $sync_first_stage [$last getName]]} {
      fail "chains: chain $chain ends on the synchronizer stage [$last getName]"
    }
    dict lappend per_group [lindex $groups 0] $chain
  }
  dict for {group chains} $per_group {
    if {[llength $chains] != $chains_per_group} { fail "chains: group $group has chains $chains" }
  }
  dict for {name group} $group_of {
    if {![dict exists $visited $name]} {
      fail "chains: $name of group $group is on no chain"
      break
    }
  }
  utl::report "Chains hold [dict size $visited] of [dict size $group_of] group flops."
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

proc check_all {} {
  global failures
  set failures {}
  foreach check {check_settings check_die check_macros check_pins check_layers check_chains} {
    $check
  }
  return $failures
}

if {![info exists check_floorplan_library]} {
  if {[info exists ::env(FINAL)]} {
    read_libraries
    read_db build/final/bareilly_ceq.odb
  } else {
    load_checkpoint place
  }
  set failures [check_all]
  foreach failure $failures {
    puts "FAIL $failure"
  }
  if {[llength $failures]} {
    utl::error CHK 1 "[llength $failures] floorplan targets missed."
  }
  puts "Floorplan and scan targets met."
}
