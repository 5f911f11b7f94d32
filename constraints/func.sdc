# ============================================================================
# func.sdc
# Functional mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds every group root on clk and axil_clk.
set_case_analysis 0 [get_ports test_mode]

# Scan shifting is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# The tester holds test_clk low in functional mode, so the shift phase
# counter and its reset synchronizer stay still.
set_case_analysis 0 [get_ports test_clk]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 8.333  [get_ports clk]
create_clock -name axil_clk -period 16.666 [get_ports axil_clk]

# axil_clk is clk divided by two outside the block, and the chip holds its
# rising edges within 0.4 ns of every second edge of clk. Its period is
# exactly twice clk's, so the two share their edges.
set_clock_latency -source -early -0.4 [get_clocks axil_clk]
set_clock_latency -source -late   0.4 [get_clocks axil_clk]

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
# Carriers and LLRs on clk
# ----------------------------------------------------------------------------

set core_clock [at_mean_arrival clk]

set carrier_ports [get_ports {s_carrier_a_* s_carrier_b_*}]
set_input_delay {*}$core_clock -max 3.8 $carrier_ports
set_input_delay {*}$core_clock -min 0.0 $carrier_ports

set llr_ports [get_ports m_llr_*]
set_output_delay {*}$core_clock -max 4.2 $llr_ports
set_output_delay {*}$core_clock -min 0.0 $llr_ports

# BIST results are static levels that hold until the next request, so they
# are bounded by one clock period and not timed against an edge. The zero
# delay only ends their paths.
set bist_ports [get_ports {mbist_done mbist_fail}]
set_output_delay 0.0 -clock clk $bist_ports
set_max_delay -ignore_clock_latency 8.333 -to $bist_ports
set_false_path -hold -to $bist_ports

# ----------------------------------------------------------------------------
# AXI4-Lite on axil_clk
# ----------------------------------------------------------------------------

set register_clock [at_mean_arrival axil_clk]

set register_inputs [get_ports s_axil_* -filter "direction == input"]
set_input_delay {*}$register_clock -max 6.7 $register_inputs
set_input_delay {*}$register_clock -min 0.0 $register_inputs

set register_outputs [get_ports s_axil_* -filter "direction == output"]
set_output_delay {*}$register_clock -max 6.7 $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs

# ----------------------------------------------------------------------------
# Asynchronous and static inputs
# ----------------------------------------------------------------------------

# Resets and the BIST request enter through two-flop synchronizers. The zero
# input delay only starts their paths, and the maximum delay replaces the
# clocked check, so each first stage sees its pin within one clock period.
set core_async [get_ports {rst_n mbist_start}]
set_input_delay 0.0 -clock clk $core_async
set_max_delay -ignore_clock_latency 8.333 -from $core_async
set_false_path -hold -from $core_async

# The register reset is synchronized on axil_clk.
set_input_delay 0.0 -clock axil_clk [get_ports axil_rst_n]
set_max_delay -ignore_clock_latency 16.666 -from [get_ports axil_rst_n]
set_false_path -hold -from [get_ports axil_rst_n]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The scan ports carry no data in functional mode, where scan_en low selects
# every flop's D input. The zero delays only start and end their paths, and
# they are bounded by one clock period.
set_input_delay 0.0 -clock clk [get_ports scan_in*]
set_output_delay 0.0 -clock clk [get_ports scan_out*]
set_max_delay -ignore_clock_latency 8.333 -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency 8.333 -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]
