# ============================================================================
# views_model.tcl
# Liberty timing model of one corner in functional mode
# ============================================================================

# One corner a session, because with several corners loaded every model
# takes the slow corner's clock-to-output times.
source flow/views_common.tcl
set corner $::env(CORNER)
set_thread_count $::env(VIEW_THREADS)
file mkdir build/views

read_corner $corner
read_db build/final/bareilly_ceq.odb
read_spef build/final/bareilly_ceq_$corner.spef

# ----------------------------------------------------------------------------
# Constraints of the model
# ----------------------------------------------------------------------------

# A driving cell on the ports would be built into the model's input arcs and
# counted again by the chip's own driver, so the model's constraints are the
# functional ones without it.
set file [open $sdc(func)]
set text [regsub -all {\\\n} [read $file] " "]
close $file
set kept {}
set dropped 0
foreach line [split $text \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
set model_sdc build/views/func_model_$corner.sdc
set file [open $model_sdc w]
puts $file "# $sdc(func) without set_driving_cell, for the timing model"
puts $file [join $kept \n]
close $file
utl::report "Left $dropped set_driving_cell commands out of $sdc(func)."

set ::clock_tree_built 1
read_sdc $model_sdc

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

set raw build/views/bareilly_ceq_${corner}_raw.lib
write_timing_model -library_name bareilly_ceq_$corner $raw

# The model writer gives the supply ports as signal inputs. They become
# supply pins at the corner's voltage, as in the kit's libraries.
set file [open $raw]
set text [read $file]
close $file
if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);\n} $text line voltage]} {
  utl::error FLW 46 "$raw has no nom_voltage."
}
set text [string map [list $line "$line  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n"] $text]
foreach {pin type} {VDD primary_power VSS primary_ground} {
  set pattern "\n    pin(\"$pin\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
  if {[string first $pattern $text] < 0} {
    utl::error FLW 47 "$raw does not give $pin as expected."
  }
  set text [string map [list $pattern "\n    pg_pin(\"$pin\") {\n      voltage_name : $pin;\n      pg_type : $type;\n    }\n"] $text]
}

set file [open build/final/bareilly_ceq_$corner.lib.tmp w]
puts -nonewline $file $text
close $file

# ----------------------------------------------------------------------------
# Earliest outputs
# ----------------------------------------------------------------------------

# The model keeps one clock-to-output arc, from the latest path, which makes
# hold at the chip optimistic wherever an output's earliest path is shorter.
# A second library for min analysis takes each arc less the block's own
# spread between its latest and earliest arrival at the same load. The model
# is written without derates, and so is the spread.
unset_timing_derate

# Output arcs and the load index of each, by pin and clock
set arcs [dict create]
set pin ""
set clock ""
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("(.*)"\) \{$} $line -> pin]} {
    set clock ""
  } elseif {[regexp {related_pin : "(.*)";} $line -> clock]} {
  } elseif {[regexp {timing_type : (\S+);} $line -> type] && [get_property [get_ports $pin] direction] eq "output"} {
    if {$type ne "rising_edge"} {
      utl::error FLW 48 "$pin has a $type arc, which the min library does not cover."
    }
  } elseif {$clock ne "" && [regexp {index_1\("(.*)"\);} $line -> index]} {
    dict set arcs $pin $clock [lmap value [split $index ,] {string trim $value}]
  }
}

proc vertex_of {port} {
  return [lindex [[sta::get_port_pin $port] vertices] 0]
}

# Latest or earliest arrival of each edge from a rising clock edge, less the
# clock's source latency on the same side
proc arrivals {port side} {
  set found [dict create]
  foreach edge {rise fall} {
    set paths [[vertex_of $port] path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^} [$path tag] -> clock]} continue
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      if {![dict exists $found $clock $edge]
          || ($side eq "max" ? $time > [dict get $found $clock $edge] : $time < [dict get $found $clock $edge])} {
        dict set found $clock $edge $time
      }
    }
    $paths finish
  }
  dict for {clock edges} $found {
    set source [source_latency $clock $side]
    dict for {edge time} $edges {
      dict set found $clock $edge [expr {$time - $source}]
    }
  }
  return $found
}

proc source_latency {clock side} {
  set paths [[vertex_of [get_ports $clock]] path_iterator rise $side]
  set latency 0.0
  while {[$paths has_next]} {
    set latency [expr {[[$paths next] arrival] - [[sta::find_clock $clock] time rise]}]
  }
  $paths finish
  return $latency
}

set points [lsort -unique [lmap {pin clocks} $arcs {llength [lindex [dict values $clocks] 0]}]]
if {[llength $points] != 1} {
  utl::error FLW 55 "The output arcs of $raw have load indexes of [join $points { and }] points."
}
set spread [dict create]
for {set point 0} {$point < $points} {incr point} {
  dict for {pin clocks} $arcs {
    set_load [lindex [dict values $clocks] 0 $point] [get_ports $pin]
  }
  sta::worst_slack_cmd max
  dict for {pin clocks} $arcs {
    set latest   [arrivals [get_ports $pin] max]
    set earliest [arrivals [get_ports $pin] min]
    foreach clock [dict keys $clocks] {
      foreach edge {rise fall} {
        if {![dict exists $latest $clock $edge] || ![dict exists $earliest $clock $edge]} {
          utl::error FLW 49 "$pin has no $edge arrival from $clock."
        }
        dict lappend spread [list $pin $clock $edge] \
          [sta::time_sta_ui [expr {[dict get $latest $clock $edge] - [dict get $earliest $clock $edge]}]]
      }
    }
  }
}

set earliest_text {}
set pin ""
set clock ""
set table ""
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("(.*)"\) \{$} $line -> pin]} {
    set clock ""
  } elseif {[regexp {related_pin : "(.*)";} $line -> clock]} {
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
  } elseif {$clock ne "" && [dict exists $arcs $pin $clock] && $table in {cell_rise cell_fall}
            && [regexp {^(\s*values\(")(.*)("\);)$} $line -> head values tail]} {
    set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
    set values [lmap value [split $values ,] offset [dict get $spread [list $pin $clock $edge]] {
      format %.5f [expr {$value - $offset}]
    }]
    set line "$head[join $values ,]$tail"
  }
  lappend earliest_text $line
}
set earliest_text [join $earliest_text \n]
regsub {^library \(bareilly_ceq_(\S+)\)} $earliest_text {library (bareilly_ceq_\1_min)} earliest_text

set file [open build/final/bareilly_ceq_${corner}_min.lib.tmp w]
puts -nonewline $file $earliest_text
close $file
file rename -force build/final/bareilly_ceq_${corner}_min.lib.tmp build/final/bareilly_ceq_${corner}_min.lib
file rename -force build/final/bareilly_ceq_$corner.lib.tmp build/final/bareilly_ceq_$corner.lib
file delete $raw
