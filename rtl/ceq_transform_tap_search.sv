// ============================================================================
// ceq_transform_tap_search.sv
// Main tap, picked taps and filter of both branches
// ============================================================================

module ceq_transform_tap_search (
  input  logic        clk,
  input  logic        clear,
  input  logic        valid,
  input  logic        branch,
  input  logic [31:0] power_lo,
  input  logic [31:0] power_hi,
  input  logic [9:0]  tap_lo,
  input  logic [15:0] threshold,
  input  logic [1:0]  guard,
  output logic [23:0] taps_a,
  output logic [23:0] taps_b
);

  // Filter whose passband holds delay d + 32, wrapped to 10 bits
  function automatic logic [1:0] delay_class(input logic [9:0] tap);
    logic [9:0] delay;
    delay = tap + 10'd32;
    if (delay < 10'd128) begin
      return 2'd0;
    end else if (delay < 10'd256) begin
      return 2'd1;
    end else if (delay < 10'd512) begin
      return 2'd2;
    end else begin
      return 2'd3;
    end
  endfunction

  function automatic logic [1:0] widest(input logic [1:0] x, input logic [1:0] y);
    return x > y ? x : y;
  endfunction

  logic [9:0] guard_limit;

  assign guard_limit = 10'd96 << guard;

  // ==========================================================================
  // Pair of taps
  // ==========================================================================

  // Taps lo and hi differ in bit 1 only
  logic [9:0] tap_hi;
  logic       picked_lo;
  logic       picked_hi;
  logic       beyond_lo;
  logic       beyond_hi;
  logic [1:0] class_lo;
  logic [1:0] class_hi;

  assign tap_hi    = tap_lo | 10'd2;
  assign picked_lo = power_lo[31:12] >= {4'b0000, threshold};
  assign picked_hi = power_hi[31:12] >= {4'b0000, threshold};
  assign beyond_lo = tap_lo >= guard_limit && tap_lo < 10'd992;
  assign beyond_hi = tap_hi >= guard_limit && tap_hi < 10'd992;
  assign class_lo  = picked_lo ? delay_class(tap_lo) : 2'd0;
  assign class_hi  = picked_hi ? delay_class(tap_hi) : 2'd0;

  logic        pair_valid;
  logic        pair_branch;
  logic [31:0] pair_power;
  logic [9:0]  pair_tap;
  logic [1:0]  pair_count;
  logic [1:0]  pair_class;
  logic        pair_beyond;

  always_ff @(posedge clk) begin
    pair_valid <= valid & ~clear;
  end

  always_ff @(posedge clk) begin
    pair_branch <= branch;
    pair_count  <= {1'b0, picked_lo} + {1'b0, picked_hi};
    pair_class  <= widest(class_lo, class_hi);
    pair_beyond <= (picked_lo & beyond_lo) | (picked_hi & beyond_hi);
    if (power_hi > power_lo) begin
      pair_power <= power_hi;
      pair_tap   <= tap_hi;
    end else begin
      pair_power <= power_lo;
      pair_tap   <= tap_lo;
    end
  end

  // ==========================================================================
  // Running result of each branch
  // ==========================================================================

  // Only one branch updates in a cycle, so the comparison is shared
  logic [31:0] main_power [2];
  logic [9:0]  main_tap [2];
  logic [10:0] count [2];
  logic [1:0]  widest_class [2];
  logic        beyond [2];
  logic [31:0] current_power;
  logic [9:0]  current_tap;
  logic        better;

  assign current_power = main_power[pair_branch];
  assign current_tap   = main_tap[pair_branch];
  assign better        = pair_power > current_power || (pair_power == current_power && pair_tap < current_tap);

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (clear) begin
        main_power[b]   <= '0;
        main_tap[b]     <= 10'd1023;
        count[b]        <= '0;
        widest_class[b] <= '0;
        beyond[b]       <= 1'b0;
      end else if (pair_valid && pair_branch == 1'(b)) begin
        if (better) begin
          main_power[b] <= pair_power;
          main_tap[b]   <= pair_tap;
        end
        count[b]        <= count[b] + 11'(pair_count);
        widest_class[b] <= widest(widest_class[b], pair_class);
        beyond[b]       <= beyond[b] | pair_beyond;
      end
    end
  end

  // The main tap is always picked
  logic [1:0] filter [2];
  logic       final_beyond [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      filter[b]       = widest(widest_class[b], delay_class(main_tap[b]));
      final_beyond[b] = beyond[b] | (main_tap[b] >= guard_limit && main_tap[b] < 10'd992);
    end
  end

  assign taps_a = {filter[0], final_beyond[0], count[0], main_tap[0]};
  assign taps_b = {filter[1], final_beyond[1], count[1], main_tap[1]};

endmodule
