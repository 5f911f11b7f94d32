# ============================================================================
# check_scan_enable.tcl
# scan_en timing at every test enable pin
# ============================================================================

source flow/common.tcl
set stage  [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "hold_capture"}]
set mode   $::env(MODE)
set corner $::env(CORNER)
if {[info exists ::env(SDC_DIR)] && $::env(SDC_DIR) ne ""} {
  set sdc($mode) $::env(SDC_DIR)/$mode.sdc
}

# One corner a session, as in timing.tcl
set corners [list $corner]
load_checkpoint $stage
set_corner_rc
set ::clock_tree_built 1
if {$stage in {eco antenna}} {
  read_spef -corner $corner $build_dir/${stage}_$corner.spef
} else {
  estimate_parasitics -placement
}
read_mode $mode

# ----------------------------------------------------------------------------
# Pins that scan_en must reach
# ----------------------------------------------------------------------------

# The test enable of every scan flop and of every clock gate but the group
# gates, whose test enable is tied low, and the enable of the group gates
set required [dict create]
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    dict set required [$inst getName]/SCE "scan flop SCE"
  } elseif {$master eq $clock_gate_cell && [string match $group_gates [$inst getName]]} {
    dict set required [$inst getName]/GATE "group gate GATE"
  } elseif {$master eq $clock_gate_cell} {
    dict set required [$inst getName]/SCE "clock gate SCE"
  }
}

# ----------------------------------------------------------------------------
# Worst setup and hold path from scan_en to each endpoint
# ----------------------------------------------------------------------------

set failures {}
if {![dict size $required]} {
  lappend failures "no scan flop or clock gate in the $stage database"
}
foreach {side check} {max setup min hold} {
  set slack_of [dict create]
  foreach end [find_timing_paths -from [get_ports scan_en] -path_delay $side -sort_by_slack \
                 -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set iterm [sta::sta_to_db_pin [[$end path] pin]]
    dict set slack_of [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [sta::time_sta_ui [$end slack]]
  }

  set count [dict create]
  set worst [dict create]
  dict for {pin slack} $slack_of {
    set kind [expr {[dict exists $required $pin] ? [dict get $required $pin] : "other endpoint"}]
    dict incr count $kind
    if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
      dict set worst $kind $slack
    }
  }
  set missing [lmap pin [dict keys $required] { expr {[dict exists $slack_of $pin] ? [continue] : $pin} }]

  foreach kind {"scan flop SCE" "clock gate SCE" "group gate GATE" "other endpoint"} {
    if {![dict exists $count $kind]} {
      puts [format "scan_en %-7s %-4s %-5s %-15s     0 paths" $mode $corner $check $kind]
      continue
    }
    set slack [dict get $worst $kind]
    puts [format "scan_en %-7s %-4s %-5s %-15s %5d paths, worst slack %6.3f ns" $mode $corner $check $kind [dict get $count $kind] $slack]
    if {$slack < 0} {
      lappend failures [format "%s slack %.3f ns at a %s" $check $slack $kind]
    }
  }
  if {[llength $missing]} {
    lappend failures "no $check path from scan_en to [llength $missing] pins, such as [lrange $missing 0 2]"
  }
}

if {[llength $failures]} {
  puts "FAIL scan_en in $mode at $corner on $stage with $sdc($mode): [join $failures {; }]"
  exit 1
}
puts "PASS scan_en in $mode at $corner on $stage with $sdc($mode)"
