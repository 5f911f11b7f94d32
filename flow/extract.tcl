# ============================================================================
# extract.tcl
# Parasitics of a routed checkpoint at each corner, in a session of its own
# ============================================================================

# The extractor leaves the routed wires of this database in a form that the
# detailed router then refuses (DRT-1010, non-orthogonal wires at macro and
# port pins), so the ECO extracts in a separate session and reads the SPEF.
source flow/common.tcl
source flow/settings_route.tcl
load_checkpoint $::env(STAGE)
set_corner_rc
extract_corners $::env(SPEF)
