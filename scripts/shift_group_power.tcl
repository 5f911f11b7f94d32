# ============================================================================
# shift_group_power.tcl
# Shift power and current of each scan group
# ============================================================================

source flow/common.tcl
set_thread_count 4
set activity $::env(VCD)
set prefix   $::env(GROUP_VCD)
set report   $::env(REPORT)

read_libraries
read_db $::env(ODB)
read_mode shift
foreach corner $corners {
  read_spef -corner $corner build/final/bareilly_ceq_$corner.spef
}

set flops [dict create]
dict for {group members} [group_flops] {
  dict set flops $group [llength $members]
}

# Macros by the group whose clock mux drives their clock, back through the
# tree's buffers
set macros [dict create]
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm A_CLK] getNet]
  set owner ""
  while {$owner eq ""} {
    set driver [[$net getFirstOutput] getInst]
    foreach {group patterns} $group_roots {
      foreach pattern $patterns {
        if {[string match $pattern [$driver getName]]} {
          set owner $group
        }
      }
    }
    if {$owner ne ""} break
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      utl::error FLW 54 "The clock of [$inst getName] comes from [$driver getName], which is no buffer of a group tree."
    }
    set net [$input getNet]
  }
  dict set macros [$inst getName] $owner
}
utl::report "[dict size $macros] macros on the group trees."

# Supply of each corner, from its Liberty file name (1p08V)
foreach corner $corners {
  regexp {_(\d+)p(\d+)V_} [lindex $lib_files($corner) 0] -> volts hundredths
  set supply($corner) [expr {double("$volts.$hundredths")}]
}

# ----------------------------------------------------------------------------
# Power of the whole window and of each group's periods
# ----------------------------------------------------------------------------

# Design power less the macros' dynamic power, and each macro's own
proc window_power {file} {
  global corners macros
  read_vcd -scope scan_shift_tb/dut $file
  set found {}
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    lassign [sta::design_power $scene] internal switching leakage total
    set logic [expr {$internal + $switching}]
    dict for {name group} $macros {
      lassign [sta::instance_power [sta::find_instance $name] $scene] internal switching
      set logic [expr {$logic - $internal - $switching}]
      dict set found macro $corner $name [expr {$internal + $switching}]
    }
    dict set found $corner [list $logic $leakage]
  }
  return $found
}

# A macro's internal power depends on the state of its enables, which a
# group's file does not keep, so every macro takes its power from the whole
# window and counts in the group that clocks it.
set whole [window_power $activity]
foreach group {0 1 2 3} {
  set power($group) [window_power $prefix$group.vcd]
  foreach corner $corners {
    lassign [dict get $power($group) $corner] logic leakage
    dict for {name owner} $macros {
      if {$owner == $group} {
        set logic [expr {$logic + [dict get $whole macro $corner $name]}]
      }
    }
    dict set power($group) $corner [list $logic $leakage]
  }
}
foreach corner $corners {
  lassign [dict get $whole $corner] logic leakage
  dict for {name owner} $macros {
    set logic [expr {$logic + [dict get $whole macro $corner $name]}]
  }
  dict set whole $corner [list $logic $leakage]
}

# A group pulses in one test-clock period of four, so its draw in those
# periods is four times its share of the window.
set failures {}
set file [open $report w]
puts $file "Shift power by scan group, from $activity on $::env(ODB)"
puts $file "Each group pulses in every fourth test-clock period; its draw is given over those periods."
puts $file ""
puts $file [format "%-6s %6s  %-6s %12s %12s %12s" Group Flops Corner "Window mW" "Pulse mW" "Pulse mA"]
foreach group {0 1 2 3} {
  foreach corner $corners {
    lassign [dict get $power($group) $corner] dynamic leakage
    set pulse [expr {4 * $dynamic + $leakage}]
    puts $file [format "%-6d %6d  %-6s %12.2f %12.2f %12.1f" $group [dict get $flops $group] $corner \
      [expr {$dynamic * 1e3}] [expr {$pulse * 1e3}] [expr {$pulse / $supply($corner) * 1e3}]]
  }
}
puts $file ""
foreach corner $corners {
  lassign [dict get $whole $corner] dynamic leakage
  set sum 0.0
  foreach group {0 1 2 3} {
    set sum [expr {$sum + [lindex [dict get $power($group) $corner] 0]}]
  }
  set line [format "%s: whole window %.2f mW dynamic and %.3f mW leakage, the groups add up to %.2f mW" \
    $corner [expr {$dynamic * 1e3}] [expr {$leakage * 1e3}] [expr {$sum * 1e3}]]
  puts $file $line
  utl::report $line
  if {abs($sum - $dynamic) > 0.01 * $dynamic} {
    lappend failures "$corner: the groups' dynamic power differs from the whole window's by more than 1%"
  }
}
foreach failure $failures {
  puts $file "FAIL $failure"
}
close $file

if {[llength $failures]} {
  utl::error FLW 53 [join $failures \n]
}
