// ============================================================================
// snapshot_phase.sv
// Phase handed to the transform at a snapshot
// ============================================================================

module snapshot_phase_check (
  input logic       clk,
  input logic       snapshot,
  input logic       snap_req,
  input logic [1:0] snap_next_phase,
  input logic [1:0] h,
  input logic [1:0] n
);

  // History of the last two cycles
  logic [1:0] seen = 2'd0;
  logic [1:0] h_before;
  logic [1:0] n_before;
  logic       snapshot_before;
  logic [1:0] next_before;
  logic [1:0] next_earlier;

  always_ff @(posedge clk) begin
    if (seen != 2'd3) seen <= seen + 2'd1;
    h_before        <= h;
    n_before        <= n;
    snapshot_before <= snapshot;
    next_before     <= h + n + 2'd1;
    next_earlier    <= next_before;
  end

  // Stable phase before a snapshot, and the request's phase
  always_comb begin
    if (seen != 2'd0 && snapshot) begin
      assert (h == h_before);
      assert (n == n_before);
      assert (!snapshot_before);
    end
    if (seen >= 2'd2 && snap_req) begin
      assert (snap_next_phase == next_earlier);
    end
  end

endmodule

bind ceq_symbol_ctrl snapshot_phase_check u_snapshot_phase_check (
  .clk             (clk),
  .snapshot        (snapshot),
  .snap_req        (snap_req),
  .snap_next_phase (snap_next_phase),
  .h               (h),
  .n               (n)
);
