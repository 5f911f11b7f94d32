{
  "top": "bareilly_ceq",
  "files": [
    "build/eco1/rtl/ceq_pkg.sv",
    "build/eco1/rtl/ceq_interp_coef_pkg.sv",
    "build/eco1/rtl/ceq_sync.sv",
    "build/eco1/rtl/ceq_clock_gate.sv",
    "build/eco1/rtl/ceq_clock_mux.sv",
    "build/eco1/rtl/ceq_clock_reset.sv",
    "build/eco1/rtl/ceq_sram_512x32.sv",
    "build/eco1/rtl/ceq_sram_512x64.sv",
    "build/eco1/rtl/ceq_bank_port.sv",
    "build/eco1/rtl/ceq_carrier_in.sv",
    "build/eco1/rtl/ceq_symbol_ctrl.sv",
    "build/eco1/rtl/ceq_pilot_extract.sv",
    "build/eco1/rtl/ceq_freq_interp_filter.sv",
    "build/eco1/rtl/ceq_freq_interp.sv",
    "build/eco1/rtl/ceq_transform_multiplier.sv",
    "build/eco1/rtl/ceq_transform_product.sv",
    "build/eco1/rtl/ceq_transform_twiddle.sv",
    "build/eco1/rtl/ceq_transform_tap_search.sv",
    "build/eco1/rtl/ceq_transform.sv",
    "build/eco1/rtl/ceq_combiner.sv",
    "build/eco1/rtl/ceq_demapper.sv",
    "build/eco1/rtl/ceq_regs.sv",
    "build/eco1/rtl/ceq_mbist.sv",
    "build/eco1/rtl/bareilly_ceq.sv"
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
    "files": ["build/eco1/tb/bareilly_ceq_tb.sv"],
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
