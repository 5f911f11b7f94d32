// ============================================================================
// ceq_clock_reset.sv
// Group clock roots and reset synchronizers
// ============================================================================

module ceq_clock_reset (
  input  logic       clk,
  input  logic       axil_clk,
  input  logic       test_clk,
  input  logic       rst_n,
  input  logic       axil_rst_n,
  input  logic       test_rst_n,
  input  logic       test_mode,
  input  logic [1:0] test_group,
  input  logic       scan_en,
  output logic       clk_g0,
  output logic       clk_g1,
  output logic       clk_g2,
  output logic       clk_g3,
  output logic       axil_clk_g3,
  output logic       rst,
  output logic       axil_rst
);

  logic       test_rst_n_synced;
  logic       test_rst;
  logic [1:0] shift_phase;
  logic [3:0] group_enable;
  logic [3:0] test_clk_gated;
  logic       rst_n_synced;
  logic       axil_rst_n_synced;

  // ---------------------------------------------------------------------------
  // Test clock domain
  // ---------------------------------------------------------------------------

  // These flops run on the ungated test clock and must stay off the scan
  // chains, because the shift phase has to keep counting while the groups
  // shift.
  ceq_sync u_sync_test (
    .clk (test_clk),
    .d   (test_rst_n),
    .q   (test_rst_n_synced)
  );

  assign test_rst = ~test_rst_n_synced;

  always_ff @(posedge test_clk) begin
    if (test_rst) begin
      shift_phase <= 2'd0;
    end else if (scan_en) begin
      shift_phase <= shift_phase + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Group roots
  // ---------------------------------------------------------------------------

  // Group gates have their test enable tied low. Tying it to scan_en would
  // pulse all four groups on every shift edge.
  for (genvar g = 0; g < 4; g++) begin : g_group
    assign group_enable[g] = test_mode & (scan_en ? (shift_phase == 2'(g)) : (test_group == 2'(g)));
  end

  ceq_clock_gate u_gate_g0 (
    .clk         (test_clk),
    .enable      (group_enable[0]),
    .test_enable (1'b0),
    .gated_clk   (test_clk_gated[0])
  );

  ceq_clock_gate u_gate_g1 (
    .clk         (test_clk),
    .enable      (group_enable[1]),
    .test_enable (1'b0),
    .gated_clk   (test_clk_gated[1])
  );

  ceq_clock_gate u_gate_g2 (
    .clk         (test_clk),
    .enable      (group_enable[2]),
    .test_enable (1'b0),
    .gated_clk   (test_clk_gated[2])
  );

  ceq_clock_gate u_gate_g3 (
    .clk         (test_clk),
    .enable      (group_enable[3]),
    .test_enable (1'b0),
    .gated_clk   (test_clk_gated[3])
  );

  ceq_clock_mux u_mux_g0 (
    .clk_0   (clk),
    .clk_1   (test_clk_gated[0]),
    .select  (test_mode),
    .clk_out (clk_g0)
  );

  ceq_clock_mux u_mux_g1 (
    .clk_0   (clk),
    .clk_1   (test_clk_gated[1]),
    .select  (test_mode),
    .clk_out (clk_g1)
  );

  ceq_clock_mux u_mux_g2 (
    .clk_0   (clk),
    .clk_1   (test_clk_gated[2]),
    .select  (test_mode),
    .clk_out (clk_g2)
  );

  ceq_clock_mux u_mux_g3 (
    .clk_0   (clk),
    .clk_1   (test_clk_gated[3]),
    .select  (test_mode),
    .clk_out (clk_g3)
  );

  ceq_clock_mux u_mux_axil (
    .clk_0   (axil_clk),
    .clk_1   (test_clk_gated[3]),
    .select  (test_mode),
    .clk_out (axil_clk_g3)
  );

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  ceq_sync u_sync_core (
    .clk (clk_g3),
    .d   (rst_n),
    .q   (rst_n_synced)
  );

  ceq_sync u_sync_axil (
    .clk (axil_clk_g3),
    .d   (axil_rst_n),
    .q   (axil_rst_n_synced)
  );

  assign rst      = test_mode ? test_rst : ~rst_n_synced;
  assign axil_rst = test_mode ? test_rst : ~axil_rst_n_synced;

endmodule
