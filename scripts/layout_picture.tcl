# ============================================================================
# layout_picture.tcl
# DEF of the placed block for the layout picture
# ============================================================================

source flow/settings.tcl

read_db $build_dir/place.odb
write_def $build_dir/place.def
