# ============================================================================
# antenna.tcl
# Antenna ratios of the routed block in its GDS, and diodes where they fail
# ============================================================================
#
# check_antennas knows a macro only by its LEF and counts a driver on a net
# at every layer, even where only a higher metal joins it to a gate. This
# stage streams the ECO's database, measures it with the kit's antenna deck
# made stricter (scripts/antenna_gds.sh), and gives every input of each cell
# whose gate the deck marks a diode of its own beside the pin. Only the
# nets that gain a diode are routed again, and the ECO's extraction is
# renewed. Without a marker the ECO's database and parasitics pass on
# unchanged. A marker on a gate whose pins all have diodes already is
# reported and left, and make antenna-gds fails on it.

source flow/common.tcl
source flow/settings_route.tcl
load_checkpoint eco
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_thread_count [expr {2 * $threads}]

set folder $build_dir/antenna
file delete -force $folder
file mkdir $folder

proc pass_on {reason} {
  global build_dir corners
  utl::report "Antenna stage: $reason; the ECO's database passes on unchanged."
  foreach corner $corners {
    file copy -force $build_dir/eco_$corner.spef $build_dir/antenna_$corner.spef
  }
  file copy -force $build_dir/eco.odb $build_dir/antenna.odb
  file mtime $build_dir/antenna.odb [clock seconds]
  exit 0
}

# ----------------------------------------------------------------------------
# GDS and the deck
# ----------------------------------------------------------------------------

write_def $folder/eco.def
exec env STREAM_DEF=$folder/eco.def STREAM_GDS=$folder/eco.gds $::env(PYTHON_EXE) scripts/stream_gds.py \
  > $folder/stream.log 2>@1
set status [catch {exec bash scripts/antenna_gds.sh $folder/eco.gds $folder/check > $folder/check.txt 2>@1}]
set listing $folder/check/markers.txt
if {![file exists $listing]} {
  utl::error FLW 58 "The antenna deck gave no marker list (see $folder/check.txt)."
}
set file [open $listing]
set markers [split [string trim [read $file]] \n]
close $file
if {$status && ![llength $markers]} {
  utl::error FLW 59 "The antenna check failed without a marker (see $folder/check.txt)."
}
if {![llength $markers]} {
  pass_on "the deck marks no gate"
}

# ----------------------------------------------------------------------------
# Cells of the marked gates
# ----------------------------------------------------------------------------

# A marker is a gate's polygon; the cell around its centre owns it.
set marked [dict create]
foreach marker $markers {
  lassign $marker rule x y ratio
  set px [dbu $x]
  set py [dbu $y]
  set owner ""
  foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} continue
    if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
    set owner $inst
    break
  }
  if {$owner eq ""} {
    utl::error FLW 60 "No cell holds the gate of $rule at ($x, $y)."
  }
  dict lappend marked [$owner getName] $ratio
}
utl::report "Antenna stage: [llength $markers] markers on the gates of [dict size $marked] cells."

# ----------------------------------------------------------------------------
# Diodes
# ----------------------------------------------------------------------------

proc signal_net {net} {
  expr {[$net getSigType] ni {POWER GROUND}}
}

remove_fillers
set cells_before [dict create]
foreach inst [[block] getInsts] {
  dict set cells_before [$inst getName] 1
}

global_route -start_incremental
set added 0
set touched [dict create]
dict for {name ratios} $marked {
  set inst [[block] findInst $name]
  set pins 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![signal_net $net]} continue
    if {[protect_pin $iterm]} {
      incr pins
      dict set touched [$net getName] 1
    }
  }
  incr added $pins
  utl::report [format "Antenna stage: %s (%s), %d markers up to a ratio of %.1f, %d diodes added." \
    [$inst getName] [[$inst getMaster] getName] [llength $ratios] [tcl::mathfunc::max {*}$ratios] $pins]
}
if {$added == 0} {
  utl::report "Antenna stage: every input of the marked cells has its diode already."
  pass_on "no diode could be added"
}

# Only the new diodes are legalized; every other cell keeps its place.
set locked {}
foreach inst [[block] getInsts] {
  if {![dict exists $cells_before [$inst getName]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# As in the ECO, the touched nets lose their wires before the incremental
# global route ends, and the detailed router routes them again.
set removed 0
foreach name [dict keys $touched] {
  set net [[block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
utl::report "Antenna stage: $added diodes on [dict size $touched] nets, $removed of them lost their wires."
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing, fill and checks
# ----------------------------------------------------------------------------

set drc_report $report_dir/antenna_drc.rpt
detailed_route \
  -droute_end_iter $route_end_iteration \
  -output_drc $drc_report \
  -or_seed 1 \
  -verbose 1
if {![file exists $drc_report]} {
  utl::error FLW 61 "The router wrote no report $drc_report."
}
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
set antenna_nets [check_antennas -report_file $report_dir/antenna_stage_antennas.rpt]

filler_placement $fill_cells
check_placement -verbose
connect_supplies
check_supplies
utl::report "Antenna stage: $violations routing violations and $antenna_nets antenna nets after routing."
if {$violations > 0 || $antenna_nets > 0} {
  utl::error FLW 62 "The antenna stage's route left $violations routing violations and $antenna_nets antenna nets."
}
save_checkpoint antenna

# The ECO's parasitics are renewed for the changed database.
exec env STAGE=antenna SPEF=$build_dir/antenna.spef openroad -exit -no_init -threads $threads flow/extract.tcl \
  > $build_dir/antenna_extract.log 2>@1
foreach corner $corners {
  if {![file exists $build_dir/antenna_$corner.spef]} {
    utl::error FLW 63 "No parasitics $build_dir/antenna_$corner.spef."
  }
}
