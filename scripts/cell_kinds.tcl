# ============================================================================
# cell_kinds.tcl
# Cells added by the physical flow, by kind
# ============================================================================

source scripts/script_common.tcl
source scripts/kinds.tcl

set netlist_file [input KINDS_NETLIST $netlist]
set stage_dir    [input KINDS_STAGES $build_dir]
set final_file   [input KINDS_FINAL build/final/bareilly_ceq.odb]
set report_file  [input KINDS_REPORT $report_dir/cell_kinds.txt]
set instances_file [input KINDS_INSTANCES ""]

foreach file [list $netlist_file {*}[lmap stage $stages { string cat $stage_dir/$stage.odb }] $final_file] {
  if {![file exists $file]} {
    utl::error FLW 61 "$file does not exist."
  }
}

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

read_libraries
read_db $final_file

set placed [dict create]
set macros [dict create]
set physical [dict create]
set fill_count 0
set fill_area 0.0
set tap_count 0
set tap_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    incr fill_count
    set fill_area [expr {$fill_area + [area $master]}]
    dict set physical [$inst getName] [list $inst fill]
  } elseif {[$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} {
    incr tap_count
    set tap_area [expr {$tap_area + [area $master]}]
    dict set physical [$inst getName] [list $inst {tap and endcap}]
  } elseif {[string match CORE* [$master getType]]} {
    dict set placed [$inst getName] $inst
  } elseif {[$master isBlock]} {
    dict set macros [$inst getName] $inst
  }
}

# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------

# OpenDB keeps an escaped name without its backslash and with its bus
# brackets escaped.
set synthesized [dict create]
set file [open $netlist_file]
while {[gets $file line] >= 0} {
  if {![regexp {^\s+(\w+)\s+\\?(\S+)\s+\(} $line -> master_name name]} continue
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 62 "$netlist_file uses $master_name, which no library holds."
  }
  if {![$master isBlock]} {
    dict set synthesized [string map [list \[ \\\[ \] \\\]] $name] $master
  }
}
close $file

# ----------------------------------------------------------------------------
# Stage of first appearance
# ----------------------------------------------------------------------------

# A synthesized cell's removal is the first checkpoint that lacks it.
set removed_at [dict create]
set scan_masters [dict create]
proc visit_stage {stage block since next} {
  global synthesized removed_at scan_masters netlist_file
  if {$stage eq "scan"} {
    foreach inst [$block getInsts] {
      dict set scan_masters [$inst getName] [[$inst getMaster] getName]
    }
  }

  # The floorplan holds exactly the synthesized cells, which also catches a
  # netlist from another run or a name read wrongly from it.
  if {$stage eq "floorplan"} {
    set unmatched {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isFiller] && ![$master isBlock] && ![dict exists $synthesized [$inst getName]]} {
        lappend unmatched [$inst getName]
      }
    }
    dict for {name master} $synthesized {
      if {![dict exists $next $name]} {
        lappend unmatched $name
      }
    }
    if {[llength $unmatched]} {
      utl::error FLW 63 "$netlist_file and the floorplan differ in [llength $unmatched] cells, such as [lrange $unmatched 0 4]."
    }
  }
  dict for {name first} $since {
    if {![dict exists $next $name] && [dict exists $synthesized $name] && ![dict exists $removed_at $name]} {
      dict set removed_at $name $stage
    }
  }
}
set since [first_stages $stage_dir visit_stage]

# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

set counts [dict create]
set areas  [dict create]
set detail [dict create]
set kind_rows [dict create]

proc count {row cells area key} {
  global counts areas detail
  dict incr counts $row $cells
  dict set areas $row [expr {([dict exists $areas $row] ? [dict get $areas $row] : 0.0) + $area}]
  if {$key ne ""} {
    dict incr detail [list {*}$key $row] $cells
  }
}

dict for {name inst} $placed {
  set master [$inst getMaster]
  set stage [expr {[dict exists $since $name] ? [dict get $since $name] : "final"}]
  if {![dict exists $synthesized $name]} {
    set kind [kind_of $inst $stage]
    count $kind 1 [area $master] [list $stage [prefix $name]]
    dict set kind_rows $name [list [$master getName] $kind $stage ""]
    continue
  }
  set before [dict get $synthesized $name]
  if {[$master getName] eq [$before getName]} {
    dict set kind_rows $name [list [$master getName] synthesized $stage {as synthesized}]
    continue
  }
  set change [expr {[area $master] - [area $before]}]
  if {[dict exists $scan_masters $name] && [dict get $scan_masters $name] eq [$master getName]} {
    count {scan flop swap} 1 $change ""
    dict set kind_rows $name [list [$master getName] synthesized $stage {scan swap}]
  } else {
    count resized 1 $change ""
    dict set kind_rows $name [list [$master getName] synthesized $stage resized]
  }
}
dict for {name master} $synthesized {
  if {[dict exists $placed $name]} continue
  set stage [expr {[dict exists $removed_at $name] ? [dict get $removed_at $name] : "final"}]
  count {removed by the flow} -1 [expr {-[area $master]}] [list $stage [$master getName]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc row {label cells area} {
  format "%-30s %8d %12.1f" $label $cells $area
}

proc sum {values} {
  tcl::mathop::+ 0 {*}$values
}

# The unclassified row is printed even when it is empty.
set unclassified [lsort [lsearch -all -inline [dict keys $counts] unclassified*]]
set rows [concat $kinds [expr {[llength $unclassified] ? $unclassified : "unclassified"}] {{removed by the flow}}]
set lines [list "Cells of $final_file against $netlist_file" "" [format "%-30s %8s %12s" Kind Cells "Area (um2)"]]
set total 0
set total_area 0.0
foreach kind $rows {
  set cells [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  set area  [expr {[dict exists $areas $kind] ? [dict get $areas $kind] : 0.0}]
  lappend lines [row $kind $cells $area]
  incr total $cells
  set total_area [expr {$total_area + $area}]
}
lappend lines [row total $total $total_area] ""

set placed_area [sum [lmap inst [dict values $placed] { area [$inst getMaster] }]]
set synthesized_area [sum [lmap master [dict values $synthesized] { area $master }]]
lappend lines [row "placed standard cells" [dict size $placed] $placed_area]
lappend lines [row "synthesized cells" [dict size $synthesized] $synthesized_area] ""

lappend lines [format "%-30s %8s %12s" "Same name, other master" Cells "Change (um2)"]
foreach kind {{scan flop swap} resized} {
  set cells [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  lappend lines [row $kind $cells [expr {$cells ? [dict get $areas $kind] : 0.0}]]
}
lappend lines "" [format "%-30s %8s %12s" "Not standard cells" Cells "Area (um2)"]
lappend lines [row fill $fill_count $fill_area] [row "tap and endcap" $tap_count $tap_area] ""

lappend lines "By stage and name prefix" [format "%-14s %-18s %-26s %8s" Stage Prefix Kind Cells]
foreach stage [concat $stages final] {
  foreach key [lsort [lsearch -all -inline -exact -index 0 [dict keys $detail] $stage]] {
    lassign $key stage prefix kind
    lappend lines [format "%-14s %-18s %-26s %8d" $stage $prefix $kind [dict get $detail $key]]
  }
}

file mkdir [file dirname $report_file]
set file [open $report_file w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

if {$total != [dict size $placed] - [dict size $synthesized]} {
  utl::error FLW 64 "The kinds add up to $total cells, the placed standard cells less the synthesized ones to\
    [expr {[dict size $placed] - [dict size $synthesized]}]."
}
if {[llength $unclassified]} {
  utl::warn FLW 65 "[sum [lmap kind $unclassified { dict get $counts $kind }]] added cells are unclassified."
}
utl::report "Wrote $report_file."

# ----------------------------------------------------------------------------
# Kind of every instance
# ----------------------------------------------------------------------------

# Fill cells are absent from the stage checkpoints' cell lists, so their
# stage is left as a dash.
if {$instances_file ne ""} {
  dict for {name inst} $macros {
    set stage [expr {[dict exists $since $name] ? [dict get $since $name] : "final"}]
    dict set kind_rows $name [list [[$inst getMaster] getName] macro $stage ""]
  }
  dict for {name entry} $physical {
    lassign $entry inst kind
    set stage [expr {[dict exists $since $name] ? [dict get $since $name] : "-"}]
    dict set kind_rows $name [list [[$inst getMaster] getName] $kind $stage ""]
  }

  file mkdir [file dirname $instances_file]
  set file [open $instances_file.tmp w]
  puts $file [join {instance master kind stage change} \t]
  dict for {name row} $kind_rows {
    puts $file [join [list [string map {\\ {}} $name] {*}$row] \t]
  }
  close $file
  file rename -force $instances_file.tmp $instances_file
  utl::report "Wrote $instances_file ([dict size $kind_rows] instances)."
}
