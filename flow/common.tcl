# ============================================================================
# common.tcl
# Procedures shared by the OpenROAD stages
# ============================================================================

source flow/settings.tcl
set_thread_count $threads
file mkdir $build_dir $report_dir

# ----------------------------------------------------------------------------
# Libraries and checkpoints
# ----------------------------------------------------------------------------

proc read_libraries {} {
  global tech_lef cell_lef macro_lefs corners lib_files
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $lib_files($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_checkpoint {stage} {
  global build_dir
  read_libraries
  read_db $build_dir/$stage.odb
}

proc save_checkpoint {stage} {
  global build_dir
  write_db $build_dir/$stage.odb.tmp
  file rename -force $build_dir/$stage.odb.tmp $build_dir/$stage.odb
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# ----------------------------------------------------------------------------
# Parasitic estimates
# ----------------------------------------------------------------------------

# The platform's wire and via values are applied to each corner with the
# sign-off extraction's cut resistances and its capacitance at max RC for
# the slow corner and min RC for the fast one, so that every estimate reads
# what sign-off reads.
proc set_corner_rc {} {
  global platform_dir corners rc_scale cut_resistance
  set file [open $platform_dir/setRC.tcl]
  set lines [split [read $file] \n]
  close $file
  foreach corner $corners {
    set scale [dict get $rc_scale $corner]
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} continue
      set arguments [dict create {*}[regsub -all {\s+(-clock|-signal)} " $arguments" { \1 1}]]
      if {[dict exists $arguments -via]} {
        set via [dict get $arguments -via]
        dict set arguments -resistance [expr {[dict get $cut_resistance $via] / 1000.0}]
      }
      if {[dict exists $arguments -capacitance]} {
        dict set arguments -capacitance [expr {[dict get $arguments -capacitance] * $scale}]
      }
      set flags {}
      foreach flag {-clock -signal} {
        if {[dict exists $arguments $flag]} {
          lappend flags $flag
          dict unset arguments $flag
        }
      }
      $command {*}$flags {*}$arguments -corner $corner
    }
  }
}

# Extraction with the platform's single nominal model, read back at each
# corner with its capacitance scale in the SPEF header.
proc extract_corners {spef} {
  global platform_dir corners rc_scale cut_resistance
  dict for {via ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $via] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    set scale [dict get $rc_scale $corner]
    set corner_spef [file rootname $spef]_$corner.spef
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef > $corner_spef
    read_spef -corner $corner $corner_spef
  }
}

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Setup repair can string rebuffer cells one after another on a side path
# and then fail on that path. Every rebuffer cell driven by another one is
# removed, and a second pass resizes and clones only.
proc repair_setup {margin utilization} {
  repair_timing -setup -setup_margin $margin -max_utilization $utilization -skip_last_gasp
  set chained {}
  foreach inst [[block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
      lappend chained [$inst getName]
    }
  }
  utl::report "Removing [llength $chained] chained rebuffer cells."
  # One at a time: removing a whole chain in one call crashed in the global
  # router's net callback once the nets of its cells had merged.
  foreach name $chained {
    if {[[block] findInst $name] ne "NULL"} {
      remove_buffers $name
    }
  }
  if {[llength $chained]} {
    repair_timing -setup -setup_margin $margin -max_utilization $utilization -skip_buffering -skip_last_gasp
  }
}

# ----------------------------------------------------------------------------
# Design repair
# ----------------------------------------------------------------------------

proc pins_of {iterms} {
  lmap iterm $iterms { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
}

proc loads_of {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# Pins are split in halves along the longer side of their box, at a multiple
# of the group size, so that the fewest groups result and each stays local.
proc split_by_count {iterms size} {
  set count [expr {([llength $iterms] + $size - 1) / $size}]
  if {$count <= 1} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lsort -integer -index 0 [lmap iterm $iterms x $xs y $ys { list [expr {$axis ? $y : $x}] $iterm }]]
  set cut [expr {($count / 2) * $size}]
  concat [split_by_count [lmap entry [lrange $keyed 0 [expr {$cut - 1}]] { lindex $entry 1 }] $size] \
         [split_by_count [lmap entry [lrange $keyed $cut end] { lindex $entry 1 }] $size]
}

proc pins_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  list [microns [expr {$x / [llength $iterms]}]] [microns [expr {$y / [llength $iterms]}]]
}

# A test enable net gets a tree of its own: its test enable pins in groups
# of eight by location, a buffer at each group's centre, and the same again
# over the buffers until the port drives eight loads at most. Its other
# loads, the group gate logic, stay on the port. A tree built earlier is
# taken apart first, so that loads added since then, such as clock gate
# copies, join it.
proc build_static_tree {port} {
  global static_leaf_buffer static_upper_buffer
  set net [[[block] findBTerm $port] getNet]
  set sinks {}
  set buffers {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [loads_of $current] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach inst $buffers {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
  foreach iterm $sinks {
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }

  set level 0
  set inserted 0
  while {[llength [loads_of $net]] > 8} {
    set loads [lmap iterm [loads_of $net] {
      expr {[[$iterm getMTerm] getName] eq "SCE" || [string match ${port}_tree* [[$iterm getInst] getName]] ? $iterm : [continue]}
    }]
    if {[llength $loads] <= 1} {
      utl::error FLW 22 "$port drives [llength [loads_of $net]] loads, and its tree cannot take more of them."
    }
    set buffer [expr {$level ? $static_upper_buffer : $static_leaf_buffer}]
    foreach group [split_by_count $loads 8] {
      insert_buffer -buffer_cell $buffer -load_pins [pins_of $group] -location [pins_centre $group] \
        -buffer_name ${port}_tree -net_name ${port}_tree_net
      incr inserted
    }
    incr level
  }
  utl::report "$port: [llength $sinks] sinks, [llength $buffers] buffers removed, $inserted buffers in $level levels."
}

# Nets that switch in some mode are repaired to the flow's slew limit with
# the holds of each mode in turn, since repair skips a net that the holds
# make constant. At global route, pins whose Liberty limit lies below the
# flow's, such as the SRAM inputs, are then repaired with a margin of their
# own, with the flow's limit lifted so that nothing else moves. What is
# left are the scan_en and test_mode trees. test_mode is held in every mode,
# and scan_en changes only between shift and capture, where its paths are
# timed, so both trees are repaired with the holds lifted to a limit of
# their own that keeps Liberty's at sign-off.
proc repair_electrical {cap_margin {liberty_margin ""}} {
  global slew_margin repair_max_transition static_max_transition liberty_max_transition
  foreach {test_mode scan_en} {0 0 1 0 1 1} {
    set_case_analysis $test_mode [get_ports test_mode]
    set_case_analysis $scan_en [get_ports scan_en]
    set_max_transition $repair_max_transition [current_design]
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    if {$liberty_margin ne ""} {
      set_max_transition $liberty_max_transition [current_design]
      repair_design -slew_margin $liberty_margin -cap_margin $cap_margin
    }
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_max_transition $static_max_transition [current_design]
  repair_design -slew_margin 0 -cap_margin $cap_margin
  set_max_transition $repair_max_transition [current_design]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A name in the SDC that matches nothing is only a warning to OpenSTA, and
# so is an endpoint without a clock. Both stop the flow here.
proc read_mode {mode} {
  global sdc
  utl::teeStringBegin
  read_sdc $sdc($mode)
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^.*WARNING STA-\d+.*not found.*$} $messages]
  if {[llength $unmatched]} {
    utl::error FLW 1 "$sdc($mode) names objects that do not exist:\n[join $unmatched \n]"
  }
}

# A register whose clock is held constant by the mode's case analysis is left
# out, like its data pin, because that mode never clocks it.
proc check_mode {mode} {
  global report_dir
  set report $report_dir/check_setup_$mode.txt
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set problems {}
  set section ""
  foreach line $lines {
    if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> section]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    set clock [sta::find_pin [file dirname $name]/CLK]
    if {$section in {"unclocked register/latch pins" "unconstrained endpoints"}
        && $clock ne "NULL" && [sta::pin_sim_logic_value $clock] in {0 1}} continue
    lappend problems "$section: $name"
  }
  if {[llength $problems]} {
    utl::error FLW 2 "check_setup in $mode is not clean, see $report:\n[join [lrange $problems 0 30] \n]"
  }
}

# ----------------------------------------------------------------------------
# Antenna diodes at the SRAMs
# ----------------------------------------------------------------------------

# The SRAMs' LEFs give their own wire on each pin but not all of it: the
# gates and metal inside a macro are seen in the GDS only. A net into an
# SRAM input, or out of an SRAM output into a gate, can so break the
# antenna rule in the GDS while check_antennas passes, and a rerouted net
# moves the fault elsewhere. Every SRAM input and every gate input that an
# SRAM output drives gets a diode of its own, placed beside the pin and
# named after it, so that the router joins it on low metal. The procedure
# adds only the diodes that are missing and reconnects one that a repair
# left on another net; the caller legalizes the new cells.
proc diode_name {iterm} {
  regsub -all {[^A-Za-z0-9_]} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _ name
  return "sram_diode_$name"
}

proc protect_pin {iterm} {
  global antenna_diode
  set net [$iterm getNet]
  set name [diode_name $iterm]
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    set master [[ord::get_db] findMaster $antenna_diode]
    set inst [odb::dbInst_create [block] $master $name]
    lassign [$iterm getAvgXY] ok x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    return 1
  }
  set pin [$inst findITerm A]
  if {[$pin getNet] ne $net} {
    $pin disconnect
    $pin connect $net
    return 1
  }
  return 0
}

proc protect_macro_pins {} {
  global antenna_diode
  set inputs 0
  set gates 0
  set changed 0
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      switch [[$iterm getMTerm] getIoType] {
        INPUT {
          incr inputs
          incr changed [protect_pin $iterm]
        }
        OUTPUT {
          foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set master [[$load getInst] getMaster]
            if {[$master isBlock] || [$master getName] eq $antenna_diode} continue
            incr gates
            incr changed [protect_pin $load]
          }
        }
      }
    }
  }
  utl::report "SRAM diodes: $inputs SRAM inputs and $gates gates driven by SRAMs, $changed diodes added or reconnected."
  return $changed
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

proc check_supplies {} {
  set loose {}
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    utl::error FLW 3 "[llength $loose] supply pins are not on a supply net: [lrange $loose 0 20]"
  }
}

# ----------------------------------------------------------------------------
# Scan groups
# ----------------------------------------------------------------------------

# The flops of each group are found by walking forward from the group's clock
# mux through clock gates and buffers. Flops on the raw test clock are in no
# group.
proc group_flops {} {
  global group_roots clock_gate_cell
  set found [dict create]
  foreach {group patterns} $group_roots {
    dict set found $group {}
    set queue {}
    foreach pattern $patterns {
      foreach inst [[block] getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend queue [$iterm getNet]
          }
        }
      }
    }
    if {![llength $queue]} {
      utl::error FLW 20 "No clock root of group $group matches $patterns."
    }
    set seen {}
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {$net eq "NULL" || $net in $seen} continue
      lappend seen $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master getName] eq $clock_gate_cell || ![$master isSequential]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend queue [$output getNet]
            }
          }
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
          dict lappend found $group $inst
        }
      }
    }
  }
  return $found
}
