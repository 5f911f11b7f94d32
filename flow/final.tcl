# ============================================================================
# final.tcl
# Final database, DEF, netlist and abstract
# ============================================================================

source flow/common.tcl
source flow/settings_route.tcl
load_checkpoint antenna
file mkdir build/final

set ::clock_tree_built 1
set_corner_rc
read_mode func
check_placement -verbose
check_supplies

write_db build/final/bareilly_ceq.odb.tmp
file rename -force build/final/bareilly_ceq.odb.tmp build/final/bareilly_ceq.odb
write_def build/final/bareilly_ceq.def
write_verilog -remove_cells $fill_cells build/final/bareilly_ceq.v
write_abstract_lef -bloat_occupied_layers build/final/bareilly_ceq.lef
