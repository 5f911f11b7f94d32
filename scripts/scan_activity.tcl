# ============================================================================
# scan_activity.tcl
# Shift activity file read back onto the database
# ============================================================================

source flow/common.tcl
set_thread_count 4

read_libraries
read_db $::env(ODB)
read_mode shift
read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)

# Every signal pin of the database must take its activity from the file.
utl::teeStringBegin
report_activity_annotation
set annotation [utl::teeStringEnd]
if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> missing]} {
  utl::error SCN 20 "No activity annotation reported for $::env(VCD)."
}
if {$missing > 0 || $annotated == 0} {
  utl::error SCN 21 "$missing pins of $::env(ODB) have no activity in $::env(VCD), $annotated have."
}
utl::report "All $annotated pins of $::env(ODB) take their activity from $::env(VCD)."
