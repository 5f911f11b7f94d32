# ============================================================================
# script_common.tcl
# Set-up shared by the report scripts
# ============================================================================

# flow/common.tcl sets the stages' thread count, so the command line's own
# count is put back after it.
set thread_count [ord::thread_count]
source flow/common.tcl
set_thread_count $thread_count

proc input {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
