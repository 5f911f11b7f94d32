// ============================================================================
// ceq_transform_product.sv
// Twiddle product, rounding and tap power
// ============================================================================

module ceq_transform_product (
  input  logic               clk,
  input  logic               last_pass,
  input  logic signed [17:0] value_re,
  input  logic signed [17:0] value_im,
  input  logic [14:0]        twiddle_re,
  input  logic [14:0]        twiddle_im,
  input  logic               negate_re,
  input  logic               negate_im,
  output logic [31:0]        result,
  output logic [31:0]        power
);

  function automatic logic signed [15:0] saturate(input logic signed [19:0] x);
    if (x > 20'sd32767) begin
      return 16'sh7fff;
    end else if (x < -20'sd32768) begin
      return 16'sh8000;
    end else begin
      return x[15:0];
    end
  endfunction

  // ==========================================================================
  // Operands
  // ==========================================================================

  // The product uses three multipliers: m1 = re (WR + WI), m2 = (im - re) |WR|
  // and m3 = (re + im) |WI|, with real = m1 -+ m3 and imag = m1 +- m2 signed by
  // the twiddle. In the last pass every twiddle is 1, so the result is the
  // rounded value itself and the multipliers square it for the tap power.
  logic signed [19:0] rounded_re;
  logic signed [19:0] rounded_im;
  logic signed [15:0] tap_re;
  logic signed [15:0] tap_im;
  logic signed [15:0] twiddle_sum;

  assign rounded_re  = (20'(value_re) + 20'sd2) >>> 2;
  assign rounded_im  = (20'(value_im) + 20'sd2) >>> 2;
  assign tap_re      = saturate(rounded_re);
  assign tap_im      = saturate(rounded_im);
  assign twiddle_sum = (negate_re ? -16'(twiddle_re) : 16'(twiddle_re))
                     + (negate_im ? -16'(twiddle_im) : 16'(twiddle_im));

  logic signed [18:0] x1;
  logic signed [18:0] x2;
  logic signed [18:0] x3;
  logic signed [15:0] y1;
  logic signed [15:0] y2;
  logic signed [15:0] y3;
  logic               add_m3;
  logic               subtract_m2;

  always_ff @(posedge clk) begin
    if (last_pass) begin
      x1          <= 19'(tap_re);
      x2          <= '0;
      x3          <= 19'(tap_im);
      y1          <= tap_re;
      y2          <= '0;
      y3          <= tap_im;
      add_m3      <= 1'b1;
      subtract_m2 <= 1'b0;
    end else begin
      x1          <= 19'(value_re);
      x2          <= 19'(value_im) - 19'(value_re);
      x3          <= 19'(value_re) + 19'(value_im);
      y1          <= twiddle_sum;
      y2          <= 16'(twiddle_re);
      y3          <= 16'(twiddle_im);
      add_m3      <= negate_im;
      subtract_m2 <= negate_re;
    end
  end

  // ==========================================================================
  // Multipliers
  // ==========================================================================

  logic [35:0] m1_sum;
  logic [35:0] m1_carry;
  logic [35:0] m2_sum;
  logic [35:0] m2_carry;
  logic [35:0] m3_sum;
  logic [35:0] m3_carry;

  ceq_transform_multiplier multiplier1 (
    .clk   (clk),
    .x     (x1),
    .y     (y1),
    .sum   (m1_sum),
    .carry (m1_carry)
  );

  ceq_transform_multiplier multiplier2 (
    .clk   (clk),
    .x     (x2),
    .y     (y2),
    .sum   (m2_sum),
    .carry (m2_carry)
  );

  ceq_transform_multiplier multiplier3 (
    .clk   (clk),
    .x     (x3),
    .y     (y3),
    .sum   (m3_sum),
    .carry (m3_carry)
  );

  logic        add_m3_d;
  logic        subtract_m2_d;
  logic [31:0] tap_d1;

  always_ff @(posedge clk) begin
    add_m3_d      <= add_m3;
    subtract_m2_d <= subtract_m2;
    tap_d1        <= {x3[15:0], x1[15:0]};
  end

  // ==========================================================================
  // Combine and round
  // ==========================================================================

  // A carry-save pair is negated as its inverted rows plus 2
  function automatic logic [71:0] compress(input logic [35:0] a,
                                           input logic [35:0] b,
                                           input logic [35:0] c);
    logic [35:0] s;
    logic [35:0] k;
    s = a ^ b ^ c;
    k = (a & b) | (a & c) | (b & c);
    return {k << 1, s};
  endfunction

  logic [35:0] real_rows [5];
  logic [35:0] imag_rows [5];
  logic [35:0] real_level1 [2];
  logic [35:0] real_level2 [2];
  logic [35:0] real_level3 [2];
  logic [35:0] imag_level1 [2];
  logic [35:0] imag_level2 [2];
  logic [35:0] imag_level3 [2];
  logic [16:0] real_low;
  logic        imag_low;

  always_comb begin
    real_rows[0] = m1_sum;
    real_rows[1] = m1_carry;
    real_rows[2] = m3_sum ^ {36{~add_m3_d}};
    real_rows[3] = m3_carry ^ {36{~add_m3_d}};
    real_rows[4] = {20'd0, ~last_pass, 13'd0, ~add_m3_d, 1'b0};

    imag_rows[0] = m1_sum;
    imag_rows[1] = m1_carry;
    imag_rows[2] = m2_sum ^ {36{subtract_m2_d}};
    imag_rows[3] = m2_carry ^ {36{subtract_m2_d}};
    imag_rows[4] = {20'd0, 1'b1, 13'd0, subtract_m2_d, 1'b0};

    {real_level1[1], real_level1[0]} = compress(real_rows[0], real_rows[1], real_rows[2]);
    {real_level2[1], real_level2[0]} = compress(real_level1[0], real_level1[1], real_rows[3]);
    {real_level3[1], real_level3[0]} = compress(real_level2[0], real_level2[1], real_rows[4]);

    {imag_level1[1], imag_level1[0]} = compress(imag_rows[0], imag_rows[1], imag_rows[2]);
    {imag_level2[1], imag_level2[0]} = compress(imag_level1[0], imag_level1[1], imag_rows[3]);
    {imag_level3[1], imag_level3[0]} = compress(imag_level2[0], imag_level2[1], imag_rows[4]);

    real_low = {1'b0, real_level3[0][15:0]} + {1'b0, real_level3[1][15:0]};
    imag_low = 1'(({1'b0, imag_level3[0][15:0]} + {1'b0, imag_level3[1][15:0]}) >> 16);
  end

  // The carry-propagate add is split at bit 16 over two stages. The low half
  // only feeds the rounding carry and the low half of the tap power.
  logic [15:0] real_low_sum;
  logic        real_low_carry;
  logic [19:0] real_high_sum;
  logic [19:0] real_high_carry;
  logic        imag_low_carry;
  logic [19:0] imag_high_sum;
  logic [19:0] imag_high_carry;
  logic [31:0] tap_d2;

  always_ff @(posedge clk) begin
    real_low_sum    <= real_low[15:0];
    real_low_carry  <= real_low[16];
    real_high_sum   <= real_level3[0][35:16];
    real_high_carry <= real_level3[1][35:16];
    imag_low_carry  <= imag_low;
    imag_high_sum   <= imag_level3[0][35:16];
    imag_high_carry <= imag_level3[1][35:16];
    tap_d2          <= tap_d1;
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  logic [19:0] real_high;
  logic [19:0] imag_high;

  assign real_high = real_high_sum + real_high_carry + 20'(real_low_carry);
  assign imag_high = imag_high_sum + imag_high_carry + 20'(imag_low_carry);
  assign result    = last_pass ? tap_d2 : {saturate(imag_high), saturate(real_high)};

  // Tap power of the last pass, one cycle after the result
  always_ff @(posedge clk) begin
    power <= {real_high[15:0], real_low_sum};
  end

endmodule
