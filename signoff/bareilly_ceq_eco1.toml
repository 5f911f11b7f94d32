# ============================================================================
# bareilly_ceq_eco1.toml
# Sign-off configuration of release 1.2, the block with ECO 1
# ============================================================================

include = "signoff/bareilly_ceq_eco1.limits.toml"
design  = "eco/design.json"
patience = 3

# axil_clk is clk divided by two outside the block, within 0.4 ns
related_clocks = [["clk", "axil_clk"]]

# The patched copy of the frozen design, with the ECO's synthesis and final
# database
[vars]
copy  = "build/eco1"
final = "build/eco1/build/final"

[files]
synth = "$copy/build/synth/bareilly_ceq.v"
odb   = "$final/bareilly_ceq.odb"
gds   = "$final/bareilly_ceq.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement; scan_out is tied low in the RTL"

# Crossings in functional mode
[[crossing]]
scheme = "synchroniser"
from   = ["mbist_start"]
to     = ["u_mbist.start_sync.stage_1"]
modes  = ["func"]
reason = "asynchronous BIST request pin, two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clock_reset.u_sync_core.stage_1"]
modes  = ["func"]
reason = "core reset pin, asserted and released through a two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["axil_rst_n"]
to     = ["u_clock_reset.u_sync_axil.stage_1"]
modes  = ["func"]
reason = "register reset pin, asserted and released through a two-flop synchronizer on axil_clk"

# Crossings in capture mode
[[crossing]]
scheme = "reset"
from   = ["test_rst_n"]
to     = ["u_clock_reset.u_sync_test.stage_1"]
modes  = ["capture"]
reason = "test reset pin, two-flop synchronizer on test_clk; in test mode it drives every internal reset"

[[crossing]]
scheme = "static"
from   = ["rst_n", "axil_rst_n", "mbist_start"]
modes  = ["capture"]
reason = "in test mode the functional resets and the BIST request are bypassed and the tester holds these pins still"

[[crossing]]
scheme = "static"
from   = ["s_carrier_a_*", "s_carrier_b_*", "s_axil_*", "test_group"]
modes  = ["capture"]
reason = "the tester applies each pattern's inputs before the capture pulse and holds them through it; test_group stays still for the whole test"

# Structure
[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp", "s_axil_rresp"]
reason = "every register access completes with OKAY, as section 4.1 of the interface specification states"

[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_arprot", "s_axil_awprot",
          "s_axil_wdata[7]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]"]
reason = "registers are word-aligned, protection is not decoded, and no register has a field at write-data bits 7 and 11 to 15"

# The capture group clocks are copies of test_clk at the group gates, held
# to test_clk's period and uncertainty.
[[timing.clock]]
name           = "capture_g*"
modes          = ["capture"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.25]

# Coverage
# Two phase defaults of the transform's period tables (phases 11 to 15 of a
# pass-4 period, 12 to 15 of a middle-pass one) never occur either. They stay
# listed, because an exclusion text would also match reached defaults.
[[coverage.exclude]]
module = "ceq_demapper"
text   = ["assign modulation = (c43_modulation == 2'd3) ? MOD_64QAM : c43_modulation;"]
reason = "ceq_carrier_in already turns modulation code 3 into 64QAM at stage 3, and the field reaches the demapper unchanged through the interpolator and combiner"

[[coverage.exclude]]
module = "ceq_mbist"
text   = ["bist_mismatch != 10'd0"]
reason = "a read that differs needs a faulty macro, and the macro models return every background that the march wrote"

[[coverage.exclude]]
module = "ceq_transform"
text   = ["default: exponent_of = '0;"]
reason = "every twiddle event names butterfly output 1, 2 or 3, because output 0 bypasses the product unit"

# Power on the functional burst peak: mode-3 64QAM symbols back to back
# with the transform engine running, as the workload run marks it
[power]
workload = "test=workload"
from_ns  = "burst_start_ns"
to_ns    = "burst_end_ns"

# Release 1.1 goals for the clock network and the burst, below release
# 1.0's 25.0 mW and 98.3 mW

[[goal]]
figure = "clock_power_mw"
max    = 21.0

[[goal]]
figure = "power_mw"
max    = 98.3

# The extra rules run on one core and take over an hour on this die, so the
# whole run checks the main rules, as a release of this size does.
[decks]
extra_rules = false

# ECO 1 against the frozen design's final database. Only the cells of the
# patch's netlist difference may change: the three gates of mbist_fail's old
# next-state cone, which no load reads once the register takes its new cone.
[frozen]
start  = "build/final/bareilly_ceq.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_109568_", "_109569_", "_109570_"]
reason = "the dead gates of mbist_fail's old next-state cone, removed by ECO 1"

# ECO 1 targets. The netlist difference is one changed register input with
# a cone of five new cells over nine reused nets, and three dead gates: at
# most the five cells and one antenna diode on each of their five output
# nets may be added, the three gates removed, and no start cell moved. The
# nets rerouted are at most those of the added and removed cells' pins.
[[goal]]
figure = "cells_added"
max    = 10

[[goal]]
figure = "cells_removed"
max    = 3

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 25

# Run F12's setup and hold in each mode, less 20 ps for setup and 5 ps for
# hold, which allows for the rerouted nets beside the BIST controller and
# for nothing else. Burst power and IR drop may rise by 0.5% and 0.01 points.
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.217

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min    = 2.393

[[goal]]
figure = "setup_slack_capture_slow_1p08V_125C_ns"
min    = 1.884

[[goal]]
figure = "hold_slack_func_slow_1p08V_125C_ns"
min    = 0.190

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min    = 0.051

[[goal]]
figure = "hold_slack_shift_slow_1p08V_125C_ns"
min    = 0.209

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min    = 0.046

[[goal]]
figure = "hold_slack_capture_slow_1p08V_125C_ns"
min    = 0.209

[[goal]]
figure = "hold_slack_capture_fast_1p32V_m40C_ns"
min    = 0.046

[[goal]]
figure = "power_mw"
max    = 91.49

[[goal]]
figure = "ir_drop_pct"
max    = 0.196
