# ============================================================================
# views.tcl
# Parasitics, timing view and constraints of one corner and mode
# ============================================================================

# Each corner and mode is written in a session of its own, because with
# several corners loaded the fast view takes the slow clock-to-output
# times, and a second SDC read in one session adds to the first.
source flow/settings.tcl
source flow/settings_route.tcl
set corner $::env(CORNER)
set mode   $::env(MODE)
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $lib_files($corner) {
  read_liberty $lib
}
read_db build/final/bareilly_ceq.odb

# The platform's extraction rules hold one model, so every corner's
# parasitics come from it.
set spef build/final/bareilly_ceq_$corner.spef
if {$mode eq "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc($mode)
write_sdc build/final/bareilly_ceq_${mode}_$corner.sdc
if {$mode eq "func"} {
  write_timing_model -library_name bareilly_ceq_$corner build/final/bareilly_ceq_$corner.lib
}
