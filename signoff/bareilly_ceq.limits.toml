# Bareilly-CEQ: limits from the specification

kind = "block"
kit  = "ihp-sg13g2"

# Planned size is about 33,000 placed instances. The ceiling is twice
# that, because synthesis settings alone move the count by half.
cells = 66000

[limits]
# 2% static drop at 1.25 times peak power, measured at 1.0 times: 2 / 1.25
ir_drop_pct = 1.6

[routing]
# The block owns Metal1 to TopMetal1. TopMetal2 is the chip's.
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal1"

# Clocks. The first entry that matches binds, so the generated shift
# group clocks come before their source, test_clk.

[[timing.clock]]
name           = "shift_g*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "test_clk"
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "axil_clk"
modes          = ["func"]
period_ns      = 16.667
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

# Port budgets

[[timing.port]]
name      = "s_carrier_*"
modes     = ["func"]
input_ns  = [0.0, 3.8]
driver    = "sg13g2_buf_4"
load_ff   = 15

[[timing.port]]
name      = "m_llr_*"
modes     = ["func"]
output_ns = [0.0, 4.2]
driver    = "sg13g2_buf_4"
load_ff   = 15

[[timing.port]]
name      = "s_axil_*"
modes     = ["func"]
input_ns  = [0.0, 6.7]
output_ns = [0.0, 6.7]
driver    = "sg13g2_buf_4"
load_ff   = 15

[[timing.port]]
name      = "scan_in*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 15

[[timing.port]]
name      = "scan_out*"
modes     = ["shift", "capture"]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 15

[[timing.port]]
name      = "*"
driver    = "sg13g2_buf_4"
load_ff   = 15

# Die outline at RTL freeze: 54% starting utilization of the frozen netlist,
# about 1,023,000 um2 of cells with every flip-flop at its scan twin's area
# and 937,964 um2 of macros, on a core of about 2,411 x 1,508 um with 10 um
# margins

[[goal]]
figure = "die_area_um2"
max    = 3725000

# Throughput and latency, from FIGURE lines of the testbench's workload

[[goal]]
figure = "bench_symbol_cycles"
max    = 11234

[[goal]]
figure = "bench_ir_cycles"
max    = 11234

[[goal]]
figure = "bench_latency_cycles"
max    = 52

[[goal]]
figure = "bench_latency_spread_cycles"
max    = 0
