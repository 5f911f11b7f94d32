# ============================================================================
# bareilly_ceq.toml
# Sign-off configuration of the flat block
# ============================================================================

include = "signoff/bareilly_ceq.limits.toml"
design  = "design.json"
patience = 3

# axil_clk is clk divided by two outside the block, within 0.4 ns
related_clocks = [["clk", "axil_clk"]]

# The final views' folder, which a probe of an earlier stage can replace
[vars]
final = "build/final"

[files]
synth = "build/synth/bareilly_ceq.v"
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

# Crossings in the test modes
[[crossing]]
scheme = "reset"
from   = ["test_rst_n"]
to     = ["u_clock_reset.u_sync_test.stage_1"]
modes  = ["shift", "capture"]
reason = "test reset pin, two-flop synchronizer on test_clk; in test mode it drives every internal reset"

[[crossing]]
scheme = "static"
from   = ["rst_n", "axil_rst_n", "mbist_start"]
modes  = ["shift", "capture"]
reason = "in test mode the functional resets and the BIST request are bypassed and the tester holds these pins still"

[[crossing]]
scheme = "static"
from   = ["s_carrier_a_*", "s_carrier_b_*", "s_axil_*", "test_group"]
modes  = ["shift", "capture"]
reason = "the tester applies each pattern's inputs before the load and holds them through the shift and the capture pulse; test_group stays still for the whole test"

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

# scan_en is a scan port, held to the same 4 ns as scan_in and scan_out in
# both test modes. Its budget counts from test_clk's own registers, which
# stand by the pin.
[[timing.port]]
name     = "scan_en"
modes    = ["shift", "capture"]
input_ns = [0.0, 4.0]
driver   = "sg13g2_buf_4"
load_ff  = 15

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

# Release 1.3 goals for the cells that the flow adds: burst power 4% below
# release 1.2's 91.04 mW, cell area 42,078 um2 below its 1,202,078 um2
# (about 38% of its electrical repair area), and the functional setup
# margin that release 1.1 set

[[goal]]
figure = "power_mw"
max    = 87.4

[[goal]]
figure = "cell_area_um2"
max    = 1160000

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.10

# The kit's extra rules (its maximal deck) hold rules that the main deck
# lacks, among them the slits that TopMetal1 wider than 30 um needs, so the
# whole run checks both, although the extra rules take over an hour on this
# die.
[decks]
extra_rules = true
