# ============================================================================
# layout_picture.tcl
# Netlist, cell boxes and pins for the layout pictures
# ============================================================================

source flow/settings.tcl

set odb    $::env(PICTURE_ODB)
set folder $::env(PICTURE_DIR)
file mkdir $folder

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_db $odb

set block [ord::get_db_block]
if {[llength [$block getInsts]] == 0} {
  utl::error FLW 60 "$odb holds no instances."
}
write_verilog $folder/netlist.v

# ----------------------------------------------------------------------------
# Boxes in microns
# ----------------------------------------------------------------------------

proc box_text {box} {
  return [format "%.3f %.3f %.3f %.3f" \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

set file [open $folder/layout.tsv w]
puts $file "die\t[box_text [$block getDieArea]]"
puts $file "core\t[box_text [$block getCoreArea]]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $file "inst\t[$inst getName]\t[$master getName]\t[$master getType]\t[box_text [$inst getBBox]]"
}

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $file "pin\t[$bterm getName]\t[box_text $box]"
    }
  }
}
close $file
utl::report "Wrote $folder/netlist.v and $folder/layout.tsv from $odb."
