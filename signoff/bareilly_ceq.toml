# ============================================================================
# bareilly_ceq.toml
# Sign-off configuration of the flat block
# ============================================================================

include = "signoff/bareilly_ceq.limits.toml"
design  = "design.json"
patience = 3

# axil_clk is clk divided by two outside the block, within 0.4 ns
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/synth/bareilly_ceq.v"
odb   = "build/final/bareilly_ceq.odb"
gds   = "build/final/bareilly_ceq.gds"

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
