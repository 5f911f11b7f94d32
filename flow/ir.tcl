# ============================================================================
# ir.tcl
# Static drop of the placed grid, fed only at the taps
# ============================================================================

source flow/common.tcl
load_checkpoint place
source $platform_dir/setRC.tcl
read_mode func
estimate_parasitics -placement

# The supply pins under the taps are the grid's only sources. Activity is
# the tool's default, so the figures are an estimate ahead of the workload.
report_power -corner slow > $report_dir/ir_power.txt
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow \
    -voltage_file $report_dir/ir_$net.csv -error_file $report_dir/ir_$net.rpt
}
