# ============================================================================
# capture.sdc
# Scan capture mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode puts test_clk on every group root through its group gate.
set_case_analysis 1 [get_ports test_mode]

# Capture takes the functional data into every flop.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# test_group picks the one group that pulses, and it is left free so that
# every group, the register file too, is timed on test_clk.
create_clock -name test_clk -period 10.0 [get_ports test_clk]

# Each group gate's output carries its own copy of test_clk, so that paths
# between groups can be told apart.
foreach group {0 1 2 3} {
  set gate [get_cells -filter "ref_name == sg13g2_slgcp_1" *u_gate_g$group.*]
  create_generated_clock -name capture_g$group -source [get_ports test_clk] -combinational \
    [get_pins -of_objects $gate -filter "direction == output"]
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Paths between groups
# ----------------------------------------------------------------------------

# Only the group that test_group selects pulses in a capture cycle, so a
# path from one group to another never launches and captures on the same
# edge and has no hold race. Setup stays timed at the test clock period. The
# scan shift simulation checks that no other group is clocked in capture.
foreach launch {0 1 2 3} {
  foreach capture {0 1 2 3} {
    if {$launch == $capture} continue
    set_false_path -hold -from [get_clocks capture_g$launch] -to [get_clocks capture_g$capture]
  }
}

# ----------------------------------------------------------------------------
# Scan ports on their group clocks
# ----------------------------------------------------------------------------

# Chains 2g and 2g + 1 lie in group g, so their budgets count from that
# group's mean clock arrival.
foreach group {0 1 2 3} {
  set tester [at_mean_arrival capture_g$group]
  set chains [list [expr {2 * $group}] [expr {2 * $group + 1}]]
  foreach chain $chains {
    set scan_input [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$tester -max 4.0 $scan_input
    set_input_delay {*}$tester -min 0.0 $scan_input
    set scan_output [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$tester -max 4.0 $scan_output
    set_output_delay {*}$tester -min 0.0 $scan_output
  }
}

# ----------------------------------------------------------------------------
# Functional pins on test_clk
# ----------------------------------------------------------------------------

# The tester holds the functional pins through a pattern and strobes them
# once in it, so they are bounded by one test clock period and not timed
# against an edge. The zero delays only start and end their paths.
set held_inputs [get_ports {s_carrier_* s_axil_* test_group*} -filter "direction == input"]
set_input_delay 0.0 -clock test_clk $held_inputs
set_max_delay -ignore_clock_latency 10.0 -from $held_inputs
set_false_path -hold -from $held_inputs

# Functional outputs, strobed once a pattern
set strobed_outputs [get_ports {m_llr_* s_axil_* mbist_done mbist_fail} -filter "direction == output"]
set_output_delay 0.0 -clock test_clk $strobed_outputs
set_max_delay -ignore_clock_latency 10.0 -to $strobed_outputs
set_false_path -hold -to $strobed_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# Every reset and the BIST request enter through two-flop synchronizers. The
# zero input delay only starts their paths, and the maximum delay replaces
# the clocked check, so each first stage sees its pin within one test clock
# period.
set asynchronous [get_ports {rst_n axil_rst_n test_rst_n mbist_start}]
set_input_delay 0.0 -clock test_clk $asynchronous
set_max_delay -ignore_clock_latency 10.0 -from $asynchronous
set_false_path -hold -from $asynchronous
