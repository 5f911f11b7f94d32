# ============================================================================
# cell_kinds.tcl
# Cells added by the physical flow, by kind
# ============================================================================

source flow/common.tcl

proc input {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set netlist_file [input KINDS_NETLIST $netlist]
set stage_dir    [input KINDS_STAGES $build_dir]
set final_file   [input KINDS_FINAL build/final/bareilly_ceq.odb]
set report_file  [input KINDS_REPORT $report_dir/cell_kinds.txt]

set stages {floorplan scan pdn global_place stitch place cts hold_shift hold_capture global_route detail_route eco}
foreach file [list $netlist_file {*}[lmap stage $stages { string cat $stage_dir/$stage.odb }] $final_file] {
  if {![file exists $file]} {
    utl::error FLW 61 "$file does not exist."
  }
}

# ----------------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------------

# A cell takes the kind of the first rule that names the stage at which it
# first appears and matches its instance name. The tree builder's repair of
# long clock nets names its buffers wire, as design repair does, so at the
# tree stage a wire buffer that drives a clock net belongs to the tree.
set rules {
  {clock tree}         cts                                              clock {wire*}
  {clock tree}         cts                                              any   {clkbuf_* clkload* delaybuf_* leafbuf* regionbuf* *trunk* macro_branch* *_leaf[0-9]* clock_repeater* clock_branch* gatebalance* *_root*}
  {clock tree}         eco                                              any   {ecoclk*}
  {hold repair}        {cts hold_shift hold_capture global_route eco}   any   {hold*}
  {setup repair}       {place cts global_route eco}                     any   {rebuffer* split* clone*}
  {port buffers}       place                                            any   {input* output*}
  {electrical repair}  global_place                                     any   {place*}
  {electrical repair}  {global_place place cts global_route eco}        any   {wire* fanout* load_slew* max_length* max_cap*}
  {electrical repair}  eco                                              any   {ecomacro*}
  {antenna diodes}     {global_route detail_route eco}                  any   {ANTENNA_*}
  {tie cells}          place                                            any   {tie_*}
}
set kinds {{clock tree} {hold repair} {setup repair} {port buffers} {electrical repair} {antenna diodes} {tie cells}}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc prefix {name} {
  if {[string match *_leaf\[0-9\]* $name]} {
    return "clock gate copy"
  }
  regexp {^[^0-9]*} $name prefix
  set prefix [string trimright $prefix _]
  expr {$prefix eq "" ? $name : $prefix}
}

proc kind_of {inst stage} {
  global rules
  set name [$inst getName]
  foreach {kind stages net patterns} $rules {
    if {$stage ni $stages || ($net eq "clock" && ![drives_clock $inst])} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $kind
      }
    }
  }
  return "unclassified [prefix $name]"
}

proc area {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

read_libraries
read_db $final_file

set placed [dict create]
set fill_count 0
set fill_area 0.0
set tap_count 0
set tap_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    incr fill_count
    set fill_area [expr {$fill_area + [area $master]}]
  } elseif {[$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} {
    incr tap_count
    set tap_area [expr {$tap_area + [area $master]}]
  } elseif {[string match CORE* [$master getType]]} {
    dict set placed [$inst getName] $inst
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

# read_db loads one database per session, so each checkpoint is read into a
# database of its own. A cell's stage is the first from which it stays in
# every later checkpoint, and a synthesized cell's removal is the first
# checkpoint that lacks it.
set since [dict create]
set removed_at [dict create]
set scan_masters [dict create]
foreach stage $stages {
  set database [odb::dbDatabase_create]
  odb::read_db $database $stage_dir/$stage.odb
  set next [dict create]
  set unmatched {}
  foreach inst [[[$database getChip] getBlock] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set name [$inst getName]
    dict set next $name [expr {[dict exists $since $name] ? [dict get $since $name] : $stage}]
    if {$stage eq "scan"} {
      dict set scan_masters $name [[$inst getMaster] getName]
    }
    if {$stage eq "floorplan" && ![[$inst getMaster] isBlock] && ![dict exists $synthesized $name]} {
      lappend unmatched $name
    }
  }
  odb::dbDatabase_destroy $database

  # The floorplan holds exactly the synthesized cells, which also catches a
  # netlist from another run or a name read wrongly from it.
  if {$stage eq "floorplan"} {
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
  set since $next
}

# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

set counts [dict create]
set areas  [dict create]
set detail [dict create]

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
  if {![dict exists $synthesized $name]} {
    set stage [expr {[dict exists $since $name] ? [dict get $since $name] : "final"}]
    count [kind_of $inst $stage] 1 [area $master] [list $stage [prefix $name]]
    continue
  }
  set before [dict get $synthesized $name]
  if {[$master getName] eq [$before getName]} continue
  set change [expr {[area $master] - [area $before]}]
  if {[dict exists $scan_masters $name] && [dict get $scan_masters $name] eq [$master getName]} {
    count {scan flop swap} 1 $change ""
  } else {
    count resized 1 $change ""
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
