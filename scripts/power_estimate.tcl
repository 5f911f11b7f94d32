# ============================================================================
# power_estimate.tcl
# Burst power estimate of a flow checkpoint
# ============================================================================

source scripts/script_common.tcl

set database [input POWER_ODB build/flow/global_route.odb]
set activity [input POWER_ACTIVITY build/signoff/bareilly_ceq/activity/activity.tcl]
set gates    [input POWER_GATES 1]
foreach file [list $database $activity] {
  if {![file exists $file]} {
    utl::error FLW 90 "$file does not exist."
  }
}

set corners {typ}
read_libraries
read_db $database
set_corner_rc
set_routing_layers -signal $min_route_layer-$max_route_layer
set ::clock_tree_built 1
estimate_parasitics -placement
read_mode func

# Activity by pin, from sign-off's gate-level run of the workload on a
# database of the same synthesis. Cells that the flow added under other
# names take the activity that the timer propagates to them. Synthesized
# gates keep their names only within one synthesis, so with POWER_GATES=0
# only registers and ports are read.
set file [open $activity]
set applied 0
set skipped 0
while {[gets $file line] >= 0} {
  if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} continue
  set name [string map {\\ {}} $name]
  if {!$gates && [regexp {^_[0-9]+_\.} $name]} {
    incr skipped
    continue
  }
  if {[regexp {^(.*)\.([^.]+)$} $name -> inst pin] && [set object [get_pins -quiet "$inst/$pin"]] ne ""} {
    sta::set_power_pin_activity $object $density $duty
    incr applied
  } elseif {[set object [get_ports -quiet $name]] ne ""} {
    sta::set_power_input_port_activity $object $density $duty
    incr applied
  }
}
close $file
if {$applied == 0} {
  utl::error FLW 91 "No activity of $activity matches $database."
}
utl::report "Activity applied to $applied pins and ports, $skipped gate pins left to propagation."
report_power -digits 3

# Power by instance name prefix
if {[input POWER_BY_PREFIX 0]} {
  array set by_prefix {}
  array set by_count {}
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {[regexp {^_[0-9]+_$} $name] || [regexp {^u_} $name] || [regexp {\$} $name]} {
      set prefix synth
    } else {
      regexp {^[A-Za-z_]*} $name prefix
      set prefix [string trimright $prefix _]
    }
    set total [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    if {![info exists by_prefix($prefix)]} { set by_prefix($prefix) 0.0; set by_count($prefix) 0 }
    set by_prefix($prefix) [expr {$by_prefix($prefix) + $total}]
    incr by_count($prefix)
  }
  foreach prefix [lsort [array names by_prefix]] {
    if {$by_count($prefix) >= 20} {
      puts [format "prefix %-18s %6d %8.3f mW" $prefix $by_count($prefix) [expr {$by_prefix($prefix) * 1e3}]]
    }
  }
}
