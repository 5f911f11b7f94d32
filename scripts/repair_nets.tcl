# ============================================================================
# repair_nets.tcl
# Electrical repair buffers by the net they serve
# ============================================================================

source scripts/script_common.tcl
source scripts/kinds.tcl

set odb_file   [input REPAIR_ODB build/final/bareilly_ceq.odb]
set stage_dir  [input REPAIR_STAGES $build_dir]
set power_file [input REPAIR_POWER build/signoff/bareilly_ceq/power/instances.tsv]
set output_dir [input REPAIR_DIR build/repair]

foreach file [list $odb_file $power_file {*}[lmap stage $stages { string cat $stage_dir/$stage.odb }]] {
  if {![file exists $file]} {
    utl::error FLW 70 "$file does not exist."
  }
}

# ----------------------------------------------------------------------------
# Net roles
# ----------------------------------------------------------------------------

# Hold repair can resize a repair buffer to a delay cell.
set buffer_cells         {sg13g2_buf_* sg13g2_dlygate4sd*}
set inverter_cells       {sg13g2_inv_*}
set tie_cells            {sg13g2_tiehi sg13g2_tielo}
set clock_gate_cells     {sg13g2_slgcp_1 sg13g2_lgcp_1}
set reset_ports          {rst_n test_rst_n axil_rst_n}
set reset_synchronizers  {*rst_n_synced*}
set reset_depth          5
set select_pins          {S S0 S1}
set macro_data_pins      {A_DIN* A_BIST_DIN* A_DOUT*}
set fanout_limit         8
set long_span            500.0

# ----------------------------------------------------------------------------
# Stage of first appearance
# ----------------------------------------------------------------------------

set synthesized [dict create]
proc record_synthesized {stage block since next} {
  if {$stage ne "floorplan"} return
  foreach inst [$block getInsts] {
    dict set ::synthesized [$inst getName] [[$inst getMaster] getName]
  }
}
set since [first_stages $stage_dir record_synthesized]

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

# Slow corner, as the repair saw it
set corners slow
read_libraries
read_db $odb_file
set_corner_rc
set scene [sta::find_scene slow]

# The estimator gives wire capacitance per metre.
set wire_capacitance [expr {[est::wire_signal_capacitance $scene] * 1e-6}]

# Sign-off power of every instance
set power [dict create]
set file [open $power_file]
gets $file header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  utl::error FLW 71 "$power_file starts with '$header', not the instance power columns."
}
while {[gets $file line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  dict set power $name [list $switching $total]
}
close $file

# ----------------------------------------------------------------------------
# Repair buffers
# ----------------------------------------------------------------------------

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc master_name {inst} {
  [$inst getMaster] getName
}

set repair [dict create]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock]} continue
  set name [$inst getName]
  set stage [expr {[dict exists $since $name] ? [dict get $since $name] : "final"}]
  if {[kind_of $inst $stage] ne "electrical repair"} continue
  if {![matches [$master getName] $buffer_cells]} {
    utl::error FLW 72 "Repair cell $name is a [$master getName], not a buffer."
  }
  if {![dict exists $power $name]} {
    utl::error FLW 73 "$power_file has no power for $name."
  }
  dict set repair $name $stage
}
utl::report "[dict size $repair] electrical repair buffers in $odb_file."

# ----------------------------------------------------------------------------
# Buffer trees
# ----------------------------------------------------------------------------

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc loads_of {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# An inverter whose output goes only to another inverter makes a buffer
# with it. The pair is walked as one stage and its second inverter given.
proc pair_second {inst} {
  global inverter_cells
  if {![matches [master_name $inst] $inverter_cells]} {
    return NULL
  }
  set net [output_net $inst]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return NULL
  }
  set loads [loads_of $net]
  if {[llength $loads] != 1 || ![matches [master_name [[lindex $loads 0] getInst]] $inverter_cells]} {
    return NULL
  }
  [lindex $loads 0] getInst
}

# The root net of a net: up through buffers and inverter pairs to the
# first other driver or an input port.
set pairs_walked 0
proc root_of {net} {
  global buffer_cells inverter_cells
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {[matches [master_name $inst] $buffer_cells]} {
      set net [[input_pin $inst] getNet]
      continue
    }
    if {![matches [master_name $inst] $inverter_cells]} {
      return $net
    }
    set first_net [[input_pin $inst] getNet]
    set first [$first_net getFirstOutput]
    if {$first eq "NULL" || [pair_second [$first getInst]] ne $inst} {
      return $net
    }
    incr ::pairs_walked
    set net [[input_pin [$first getInst]] getNet]
  }
}

# Buffers and sinks below a root net, with each buffer's level
proc tree_of {root} {
  global buffer_cells
  set buffers {}
  set sinks {}
  set ports {}
  set queue [list $root 0]
  while {[llength $queue]} {
    set queue [lassign $queue net level]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports $bterm
      }
    }
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[matches [master_name $inst] $buffer_cells]} {
        lappend buffers [list $inst [expr {$level + 1}]]
        lappend queue [output_net $inst] [expr {$level + 1}]
      } elseif {[set second [pair_second $inst]] ne "NULL"} {
        lappend queue [output_net $second] $level
      } else {
        lappend sinks $iterm
      }
    }
  }
  list $buffers $sinks $ports
}

set roots [dict create]
foreach name [dict keys $repair] {
  set root [root_of [[input_pin [[block] findInst $name]] getNet]]
  dict lappend roots [$root getName] $name
}
utl::report "They serve [dict size $roots] root nets; $pairs_walked inverter pairs were walked through."

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# A cell named after the RTL belongs to its first path component. Unnamed
# logic takes the unit of the cells that it feeds at the least depth, by
# majority among equals, and logic that feeds only ports is top level.
set units [dict create]
set frontier {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[string first . $name] > 0 && [string match u_* $name]} {
    dict set units $name [lindex [split $name .] 0]
    lappend frontier $inst
  }
}
set votes [dict create]
foreach bterm [[block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver ne "NULL" && ![dict exists $units [[$driver getInst] getName]]} {
    dict set votes [[$driver getInst] getName] {top level} 1
  }
}
while {[llength $frontier] || [dict size $votes]} {
  foreach inst $frontier {
    set unit [dict get $units [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set driver_name [[$driver getInst] getName]
      if {![dict exists $units $driver_name]} {
        dict update votes $driver_name counts {
          dict incr counts $unit
        }
      }
    }
  }
  set frontier {}
  dict for {name counts} $votes {
    set best [tcl::mathfunc::max {*}[dict values $counts]]
    dict set units $name [lindex [lsort [dict keys [dict filter $counts value $best]]] 0]
    lappend frontier [[block] findInst $name]
  }
  set votes [dict create]
}

proc unit_of {inst} {
  global units
  expr {[dict exists $units [$inst getName]] ? [dict get $units [$inst getName]] : "none"}
}

# ----------------------------------------------------------------------------
# Root nets
# ----------------------------------------------------------------------------

set pin_capacitances [dict create]
proc pin_capacitance {iterm} {
  global pin_capacitances scene
  set master [master_name [$iterm getInst]]
  set pin [[$iterm getMTerm] getName]
  if {![dict exists $pin_capacitances $master/$pin]} {
    set cell [sta::find_liberty_cell $master]
    set port [expr {$cell eq "NULL" ? "NULL" : [$cell find_liberty_port $pin]}]
    if {$port eq "NULL"} {
      utl::error FLW 74 "No Liberty pin $master/$pin at the slow corner."
    }
    dict set pin_capacitances $master/$pin [$port capacitance $scene max]
  }
  dict get $pin_capacitances $master/$pin
}

proc bterm_xy {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc iterm_xy {iterm} {
  lrange [$iterm getAvgXY] 1 2
}

proc half_perimeter {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc majority {count total} {
  expr {$total > 0 && 2 * $count > $total}
}

# A net is reset when it comes from a reset port or synchronizer, or from
# logic within a few levels whose inputs all do, or come from the static
# test ports. The core's resets are synchronous, so such a net feeds logic
# and not RESET_B pins.
proc control_source {net depth} {
  global reset_ports reset_synchronizers
  set root [root_of $net]
  set driver [$root getFirstOutput]
  if {$driver eq "NULL"} {
    set ports [lmap bterm [$root getBTerms] { $bterm getName }]
    if {[llength [lmap port $ports { expr {$port in $reset_ports ? $port : [continue]} }]]} {
      return reset
    }
    if {[llength [lmap port $ports { expr {$port in {test_mode scan_en} ? $port : [continue]} }]]} {
      return test
    }
    return ""
  }
  set inst [$driver getInst]
  if {[matches [$inst getName] $reset_synchronizers]} {
    return reset
  }
  if {$depth == 0 || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return ""
  }
  set sources {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set source [control_source [$iterm getNet] [expr {$depth - 1}]]
    if {$source eq ""} {
      return ""
    }
    lappend sources $source
  }
  expr {"reset" in $sources ? "reset" : "test"}
}

proc category {root driver_port driver sinks ports span} {
  global reset_ports reset_depth tie_cells clock_gate_cells select_pins macro_data_pins long_span
  if {$driver_port in {scan_en test_mode}} {
    return $driver_port
  }
  if {$driver_port in $reset_ports} {
    return reset
  }
  set resets 0
  set gates 0
  set selects 0
  set macro_pins {}
  set units {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "RESET_B"} {
      incr resets
    }
    if {$pin in {GATE SCE} && [matches [master_name $inst] $clock_gate_cells]} {
      incr gates
    }
    if {$pin in $select_pins} {
      incr selects
    }
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins $pin
    }
    lappend units [unit_of $inst]
  }
  set total [expr {[llength $sinks] + [llength $ports]}]
  set source [control_source $root $reset_depth]
  if {$source eq "reset" || [majority $resets $total]} {
    return reset
  }
  if {$source eq "test"} {
    return test_mode
  }
  if {$driver ne "NULL" && [matches [master_name $driver] $tie_cells]} {
    return tie
  }
  if {[majority $gates $total]} {
    return "clock gate enable"
  }
  if {$driver ne "NULL" && [[$driver getMaster] isBlock]} {
    return "macro data"
  }
  if {[llength $macro_pins]} {
    set data [llength [lmap pin $macro_pins { expr {[matches $pin $macro_data_pins] ? 1 : [continue]} }]]
    return [expr {[majority $data [llength $macro_pins]] ? "macro data" : "macro address and control"}]
  }
  if {[majority $selects $total]} {
    return "register enable and select"
  }
  set driver_unit [expr {$driver eq "NULL" ? "port" : [unit_of $driver]}]
  foreach unit [lsort -unique $units] {
    if {[string match u_* $unit] && [string match u_* $driver_unit] && $unit ne $driver_unit} {
      return "long datapath"
    }
  }
  if {$span > $long_span} {
    return "long datapath"
  }
  return other
}

proc sum {values} {
  tcl::mathop::+ 0 {*}$values
}

set net_rows {}
set buffer_rows {}
set counted 0
dict for {root_name members} $roots {
  set root [[block] findNet $root_name]
  lassign [tree_of $root] buffers sinks ports

  # Driver
  set driver_iterm [$root getFirstOutput]
  set driver NULL
  set driver_port ""
  if {$driver_iterm ne "NULL"} {
    set driver [$driver_iterm getInst]
    set driver_label [$driver getName]/[[$driver_iterm getMTerm] getName]
    set driver_cell [master_name $driver]
    set synthesized_cell added
    if {[dict exists $synthesized [$driver getName]]} {
      set synthesized_cell [dict get $synthesized [$driver getName]]
    }
    set driver_unit [unit_of $driver]
    set points [list [iterm_xy $driver_iterm]]
  } else {
    set inputs [lmap bterm [$root getBTerms] { expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]} }]
    set input [lindex $inputs 0]
    if {$input eq ""} {
      utl::error FLW 75 "Root net $root_name has neither a driver nor an input port."
    }
    set driver_port [$input getName]
    set driver_label $driver_port
    set driver_cell port
    set synthesized_cell port
    set driver_unit port
    set points [list [bterm_xy $input]]
  }

  # Load without the buffers
  foreach iterm $sinks {
    lappend points [iterm_xy $iterm]
  }
  foreach bterm $ports {
    lappend points [bterm_xy $bterm]
  }
  set span [half_perimeter $points]
  set pin_load [sum [lmap iterm $sinks { pin_capacitance $iterm }]]
  set wire_load [expr {$span * $wire_capacitance}]
  set sink_count [expr {[llength $sinks] + [llength $ports]}]

  # Buffers of the tree
  set prefixes [dict create]
  set area_sum 0.0
  set power_sum 0.0
  set switching_sum 0.0
  set other_buffers 0
  set levels 0
  set chained 0
  foreach entry $buffers {
    lassign $entry inst level
    set name [$inst getName]
    if {![dict exists $repair $name]} {
      incr other_buffers
      continue
    }
    if {$name ni $members} {
      utl::error FLW 76 "$name is in the tree of $root_name but was traced to another root."
    }
    incr counted
    set levels [expr {max($levels, $level)}]
    lassign [dict get $power $name] switching total
    set prefix [prefix $name]
    set area [area [$inst getMaster]]
    dict incr prefixes $prefix
    set area_sum [expr {$area_sum + $area}]
    set power_sum [expr {$power_sum + $total}]
    set switching_sum [expr {$switching_sum + $switching}]

    # A buffer whose only load is another buffer is a link of a chain.
    set loads [loads_of [output_net $inst]]
    set link 0
    if {[llength $loads] == 1 && [matches [master_name [[lindex $loads 0] getInst]] $buffer_cells]} {
      set link 1
      incr chained
    }
    lappend buffer_rows [list $name $prefix [dict get $repair $name] [master_name $inst] $level $link \
      [format %.4f $area] $total $switching $root_name]
  }

  set prefix_list [join [lmap {prefix count} [lsort -stride 2 -index 0 $prefixes] { string cat $prefix : $count }] ,]
  lappend net_rows [list $root_name $driver_label $driver_cell $synthesized_cell $driver_unit \
    [category $root $driver_port $driver $sinks $ports $span] $sink_count [llength $ports] \
    [expr {$sink_count > $fanout_limit ? "yes" : "no"}] [format %.1f $span] \
    [format %.2f [expr {$pin_load * 1e15}]] [format %.2f [expr {$wire_load * 1e15}]] \
    [format %.2f [expr {($pin_load + $wire_load) * 1e15}]] \
    [llength $members] $prefix_list $other_buffers $levels $chained \
    [format %.4f $area_sum] $power_sum $switching_sum]
}
if {$counted != [dict size $repair]} {
  utl::error FLW 77 "The trees hold $counted repair buffers, the database [dict size $repair]."
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

proc write_table {path columns rows} {
  set file [open $path.tmp w]
  puts $file [join $columns \t]
  foreach row $rows {
    puts $file [join $row \t]
  }
  close $file
  file rename -force $path.tmp $path
}

file mkdir $output_dir
write_table $output_dir/repair_nets.tsv \
  {net driver driver_cell synthesized_cell unit category sinks port_sinks over_fanout span_um
   sink_pin_ff wire_ff unbuffered_ff repair_buffers prefixes other_buffers levels chain_links
   area_um2 power_w switching_w} \
  [lsort -real -decreasing -index end-1 $net_rows]
write_table $output_dir/repair_buffers.tsv \
  {buffer prefix stage cell level chain_link area_um2 power_w switching_w root_net} $buffer_rows
utl::report "Wrote $output_dir/repair_nets.tsv ([llength $net_rows] root nets) and\
  $output_dir/repair_buffers.tsv ([llength $buffer_rows] buffers)."
