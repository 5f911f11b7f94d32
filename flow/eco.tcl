# ============================================================================
# eco.tcl
# Repair on the routed database with extracted parasitics
# ============================================================================

source flow/common.tcl
source flow/settings_route.tcl
load_checkpoint detail_route
set_corner_rc
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_dont_use $place_dont_use
set_thread_count [expr {2 * $threads}]

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

# The ECO repairs against the Liberty limits only, which are sign-off's, and
# not the flow's tighter slew limit of the earlier stages, so that it touches
# only the nets that sign-off finds over a limit.
set ::clock_tree_built 1
read_mode func

# Extraction runs in a session of its own (see extract.tcl), and this
# session reads its SPEF at each corner.
proc extract_stage {stage spef} {
  global corners
  exec env STAGE=$stage SPEF=$spef openroad -exit -no_init -threads $::threads flow/extract.tcl \
    > [file rootname $spef].log 2>@1
  foreach corner $corners {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
}
extract_stage detail_route $build_dir/eco_before.spef

# The worst of setup at the slow corner and hold at both corners, and the
# count of slew, capacitance and fanout misses against the Liberty limits.
proc worst_slack {} {
  expr {min([sta::time_sta_ui [sta::worst_slack_cmd max]],
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]],
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]])}
}

# Misses are read from report_check_types, since the fanout count command
# crashed on this database when called before any report. Each is a pin
# and a kind. Antenna diodes count as fanout to the timer but not to
# sign-off, so a fanout miss stands only if the loads other than diodes
# exceed the limit. Probe P16 read seven fanout misses on its routed
# database, all of them from diodes.
proc electrical_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [utl::teeStringEnd]
  set found {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance|fanout)\s*$} $line -> section]} continue
    if {![string match "*(VIOLATED)*" $line]} continue
    if {$section eq ""} {
      utl::error FLW 41 "A violation outside a section of report_check_types: $line"
    }
    if {![regexp {^(\S+)\s+(\S+)} $line -> pin limit]} {
      utl::error FLW 45 "No pin in the violation line: $line"
    }
    if {$section eq "fanout" && [fanout_without_diodes $pin] <= $limit} continue
    lappend found [list $section $pin]
  }
  return $found
}

proc fanout_without_diodes {pin} {
  global antenna_diode
  set driver [sta::find_pin $pin]
  if {$driver eq "NULL" || $driver eq ""} {
    utl::error FLW 46 "No pin $pin for its fanout violation."
  }
  set loads 0
  foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    if {[get_property [get_cells -of_objects $load] ref_name] ne $antenna_diode} {
      incr loads
    }
  }
  return $loads
}

proc electrical_counts {} {
  set counts [dict create slew 0 capacitance 0 fanout 0]
  foreach violator [electrical_violators] {
    dict incr counts [lindex $violator 0]
  }
  return $counts
}

# The macro output pins whose load at the slow corner exceeds the given
# share of their capacitance limit, and any the timer reads over it.
proc macro_cap_violators {share} {
  global eco_macro_cap_limit
  utl::teeStringBegin
  report_check_types -max_capacitance -violators
  set text [utl::teeStringEnd]
  set found {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin_name]} continue
    set inst [[block] findInst $inst_name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
    lappend found [$inst findITerm $pin_name]
  }
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || $iterm in $found} continue
      utl::redirectStringBegin
      report_net -corner slow -digits 5 [[$iterm getNet] getName]
      set text [utl::redirectStringEnd]
      if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        utl::error FLW 44 "No capacitance read for [[$iterm getNet] getName]."
      }
      if {$high eq ""} {
        set high $low
      }
      if {$high > $share * $eco_macro_cap_limit} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc electrical_misses {} {
  llength [electrical_violators]
}

proc report_state {when} {
  set counts [electrical_counts]
  utl::report [format "ECO %s: setup WNS %.3f ns, slow hold WNS %.3f ns, fast hold WNS %.3f ns, slew %d, capacitance %d, fanout %d misses" \
    $when \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]] \
    [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]]
}

proc keep_routed {reason} {
  global build_dir corners
  utl::report "ECO: $reason, so the routed database is kept."
  foreach corner $corners {
    file copy -force $build_dir/eco_before_$corner.spef $build_dir/eco_$corner.spef
  }
  file copy -force $build_dir/detail_route.odb $build_dir/eco.odb
  file mtime $build_dir/eco.odb [clock seconds]
  exit 0
}

proc signal_net {net} {
  expr {[$net getSigType] ni {POWER GROUND}}
}

# The ECO's own margins: hold is repaired only where it misses, and a clock
# pin slew at the slow corner above the limit has its net buffered at its
# sinks. Run F5's probe read 152 ps at the typical corner, sign-off's corner
# for that limit, where this extraction read 215 ps at the slow one, so
# 0.19 ns here stands for about 134 ps at typical against 150 ps.
set eco_hold_margin      0.01
set eco_clock_slew_limit 0.19
set eco_macro_buffer     sg13g2_buf_4

# The SRAMs' Liberty limits their outputs to 64 fF at every corner. Run F8
# buffered the three outputs over it on the routed extraction, and its
# reroute left a fourth at 64.83 fF (60.1 and 59.5 fF on two more), so an
# output above 90% of the limit is buffered too.
set eco_macro_cap_limit 0.064
set eco_macro_cap_share 0.90
set eco_dont_use        {sg13g2_buf_1 sg13g2_buf_2}

# Clock nets whose register pins see more slew at the slow corner than the
# limit get a buffer at the centre of their sinks, and repeaters along the
# wire from their driver when it is long. The limit stands for sign-off's
# 150 ps at the typical corner: run F5's probe read 152 ps at typ where this
# extraction read 215 ps at slow.
proc clock_pin_slew {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  get_property $pin slew_max
}

set clock_nets {}
foreach net [[block] getNets] {
  if {![signal_net $net]} continue
  set worst 0.0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend sinks $iterm
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
      set worst [expr {max($worst, [clock_pin_slew $iterm])}]
    }
  }
  if {$worst > $eco_clock_slew_limit} {
    lappend clock_nets [list $net $sinks $worst]
  }
}
report_state "before repair"
set before_slack [worst_slack]
set before_violators [electrical_violators]
set before_misses [llength $before_violators]
utl::report "ECO: [llength $clock_nets] clock nets over the clock pin slew limit."
if {$before_slack >= 0 && $before_misses == 0 && ![llength $clock_nets]} {
  keep_routed [format "worst slack %.3f ns, no electrical miss and no clock net over its slew" $before_slack]
}

# ----------------------------------------------------------------------------
# State of the routed placement
# ----------------------------------------------------------------------------

# Each cell's master, place and orientation, and each net's pins, so that
# only the cells that the repair adds, resizes or moves, and only the nets
# whose pins change, lose their wires.
proc cell_state {} {
  set state [dict create]
  foreach inst [[block] getInsts] {
    dict set state [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}


# Any error from here on, such as a router that cannot read a wire, leaves
# the routed database as it was.
if {[catch {
remove_fillers
set cells_before [cell_state]
set pins_before [dict create]
foreach net [[block] getNets] {
  if {[signal_net $net]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental

set clock_buffers 0
foreach entry $clock_nets {
  lassign $entry net sinks worst
  set xs 0
  set ys 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] ok x y
    incr xs $x
    incr ys $y
  }
  set x [expr {$xs / [llength $sinks]}]
  set y [expr {$ys / [llength $sinks]}]
  set pins [lmap iterm $sinks { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
  set buffer [insert_buffer -buffer_cell $clock_repeater -load_pins $pins \
    -location [list [microns $x] [microns $y]] -buffer_name ecoclk -net_name ecoclk_net]
  incr clock_buffers
  set input [[[sta::sta_to_db_inst $buffer] findITerm A] getNet]
  set driver [$input getFirstOutput]
  lassign [$driver getAvgXY] ok x0 y0
  set count [expr {int(ceil([microns [expr {abs($x - $x0) + abs($y - $y0)}]] / $clock_repeater_spacing)) - 1}]
  for {set step $count} {$step >= 1} {incr step -1} {
    insert_buffer -net [[$driver getNet] getName] -buffer_cell $clock_repeater \
      -location [list [microns [expr {$x0 + ($x - $x0) * $step / ($count + 1)}]] \
                      [microns [expr {$y0 + ($y - $y0) * $step / ($count + 1)}]]] \
      -buffer_name ecoclk -net_name ecoclk_net
    incr clock_buffers
  }
  utl::report [format "ECO: clock net %s, %d sinks at up to %.3f ns, buffered at its sinks with %d repeaters" \
    [$net getName] [llength $sinks] $worst [expr {max($count, 0)}]]
}
utl::report "ECO: $clock_buffers clock buffers."

# A macro output drives its loads through a buffer at its pin where the
# wire breaks the pin's capacitance limit, since design repair cannot size
# the macro.
set macro_buffers 0
foreach iterm [macro_cap_violators $eco_macro_cap_share] {
  lassign [$iterm getAvgXY] ok x y
  set loads [lmap load [[$iterm getNet] getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
  set pins [lmap load $loads { get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]" }]
  insert_buffer -buffer_cell $eco_macro_buffer -load_pins $pins \
    -location [list [microns $x] [microns $y]] -buffer_name ecomacro -net_name ecomacro_net
  incr macro_buffers
}
utl::report "ECO: $macro_buffers buffers at macro outputs."

# repair_design sizes on wire load models here (EST-0027), so it leaves a
# long routed wire from a weak buffer over the limit: run F16's routed
# database kept 0.70 ns at bank A1's A_ADDR[3] from a sg13g2_buf_2 over
# 390 um after it. The driver of each slew miss is sized up instead, on the
# extracted wire, until the pin meets the limit with the flow's slew margin,
# since the net is routed again after the resize.
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc slew_misses {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set misses {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+\S+\s+\(VIOLATED\)} $line -> pin limit slew]} {
      lappend misses [list $pin $limit]
    }
  }
  return $misses
}

proc size_up_slew_drivers {} {
  global buffer_sizes slew_margin
  set sized 0
  foreach miss [slew_misses] {
    lassign $miss name limit
    set pin [get_pins $name]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    set size [lsearch -exact $buffer_sizes [get_property $cell ref_name]]
    if {$size < 0} continue
    set target [expr {$limit * (1.0 - $slew_margin / 100.0)}]
    foreach master [lrange $buffer_sizes [expr {$size + 1}] end] {
      replace_cell $cell $master
      if {[get_property $pin slew_max] <= $target} break
    }
    utl::report [format "ECO: %s sized up to %s, %.3f ns at %s against %.3f ns" \
      [get_full_name $cell] [get_property $cell ref_name] [get_property $pin slew_max] $name $limit]
    incr sized
  }
  return $sized
}

utl::report "ECO: [size_up_slew_drivers] drivers of slew misses sized up."
set repair_misses [electrical_misses]

# A net that the repair creates has no parasitics until it is routed, so
# repair sizes its buffer on a wire load model. Run F9's ECO put a
# sg13g2_buf_1 on 350 um of wire to an SRAM address pin, which then read
# 0.72 ns of slew against 0.595 ns, so the weakest buffers are kept out.
# repair_design counts diodes as fanout, so it runs only when a miss that
# sign-off would see is left.
if {$repair_misses > 0} {
  set_dont_use $eco_dont_use
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  unset_dont_use $eco_dont_use
}
repair_setup $eco_setup_margin 75
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization 75

# A gate that the repairs put behind an SRAM output gets its diode too.
protect_macro_pins

# Only new and resized cells are legalized: every other cell is locked in
# its routed place for the detailed placement, and set back after it.
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

set touched [dict create]
set changed_cells 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [signal_net $net]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [[block] getNets] {
  if {![signal_net $net]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
set removed 0
foreach name [dict keys $touched] {
  set net [[block] findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
utl::report "ECO: $changed_cells cells added, resized or moved; [dict size $touched] nets touched, $removed of them lost their wires."

global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

proc route {report} {
  global route_end_iteration
  detailed_route \
    -droute_end_iter $route_end_iteration \
    -output_drc $report \
    -or_seed 1 \
    -verbose 1
}

# The router's count of rule violations left after its last iteration, from
# its report; a missing report counts as a failure.
proc route_violations {report} {
  if {![file exists $report]} {
    utl::error FLW 40 "The router wrote no report $report."
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

set drc_report $report_dir/eco_drc.rpt
route $drc_report
for {set round 1} {$round <= $antenna_route_rounds} {incr round} {
  if {![repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin]} break
  set drc_report $report_dir/eco_drc_antenna_$round.rpt
  route $drc_report
}
set antenna_nets [check_antennas -report_file $report_dir/eco_antennas.rpt]
set violations [route_violations $drc_report]

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------

filler_placement $fill_cells
check_placement -verbose
connect_supplies
check_supplies
utl::report "Instances after the ECO: [llength [[block] getInsts]]"

# The routed result is saved as a candidate and extracted again.
save_checkpoint eco_candidate
extract_stage eco_candidate $build_dir/eco_after.spef
report_state "after routing"
utl::report "ECO after routing: $violations routing violations, $antenna_nets nets over the antenna ratio"

} message]} {
  keep_routed "the ECO stopped on: $message"
}

# The result is kept only if it breaks no routing or antenna rule, misses no
# electrical limit at a pin that met it before, and its worst slack is
# better. Run F9's ECO and probe P16 each traded misses for new slew misses
# at SRAM inputs, which sign-off fails.
if {$violations > 0 || $antenna_nets > 0} {
  keep_routed "the ECO's route left $violations routing violations and $antenna_nets antenna nets"
}
set after_slack [worst_slack]
set after_violators [electrical_violators]
set after_misses [llength $after_violators]
set new_violators [lmap violator $after_violators {
  expr {$violator in $before_violators ? [continue] : [join $violator " at "]}
}]
if {[llength $new_violators]} {
  keep_routed "the ECO left [llength $new_violators] new electrical misses ([join [lrange $new_violators 0 4] {, }])"
}
if {$after_misses > $before_misses} {
  keep_routed "the ECO left $after_misses electrical misses against $before_misses before"
}
if {$after_slack <= $before_slack && $after_misses == $before_misses} {
  keep_routed [format "worst slack %.3f ns after the ECO against %.3f ns before" $after_slack $before_slack]
}
utl::report "ECO: the repaired and routed database is kept."
foreach corner $corners {
  file copy -force $build_dir/eco_after_$corner.spef $build_dir/eco_$corner.spef
}
file rename -force $build_dir/eco_candidate.odb $build_dir/eco.odb
