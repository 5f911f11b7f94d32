# ============================================================================
# eco1.tcl
# ECO 1 on the routed database of the frozen design
# ============================================================================

# Runs in the patched copy's folder, whose build/flow takes the result as
# its eco checkpoint, so that the base final, GDS and view stages follow
# unchanged. ECO_START is the frozen design's final database, ECO_START_SPEF
# its extraction (with _slow and _fast before .spef) and ECO_EDITS the cells
# that eco/netlist_diff.py wrote.
source flow/common.tcl
source flow/settings_route.tcl
read_libraries
read_db $::env(ECO_START)
set_corner_rc
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_thread_count [expr {2 * $threads}]
set ::clock_tree_built 1
read_mode func

# ----------------------------------------------------------------------------
# State of the start database
# ----------------------------------------------------------------------------

foreach corner $corners {
  read_spef -corner $corner [file rootname $::env(ECO_START_SPEF)]_$corner.spef
}

# The same figures as the base repair stage: worst setup at the slow corner,
# hold at both, and the slew, capacitance and fanout misses against the
# Liberty limits, read from report_check_types.
proc worst_slacks {} {
  list [sta::time_sta_ui [sta::worst_slack_cmd max]] \
       [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]] \
       [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
}

proc electrical_misses {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [utl::teeStringEnd]
  regexp -all -line {\(VIOLATED\)} $text
}

proc report_state {when} {
  lassign [worst_slacks] setup slow_hold fast_hold
  set misses [electrical_misses]
  utl::report [format "ECO 1 %s: setup WNS %.3f ns, slow hold WNS %.3f ns, fast hold WNS %.3f ns, %d electrical misses" \
    $when $setup $slow_hold $fast_hold $misses]
  list $setup $slow_hold $fast_hold $misses
}

set start_state [report_state "start"]
set file [open $build_dir/eco1_start.txt w]
puts $file $start_state
close $file

proc cell_state {} {
  set state [dict create]
  foreach inst [[block] getInsts] {
    dict set state [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc signal_net {net} {
  expr {[$net getSigType] ni {POWER GROUND}}
}

remove_fillers
set cells_before [cell_state]
global_route -start_incremental

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

# Each cone cell becomes an instance named after its synthesized cell, and
# each of its inner nets a net of the same kind. A leaf is the output of a
# register, latch or macro of the database, an input port, or a routed net
# of the same value.
set endpoints {}
set cone_cells {}
proc endpoint {instance pin net} {
  lappend ::endpoints [list $instance $pin $net]
}
proc cell {name master pins} {
  lappend ::cone_cells [list $name $master $pins]
}
source $::env(ECO_EDITS)

proc eco_name {kind name} {
  return "eco1_${kind}[string trim $name _]"
}

# The database keeps bus bits of a register's name escaped.
proc find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    set net [[block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc leaf_net {leaf} {
  if {[regexp {^net:(.*)$} $leaf -> name]} {
    set net [find_net $name]
  } elseif {[regexp {^leaf:port/(.*)$} $leaf -> name]} {
    set bterm [[block] findBTerm $name]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  } elseif {[regexp {^leaf:(.*)/([^/]+)$} $leaf -> instance pin]} {
    set inst [find_inst $instance]
    set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin] getNet]}]
  } else {
    utl::error FLW 60 "ECO 1 cannot read the leaf $leaf."
  }
  if {$net eq "NULL"} {
    utl::error FLW 61 "ECO 1 finds no net in the database for $leaf."
  }
  return $net
}

set added {}
set new_nets [dict create]
foreach entry $cone_cells {
  lassign $entry name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 62 "ECO 1 finds no master $master_name."
  }
  set inst [odb::dbInst_create [block] $master [eco_name cell $name]]
  lappend added $inst
  foreach {pin connection} $pins {
    if {[string match leaf:* $connection] || [string match net:* $connection]} {
      set net [leaf_net $connection]
    } elseif {[dict exists $new_nets $connection]} {
      set net [dict get $new_nets $connection]
    } else {
      set net [odb::dbNet_create [block] [eco_name net $connection]]
      dict set new_nets $connection $net
    }
    [$inst findITerm $pin] connect $net
  }
}
utl::report "ECO 1: [llength $added] cells added."

# ----------------------------------------------------------------------------
# Endpoints and dead gates
# ----------------------------------------------------------------------------

set touched [dict create]
foreach net [dict values $new_nets] {
  dict set touched [$net getName] 1
}
foreach entry $cone_cells {
  foreach {pin connection} [lindex $entry 2] {
    if {[string match leaf:* $connection] || [string match net:* $connection]} {
      dict set touched [[leaf_net $connection] getName] 1
    }
  }
}

set dead_nets {}
foreach entry $endpoints {
  lassign $entry instance pin net_name
  set inst [find_inst $instance]
  if {$inst eq "NULL"} {
    utl::error FLW 68 "ECO 1 finds no register $instance."
  }
  set iterm [$inst findITerm $pin]
  if {![dict exists $new_nets $net_name]} {
    utl::error FLW 63 "ECO 1 has no new net $net_name for $instance/$pin."
  }
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $new_nets $net_name]
  lappend dead_nets $old_net
  utl::report "ECO 1: $instance/$pin moved from [$old_net getName] to [eco_name net $net_name]."
}

# A net without loads loses its driving gate, and the gate's inputs are
# looked at in turn. Registers, latches, macros and ports stay.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set removed {}
while {[llength $dead_nets]} {
  set net [lindex $dead_nets 0]
  set dead_nets [lrange $dead_nets 1 end]
  if {[loads $net] > 0} continue
  set inputs {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} continue
    set busy 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net && [loads [$output getNet]] > 0} {
        set busy 1
      }
    }
    if {$busy} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [signal_net [$input getNet]]} {
        lappend inputs [$input getNet]
      }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
  }
  foreach input $inputs {
    dict set touched [$input getName] 1
    lappend dead_nets $input
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
utl::report "ECO 1: [llength $removed] dead cells removed."
foreach line $removed {
  utl::report "ECO 1: removed $line"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# A new cell starts at the mean of the pins that it connects to, those of
# earlier new cells included, and is then legalized with every start cell
# locked in its place.
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

set placed {}
foreach inst $added {
  set xs 0
  set ys 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![signal_net $net]} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {$other_inst in $added && $other_inst ni $placed} continue
      lassign [pin_point $other] x y
      incr xs $x
      incr ys $y
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 64 "ECO 1 finds no placed pin beside [$inst getName]."
  }
  $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
  $inst setPlacementStatus PLACED
  lappend placed $inst
}

set locked {}
foreach inst [[block] getInsts] {
  if {$inst in $added || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
  lassign [$inst getLocation] x y
  utl::report [format "ECO 1: %s (%s) placed at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] \
    [microns $x] [microns $y]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [signal_net $net]} {
      dict set touched [$net getName] 1
    }
  }
}

# Every start cell keeps its master, place and orientation.
set moved 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved} {
  utl::error FLW 65 "ECO 1 moved or changed $moved start cells."
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Only the touched nets lose their wires; the router keeps every other one.
set rerouted 0
foreach name [lsort [dict keys $touched]] {
  set net [[block] findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
  utl::report "ECO 1: net $name is routed again ([llength [$net getITerms]] pins)"
}
utl::report "ECO 1: $rerouted nets routed again."
global_route -end_incremental

proc route {report} {
  global route_end_iteration
  detailed_route \
    -droute_end_iter $route_end_iteration \
    -output_drc $report \
    -or_seed 1 \
    -verbose 1
}

proc route_violations {report} {
  if {![file exists $report]} {
    utl::error FLW 66 "The router wrote no report $report."
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

set drc_report $report_dir/eco1_drc.rpt
route $drc_report
for {set round 1} {$round <= $antenna_route_rounds} {incr round} {
  if {![repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin]} break
  set drc_report $report_dir/eco1_drc_antenna_$round.rpt
  route $drc_report
}
set antenna_nets [check_antennas -report_file $report_dir/eco1_antennas.rpt]
set violations [route_violations $drc_report]
utl::report "ECO 1 after routing: $violations routing violations, $antenna_nets nets over the antenna ratio"
if {$violations > 0 || $antenna_nets > 0} {
  utl::error FLW 67 "ECO 1 left $violations routing violations and $antenna_nets antenna nets."
}

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------

filler_placement $fill_cells
check_placement -verbose
connect_supplies
check_supplies
utl::report "Instances after ECO 1: [llength [[block] getInsts]]"
save_checkpoint eco_candidate
