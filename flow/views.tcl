# ============================================================================
# views.tcl
# Constraints of one mode and corner, and the tester's scan timing
# ============================================================================

# Each corner and mode is read in a session of its own, because the
# reference registers of the port budgets are chosen per corner, and a
# second SDC read in one session adds to the first.
source flow/views_common.tcl
set corner $::env(CORNER)
set mode   $::env(MODE)
set_thread_count $::env(VIEW_THREADS)

read_corner $corner
read_db build/final/bareilly_ceq.odb
read_spef build/final/bareilly_ceq_$corner.spef

set ::clock_tree_built 1
read_sdc $sdc($mode)
write_sdc build/final/bareilly_ceq_${mode}_$corner.sdc
if {$mode ne "shift"} {
  exit
}

# ----------------------------------------------------------------------------
# Scan port timing for the tester
# ----------------------------------------------------------------------------

# Times count from the test_clk edge at the pin that pulses the group. A
# scan input must be stable from its setup time before that edge until its
# hold time after it, and a scan output changes between its earliest and
# latest time after it. scan_en counts from every test_clk edge.
proc vertex_of {port} {
  return [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
}

# Latest or earliest change of an output after the launching edge
proc output_time {port side} {
  set times {}
  foreach edge {rise fall} {
    set paths [[vertex_of $port] path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^} [$path tag] -> clock]} {
        lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    utl::error FLW 51 "$port has no $side path in shift."
  }
  return [sta::time_sta_ui [tcl::mathfunc::$side {*}$times]]
}

# Latest (max) or earliest (min) arrival at an input that its worst path
# allows, after the launching edge
proc input_time {port side} {
  set end [lindex [find_timing_paths -from [get_ports $port] -path_delay $side -sort_by_slack] 0]
  if {$end eq ""} {
    utl::error FLW 52 "$port has no $side path in shift."
  }
  set start [[$end path] start_path]
  regexp {^\S+ \S+ \S+ (\S+) } [$start tag] -> clock
  set allowed [expr {$side eq "max" ? [$start arrival] + [$end slack] : [$start arrival] - [$end slack]}]
  return [sta::time_sta_ui [expr {$allowed - [[sta::find_clock $clock] time rise]}]]
}

sta::worst_slack_cmd max
set file [open build/final/bareilly_ceq_tester_$corner.txt w]
puts $file "# Scan port timing in shift at the $corner corner, from $sdc(shift) on build/final/bareilly_ceq.odb"
puts $file "# ns from the test_clk edge at the pin that pulses the group, for scan_en from every test_clk edge"
puts $file [format "%-12s %5s %8s %8s %8s %9s %9s" port group tree setup hold earliest latest]
foreach group {0 1 2 3} {
  set clock shift_g$group
  set tree [mean_clock_arrival $clock]
  set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
  foreach chain [list [expr {2 * $group}] [expr {2 * $group + 1}]] {
    set latest   [input_time "scan_in\[$chain\]" max]
    set earliest [input_time "scan_in\[$chain\]" min]
    puts $file [format "%-12s %5d %8.3f %8.3f %8.3f" "scan_in\[$chain\]" $group $tree \
      [expr {$period - $latest}] $earliest]
    set latest   [output_time "scan_out\[$chain\]" max]
    set earliest [output_time "scan_out\[$chain\]" min]
    puts $file [format "%-12s %5d %8.3f %8s %8s %9.3f %9.3f" "scan_out\[$chain\]" $group $tree "" "" $earliest $latest]
  }
}

# scan_en, which reaches every group
set period [sta::time_sta_ui [[sta::find_clock test_clk] period]]
set latest   [input_time scan_en max]
set earliest [input_time scan_en min]
puts $file [format "%-12s %5s %8s %8.3f %8.3f" scan_en all "" [expr {$period - $latest}] $earliest]
close $file
