# ============================================================================
# check_model.tcl
# Port timing of the Liberty model against the block
# ============================================================================

source flow/views_common.tcl
set corner  $::env(CORNER)
set side    $::env(SIDE)
set views   build/final
set reports build/views
set model   [expr {[info exists ::env(MODEL_LIB)] ? $::env(MODEL_LIB) : "$views/bareilly_ceq_$corner.lib"}]
set earliest [expr {[info exists ::env(MIN_LIB)] ? $::env(MIN_LIB) : "$views/bareilly_ceq_${corner}_min.lib"}]
file mkdir $reports

# Slack figures of the block and of the model may differ by this much.
set period    8.333
set tolerance [expr {max(0.02 * $period, 0.025)}]

# Specification budgets, in ns after the launching or capturing register's
# clock, taken at the block's mean clock arrival
set budgets {
  clk      {s_carrier_a_* s_carrier_b_*}  3.8 0.0
  clk      {m_llr_*}                      4.2 0.0
  axil_clk {s_axil_*}                     6.7 0.0
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Both sides get these same constraints. The models are written without the
# derates, which OpenSTA leaves out of a timing model, so the comparison is
# made without them and the derated figures are shown beside it.
proc constrain {} {
  create_clock -name clk      -period 8.333  [get_ports clk]
  create_clock -name axil_clk -period 16.666 [get_ports axil_clk]
  set_clock_latency -source -early -0.4 [get_clocks axil_clk]
  set_clock_latency -source -late   0.4 [get_clocks axil_clk]
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 0.25 [all_clocks]
  set_clock_uncertainty -hold  0.05 [all_clocks]
  set_case_analysis 0 [get_ports {test_mode scan_en test_clk}]

  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {clk axil_clk}} {
      lappend data_inputs $port
    }
  }
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
  set_load 0.015 [all_outputs]
}

proc apply_budgets {reference} {
  global budgets
  foreach {clock patterns setup hold} $budgets {
    set mean [dict get $reference $clock]
    set inputs  [get_ports $patterns -filter "direction == input"]
    set outputs [get_ports $patterns -filter "direction == output"]
    if {[llength $inputs]} {
      set_input_delay -clock $clock -max [expr {$mean + $setup}] $inputs
      set_input_delay -clock $clock -min [expr {$mean + $hold}] $inputs
    }
    if {[llength $outputs]} {
      set_output_delay -clock $clock -max [expr {$setup - $mean}] $outputs
      set_output_delay -clock $clock -min [expr {$hold - $mean}] $outputs
    }
  }
}

# Worst slack of the paths from an input or to an output, or "none"
proc port_slack {port delay} {
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $direction $port -path_delay $delay]
  if {![llength $paths]} {
    return none
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc budgeted_ports {} {
  global budgets
  set found {}
  foreach {clock patterns setup hold} $budgets {
    foreach port [get_ports $patterns] {
      lappend found $port
    }
  }
  return $found
}

proc measure {} {
  set figures {}
  foreach port [budgeted_ports] {
    dict set figures [get_name $port] [list [port_slack $port max] [port_slack $port min]]
  }
  return $figures
}

proc derate {} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late  1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late  1.05 -net_delay
}

# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

if {$side eq "block"} {
  read_corner $corner
  read_db $views/bareilly_ceq.odb
  read_spef $views/bareilly_ceq_$corner.spef

  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  constrain
  set reference [dict create]
  foreach clock {clk axil_clk} {
    dict set reference $clock [mean_clock_arrival $clock]
  }
  apply_budgets $reference
  set nominal [measure]
  derate
  set derated [measure]

  set file [open $reports/model_block_$corner.txt w]
  puts $file [list reference $reference]
  puts $file [list nominal $nominal]
  puts $file [list derated $derated]
  close $file
  exit
}

# ----------------------------------------------------------------------------
# Model in a wrapper
# ----------------------------------------------------------------------------

set file [open $reports/model_block_$corner.txt]
set block [read $file]
close $file
set reference [dict get $block reference]

read_liberty [lindex $lib_files($corner) 0]
read_liberty $model
read_liberty -min $earliest

# Wrapper ports follow the model's pins, buses included.
set ports [dict create]
foreach pin [get_lib_pins bareilly_ceq/*] {
  set name [get_name $pin]
  if {$name in {VDD VSS}} continue
  set direction [get_property $pin direction]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    set width [expr {[dict exists $ports $base] ? max($index + 1, [lindex [dict get $ports $base] 1]) : $index + 1}]
    dict set ports $base [list $direction $width]
  } elseif {![dict exists $ports $name]} {
    dict set ports $name [list $direction 0]
  }
}
set wrapper $reports/model_wrapper_$corner.v
set file [open $wrapper w]
puts $file "module bareilly_ceq_wrapper ([join [dict keys $ports] {, }]);"
set connections {}
dict for {name spec} $ports {
  lassign $spec direction width
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $file "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
puts $file "  bareilly_ceq u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design bareilly_ceq_wrapper

constrain
apply_budgets $reference
set nominal [measure]
derate
set derated [measure]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# Rows by interface and direction give the lowest slack of each side and
# the largest difference of any one port.
set failures {}
set rows {}
set worst 0.0
dict for {name figures} [dict get $block nominal] {
  if {![dict exists $nominal $name]} {
    lappend failures "$name is not a pin of the model"
  }
}
foreach {clock patterns setup hold} $budgets {
  foreach pattern $patterns {
    set ports [get_ports $pattern]
    if {![llength $ports]} {
      lappend failures "no pin of the model matches $pattern"
    }
    foreach direction {input output} {
      set names [lsort -dictionary [lmap port [get_ports $pattern -filter "direction == $direction"] {get_name $port}]]
      if {![llength $names]} continue
      set row [dict create]
      foreach name $names {
        if {![dict exists $block nominal $name]} {
          lappend failures "$name is not in the block's figures"
          continue
        }
        foreach index {0 1} check {setup hold} {
          set ours   [lindex [dict get $nominal $name] $index]
          set theirs [lindex [dict get $block nominal $name] $index]
          if {($ours eq "none") != ($theirs eq "none")} {
            lappend failures "$name $check: model $ours, block $theirs"
            continue
          }
          if {$ours eq "none"} continue
          set difference [expr {$ours - $theirs}]
          set worst [expr {max($worst, abs($difference))}]
          if {abs($difference) > $tolerance} {
            lappend failures [format "%s %s: model %.3f ns, block %.3f ns" $name $check $ours $theirs]
          }
          foreach {key value} [list block $theirs model $ours derated_block [lindex [dict get $block derated $name] $index] \
                                 derated_model [lindex [dict get $derated $name] $index]] {
            if {![dict exists $row $check $key] || $value < [dict get $row $check $key]} {
              dict set row $check $key $value
            }
          }
          if {![dict exists $row $check difference] || abs($difference) > abs([dict get $row $check difference])} {
            dict set row $check difference $difference
          }
        }
      }
      foreach check {setup hold} {
        if {![dict exists $row $check]} {
          lappend failures "$pattern [string range $direction 0 end-3]puts have no $check path"
        }
      }
      lappend rows "$pattern [expr {$direction eq "input" ? "in" : "out"}]" $row
    }
  }
}

set report [expr {[info exists ::env(MODEL_REPORT)] ? $::env(MODEL_REPORT) : "$reports/model_check_$corner.rpt"}]
set file [open $report w]
puts $file "Port slacks (ns) of $model against the block at the $corner corner"
puts $file "Mean clock arrival: [join [lmap {clock time} $reference {format "%s %.3f ns" $clock $time}] {, }]"
puts $file ""
puts $file [format "%-20s %-5s  %8s %8s %8s   %8s %8s" Ports Check Block Model Largest "Block" "Model"]
puts $file [format "%-20s %-5s  %8s %8s %8s   %8s %8s" "" "" "" "" "diff" "derated" "derated"]
foreach {group row} $rows {
  foreach check {setup hold} {
    if {![dict exists $row $check]} {
      puts $file [format "%-20s %-5s  %8s" $group $check "no path"]
      continue
    }
    set values [dict get $row $check]
    puts $file [format "%-20s %-5s  %8.3f %8.3f %8.3f   %8.3f %8.3f" $group $check \
      [dict get $values block] [dict get $values model] [dict get $values difference] \
      [dict get $values derated_block] [dict get $values derated_model]]
  }
}
puts $file ""
puts $file [format "Largest difference %.3f ns, allowed %.3f ns" $worst $tolerance]
foreach failure $failures {
  puts $file "FAIL $failure"
}
close $file

if {[llength $failures]} {
  puts "FAIL model at $corner: [llength $failures] port figures differ, see $report"
  foreach failure [lrange $failures 0 9] {
    puts "FAIL $failure"
  }
  exit 1
}
puts [format "Model at %s matches the block: largest difference %.3f ns." $corner $worst]
