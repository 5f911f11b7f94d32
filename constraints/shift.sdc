# ============================================================================
# shift.sdc
# Scan shift mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode puts test_clk on every group root through its group gate.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name test_clk -period 10.0 [get_ports test_clk]

# Group g pulses on every fourth rising edge of test_clk, one edge after
# group g - 1, so each group shifts at a quarter of the test clock.
foreach group {0 1 2 3} {
  set gate [get_cells -filter "ref_name == sg13g2_slgcp_1" *u_gate_g$group.*]
  set first [expr {2 * $group + 1}]
  create_generated_clock -name shift_g$group -source [get_ports test_clk] \
    -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] \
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
# Scan ports on their group clocks
# ----------------------------------------------------------------------------

# Chains 2g and 2g + 1 lie in group g, so the tester drives and strobes them
# at that group's pulse. Their budgets count from the group's mean clock
# arrival, which lies a whole group tree after the test clock pin.
foreach group {0 1 2 3} {
  set tester [at_mean_arrival shift_g$group]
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
# Scan enable on test_clk
# ----------------------------------------------------------------------------

# scan_en is not held, because it changes in every pattern: it rises for
# the load and falls after the last shift edge. Each change is made within
# 4 ns after a test_clk edge and must reach every test enable and group
# gate enable by the next one, without racing the group clocks of its own
# edge. scan_en serves every group and the group gates, so its budget counts
# from test_clk's own registers by the pin and not from a group clock.
set test_clock [at_mean_arrival test_clk]
set_input_delay {*}$test_clock -max 4.0 [get_ports scan_en]
set_input_delay {*}$test_clock -min 0.0 [get_ports scan_en]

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
# Test reset
# ----------------------------------------------------------------------------

# The tester holds test_rst_n high through every pattern, so the test reset
# synchronizer's output does not change while the groups shift or capture.
# Its paths keep their setup check, and the hold race against the group
# trees, about 3 ns later than the raw test clock, is cut.
set_false_path -hold -from [get_cells u_clock_reset.test_rst_n_synced*]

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
