{
  "top": "bareilly_ceq",
  "files": [
    "rtl/ceq_pkg.sv",
    "rtl/ceq_interp_coef_pkg.sv",
    "rtl/ceq_sync.sv",
    "rtl/ceq_clock_gate.sv",
    "rtl/ceq_clock_mux.sv",
    "rtl/ceq_clock_reset.sv",
    "rtl/ceq_sram_512x32.sv",
    "rtl/ceq_sram_512x64.sv",
    "rtl/ceq_bank_port.sv",
    "rtl/ceq_carrier_in.sv",
    "rtl/ceq_symbol_ctrl.sv",
    "rtl/ceq_pilot_extract.sv",
    "rtl/ceq_freq_interp_filter.sv",
    "rtl/ceq_freq_interp.sv",
    "rtl/ceq_transform_multiplier.sv",
    "rtl/ceq_transform_product.sv",
    "rtl/ceq_transform_twiddle.sv",
    "rtl/ceq_transform_tap_search.sv",
    "rtl/ceq_transform.sv",
    "rtl/ceq_combiner.sv",
    "rtl/ceq_demapper.sv",
    "rtl/ceq_regs.sv",
    "rtl/ceq_mbist.sv",
    "rtl/bareilly_ceq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "axil_clk", "period_ns": 16.667, "target_ns": 16.667},
    {"port": "test_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axil_rst_n", "active": "low", "sync": false},
    {"port": "test_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bareilly_ceq_tb",
    "files": ["tb/bareilly_ceq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=mode1", "+test=mode2", "+test=layers", "+test=echo12",
                 "+test=farpath", "+test=resets", "+test=contract", "+test=registers", "+test=mbist",
                 "+test=testclk", "+test=reacquire"]
  },
  "spec": "doc/specification.rst",
  "model": "model/ceq_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_symbol_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["ARIB STD-B31 Transmission System for Digital Terrestrial Television Broadcasting"]}
}
