# ============================================================================
# estimate_vs_extract.tcl
# Net capacitance and load slew at the slow corner
# ============================================================================

source scripts/script_common.tcl

# PARASITICS is placement for the flow's estimate, or the SPEF to read.
# A session holds one of the two, because parasitics once read cannot be
# removed again.
set odb_file   [input PARASITICS_ODB build/final/bareilly_ceq.odb]
set parasitics [input PARASITICS ""]
if {$parasitics eq ""} {
  utl::error FLW 80 "PARASITICS must be placement or a SPEF file."
}
set source     [expr {$parasitics eq "placement" ? "placement" : "extracted"}]
set table_file [input PARASITICS_TABLE build/repair/nets_$source.tsv]

foreach file [concat [list $odb_file] [expr {$source eq "placement" ? {} : [list $parasitics]}]] {
  if {![file exists $file]} {
    utl::error FLW 81 "$file does not exist."
  }
}

# ----------------------------------------------------------------------------
# Database and parasitics
# ----------------------------------------------------------------------------

# Set up as flow/timing.tcl sets up a routed stage at one corner
set corners slow
read_libraries
read_db $odb_file
set_corner_rc
set_routing_layers -signal $min_route_layer-$max_route_layer
set ::clock_tree_built 1
if {$source eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef -corner slow $parasitics
}

# Every net with loads must be in the SPEF, which catches a SPEF of another
# database. Unused input ports and dummy clock loads are left unannotated.
if {$source eq "extracted"} {
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set text [utl::redirectStringEnd]
  set missing {}
  foreach line [split $text \n] {
    set pin [sta::find_pin [string trim $line]]
    if {$pin eq "NULL" || [$pin net] eq "NULL" || ![llength [sta::net_load_pins [$pin net]]]} continue
    lappend missing [get_full_name [$pin net]]
  }
  if {[llength $missing]} {
    utl::error FLW 82 "$parasitics lacks [llength $missing] nets of $odb_file, such as [lrange $missing 0 4]."
  }
}
read_mode func

# Functional mode holds scan_en and test_mode, which leaves their trees
# without a slew. The holds are lifted, as for design repair.
unset_case_analysis [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

set scene [sta::find_scene slow]
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}

proc xy {object} {
  if {[string match *dbITerm* $object]} {
    return [lrange [$object getAvgXY] 1 2]
  }
  set box [[lindex [$object getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set rows {}
set skipped [dict create clock 0 unloaded 0]
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] in {POWER GROUND}} continue
  if {[$db_net getSigType] eq "CLOCK" || [dict exists $clock_nets [$db_net getName]]} {
    dict incr skipped clock
    continue
  }
  set loads [sta::net_load_pins $net]
  if {![llength $loads]} {
    dict incr skipped unloaded
    continue
  }

  # Driver
  set driver [$db_net getFirstOutput]
  if {$driver ne "NULL"} {
    set driver_label [[$driver getInst] getName]/[[$driver getMTerm] getName]
    set driver_cell [[[$driver getInst] getMaster] getName]
  } else {
    set driver_label [lindex [lmap bterm [$db_net getBTerms] { $bterm getName }] 0]
    set driver_cell port
  }

  # Half perimeter of every pin
  set xs {}
  set ys {}
  foreach object [concat [$db_net getITerms] [$db_net getBTerms]] {
    lassign [xy $object] x y
    lappend xs $x
    lappend ys $y
  }
  set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                           + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]

  set slew 0.0
  foreach pin $loads {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  lappend rows [list [$db_net getName] $driver_label $driver_cell [llength $loads] [format %.1f $span] \
    [format %.3f [expr {[$net capacitance $scene max] * 1e15}]] \
    [format %.3f [expr {[$net wire_capacitance $scene max] * 1e15}]] \
    [format %.4f $slew]]
}
utl::report "[llength $rows] signal nets, [dict get $skipped clock] clock nets and\
  [dict get $skipped unloaded] nets without loads left out."

# ----------------------------------------------------------------------------
# Liberty limits
# ----------------------------------------------------------------------------

# No limit of the flow's own is set in this session, so the checks are
# against the Liberty limits, as at sign-off.
proc violators {check} {
  utl::redirectStringBegin
  report_check_types $check -violators
  set text [utl::redirectStringEnd]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
      lappend found [list $pin $limit $value $slack]
    }
  }
  return $found
}

set violations {}
foreach {check label} {-max_capacitance capacitance -max_slew slew} {
  set found [violators $check]
  utl::report "[llength $found] $label violations against Liberty."
  foreach entry $found {
    lappend violations [list $label {*}$entry]
  }
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

file mkdir [file dirname $table_file]
set file [open $table_file.tmp w]
puts $file [join {net driver driver_cell loads span_um cap_ff wire_cap_ff slew_ns} \t]
foreach row $rows {
  puts $file [join $row \t]
}
close $file
file rename -force $table_file.tmp $table_file

set file [open [file rootname $table_file]_violations.tsv w]
puts $file [join {check pin limit value slack} \t]
foreach row $violations {
  puts $file [join $row \t]
}
close $file
utl::report "Wrote $table_file."
