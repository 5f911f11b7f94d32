# ============================================================================
# views_common.tcl
# Settings and libraries of the view sessions
# ============================================================================

source flow/settings.tcl
source flow/settings_route.tcl

proc read_lefs {} {
  global tech_lef cell_lef macro_lefs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# A session reads one corner alone, so that every figure it gives belongs
# to that corner.
proc read_corner {corner} {
  global lib_files
  read_lefs
  foreach lib $lib_files($corner) {
    read_liberty $lib
  }
}
