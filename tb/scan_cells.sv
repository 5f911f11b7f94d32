// ============================================================================
// scan_cells.sv
// Clock gate model for gate-level scan simulation
// ============================================================================

// The kit's Liberty gives this cell as a statetable, which the Liberty reader
// of the synthesis frontend skips. The latch is open while CLK is low.
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
