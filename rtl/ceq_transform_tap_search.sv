// ============================================================================
// ceq_transform_tap_search.sv
// Main tap, picked taps and filter of one branch
// ============================================================================

module ceq_transform_tap_search (
  input  logic        clk,
  input  logic        clear,
  input  logic        valid,
  input  logic [31:0] power_lo,
  input  logic [31:0] power_hi,
  input  logic [9:0]  tap_lo,
  input  logic [15:0] threshold,
  input  logic [1:0]  guard,
  output logic [23:0] taps
);

  logic [9:0]  tap_hi;
  logic [9:0]  delay_lo;
  logic [9:0]  delay_hi;
  logic [9:0]  guard_limit;
  logic        picked_lo;
  logic        picked_hi;
  logic        beyond_lo;
  logic        beyond_hi;

  // Taps lo and hi differ in bit 1 only
  assign tap_hi      = tap_lo | 10'd2;
  assign delay_lo    = tap_lo + 10'd32;
  assign delay_hi    = tap_hi + 10'd32;
  assign guard_limit = 10'd96 << guard;
  assign picked_lo   = power_lo[31:12] >= {4'b0000, threshold};
  assign picked_hi   = power_hi[31:12] >= {4'b0000, threshold};
  assign beyond_lo   = tap_lo >= guard_limit && tap_lo < 10'd992;
  assign beyond_hi   = tap_hi >= guard_limit && tap_hi < 10'd992;

  // Pair of taps
  logic        pair_valid;
  logic [31:0] pair_power;
  logic [9:0]  pair_tap;
  logic [1:0]  pair_count;
  logic        pair_picked;
  logic [9:0]  pair_delay;
  logic        pair_beyond;

  always_ff @(posedge clk) begin
    pair_valid  <= valid & ~clear;
    pair_count  <= {1'b0, picked_lo} + {1'b0, picked_hi};
    pair_picked <= picked_lo | picked_hi;
    pair_beyond <= (picked_lo & beyond_lo) | (picked_hi & beyond_hi);

    if (power_hi > power_lo) begin
      pair_power <= power_hi;
      pair_tap   <= tap_hi;
    end else begin
      pair_power <= power_lo;
      pair_tap   <= tap_lo;
    end

    if (picked_hi && (!picked_lo || delay_hi > delay_lo)) begin
      pair_delay <= delay_hi;
    end else begin
      pair_delay <= delay_lo;
    end
  end

  // Running result
  logic [31:0] main_power;
  logic [9:0]  main_tap;
  logic [10:0] count;
  logic [9:0]  widest_delay;
  logic        beyond;

  always_ff @(posedge clk) begin
    if (clear) begin
      main_power   <= '0;
      main_tap     <= 10'd1023;
      count        <= '0;
      widest_delay <= '0;
      beyond       <= 1'b0;
    end else if (pair_valid) begin
      if (pair_power > main_power || (pair_power == main_power && pair_tap < main_tap)) begin
        main_power <= pair_power;
        main_tap   <= pair_tap;
      end
      count <= count + 11'(pair_count);
      if (pair_picked && pair_delay > widest_delay) begin
        widest_delay <= pair_delay;
      end
      beyond <= beyond | pair_beyond;
    end
  end

  // The main tap is always picked
  logic [9:0] main_delay;
  logic [9:0] final_delay;
  logic       final_beyond;
  logic [1:0] filter;

  assign main_delay   = main_tap + 10'd32;
  assign final_delay  = main_delay > widest_delay ? main_delay : widest_delay;
  assign final_beyond = beyond | (main_tap >= guard_limit && main_tap < 10'd992);

  always_comb begin
    if (final_delay < 10'd128) begin
      filter = 2'd0;
    end else if (final_delay < 10'd256) begin
      filter = 2'd1;
    end else if (final_delay < 10'd512) begin
      filter = 2'd2;
    end else begin
      filter = 2'd3;
    end
  end

  assign taps = {filter, final_beyond, count, main_tap};

endmodule
