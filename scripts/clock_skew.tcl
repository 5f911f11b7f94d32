# ============================================================================
# clock_skew.tcl
# Insertion delay and skew per clock, group and macro tree
# ============================================================================

source flow/common.tcl
set stage  [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$stage eq "final"} {
  read_libraries
  read_db build/final/bareilly_ceq.odb
} else {
  load_checkpoint $stage
}
set_corner_rc
set ::clock_tree_built 1
read_mode $mode
if {$stage eq "final"} {
  foreach corner $corners {
    read_spef -corner $corner build/final/bareilly_ceq_$corner.spef
  }
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Sinks by group
# ----------------------------------------------------------------------------

# Each register and macro clock pin is put in the group whose clock mux
# reaches it. Clock gates are not sinks.
set group_of [dict create]
dict for {group flops} [group_flops] {
  foreach inst $flops {
    dict set group_of [$inst getName] $group
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# The rising-edge clock arrival of a sink at one corner, earliest and latest.
proc arrival {pin corner side} {
  set vertex [lindex [$pin vertices] 0]
  set best ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp "^\\S+ $corner \\S+ (\\S+) \\^" [$path tag] -> clock]} continue
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    if {$best eq "" || ($side eq "max" ? $time > [lindex $best 1] : $time < [lindex $best 1])} {
      set best [list $clock $time]
    }
  }
  $paths finish
  return $best
}

set rows {}
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if {$cell eq $clock_gate_cell} continue

  # A register whose clock the mode holds still, such as the shift phase
  # counter in functional mode, is no sink of that mode.
  if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
  set kind [expr {[string match RM_IHPSG13* $cell] ? "macro" : "reg"}]
  if {$kind eq "macro"} {
    set group banks
  } elseif {[dict exists $group_of $name]} {
    set group "g[dict get $group_of $name]"
  } else {
    set group none
  }
  foreach corner $corners {
    set early [arrival $pin $corner min]
    set late  [arrival $pin $corner max]
    if {$early eq "" || $late eq ""} {
      lappend unclocked "$name ($corner)"
      continue
    }
    lappend rows [list [lindex $late 0] $group $kind $corner [lindex $early 1] [lindex $late 1] $name]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set file [open $report_dir/clock_skew_${stage}_$mode.txt w]
set header [format "%-9s %-5s %-5s %-5s %6s %8s %8s %8s %8s" clock group sinks corner count min_ns mean_ns max_ns skew_ns]
puts $file $header
utl::report $header
set keys {}
set samples [dict create]
set macro_arrival [dict create]
foreach row $rows {
  lassign $row clock group kind corner early late name
  if {$kind eq "macro"} {
    dict lappend macro_arrival $corner [list $name [expr {($early + $late) / 2}]]
  }
  foreach key [list [list $clock $group $kind $corner] [list $clock all $kind $corner]] {
    dict lappend samples $key [expr {($early + $late) / 2}]
    if {$key ni $keys} {
      lappend keys $key
    }
  }
}
foreach key [lsort $keys] {
  set values [dict get $samples $key]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set line [format "%-9s %-5s %-5s %-5s %6d %8.3f %8.3f %8.3f %8.3f" {*}$key [llength $values] \
    [sta::time_sta_ui $low] [sta::time_sta_ui $mean] [sta::time_sta_ui $high] [sta::time_sta_ui [expr {$high - $low}]]]
  puts $file $line
  utl::report $line
}
close $file

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every group root must reach its registers, every sink must see a clock,
# and every macro must lead the registers' mean at the slow corner by at
# least the margin that the SRAM read path and input hold are designed to.
set macro_lead_min 0.25
set failures {}
if {$mode eq "func"} {
  foreach group {g0 g1 g2 g3} {
    if {![dict exists $samples [list clk $group reg slow]]} {
      lappend failures "no clk register in group $group"
    }
  }
  if {![dict exists $samples [list axil_clk g3 reg slow]]} {
    lappend failures "no axil_clk register in group g3"
  }
  set register_mean [expr {[tcl::mathop::+ {*}[dict get $samples [list clk all reg slow]]] / [llength [dict get $samples [list clk all reg slow]]]}]
  foreach item [dict get $macro_arrival slow] {
    lassign $item name arrival
    set lead [sta::time_sta_ui [expr {$register_mean - $arrival}]]
    utl::report [format "Macro %s leads the registers' mean by %.3f ns" $name $lead]
    if {$lead < $macro_lead_min} {
      lappend failures [format "macro %s leads the registers' mean by %.3f ns, under %.2f" $name $lead $macro_lead_min]
    }
  }
}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] sinks without a clock arrival: [lrange $unclocked 0 9]"
}
if {[llength $failures]} {
  utl::error FLW 50 "Clock tree check failed:\n[join $failures \n]"
}
utl::report "CLOCK TREE PASS"
