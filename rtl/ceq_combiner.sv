// ============================================================================
// ceq_combiner.sv
// Maximal-ratio combining and normalization
// ============================================================================

module ceq_combiner
  import ceq_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Interpolator outputs, registered at t+29
  input  logic        i29_valid,
  input  logic        i29_first,
  input  logic [1:0]  i29_layer,
  input  logic [3:0]  i29_segment,
  input  logic [1:0]  i29_phase,
  input  logic [1:0]  i29_modulation,
  input  logic [2:0]  i29_llr_shift,
  input  logic [4:0]  i29_ici_shift,
  input  logic [23:0] i29_h_a,
  input  logic [23:0] i29_y_a,
  input  logic [7:0]  i29_code_a,
  input  logic [23:0] i29_h_b,
  input  logic [23:0] i29_y_b,
  input  logic [7:0]  i29_code_b,

  // Equalized carrier to the demapper, valid at t+43
  output logic        c43_valid,
  output logic        c43_first,
  output logic [1:0]  c43_layer,
  output logic [3:0]  c43_segment,
  output logic [1:0]  c43_phase,
  output logic [1:0]  c43_modulation,
  output logic [2:0]  c43_llr_shift,
  output logic [11:0] c43_x_real,
  output logic [11:0] c43_x_imag,
  output logic [7:0]  c43_csi,
  output logic [4:0]  c43_lz,
  output logic [4:0]  c43_exponent
);

  // Carriers arrive at most every second cycle, so every arithmetic unit below
  // serves two operations of one carrier in consecutive cycles, and a register
  // loaded once for a carrier holds its value for two cycles.

  // ==========================================================================
  // Reciprocal tables
  // ==========================================================================

  // Seed y0 = round(2^24 / (257 + 2 t)) for the seven bits t below the
  // leading one of the normalized gain
  function automatic logic [127:0][15:0] seed_table();
    for (int index = 0; index < 128; index++) begin
      seed_table[index] = 16'((2 ** 25 + 257 + 2 * index) / (514 + 4 * index));
    end
  endfunction

  // The leading one and t of the normalized gain fix most of gq y0, so
  // 2^32 - (2^15 + 256 t) y0 comes from a table and only r y0 is multiplied.
  // The entry is held less 2^31 and divided by 256, which is exact.
  function automatic logic [127:0][14:0] twist_table();
    longint seed;
    longint twist;
    for (int index = 0; index < 128; index++) begin
      seed = (2 ** 25 + 257 + 2 * index) / (514 + 4 * index);
      twist = (64'sd1 <<< 32) - longint'(32768 + 256 * index) * seed - (64'sd1 <<< 31);
      twist_table[index] = 15'(twist >>> 8);
    end
  endfunction

  localparam logic [127:0][15:0] SEED  = seed_table();
  localparam logic [127:0][14:0] TWIST = twist_table();

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  // Square of a magnitude, summing the symmetric partial products once
  function automatic logic [22:0] square(input logic [11:0] magnitude);
    logic [22:0] row;
    square = 23'd0;
    for (int index = 0; index < 12; index++) begin
      row = 23'(magnitude >> (index + 1)) << (2 * index + 2);
      row = row | (23'd1 << (2 * index));
      square = square + (magnitude[index] ? row : 23'd0);
    end
  endfunction

  // Square of a two's complement value from its ones' complement m, as
  // m^2 + 2 m + 1 for a negative value, which keeps the negation's carry out
  // of the stage
  function automatic logic [22:0] square_of(input logic [11:0] value);
    logic [10:0] folded;
    folded = value[10:0] ^ {11{value[11]}};
    square_of = square({1'b0, folded}) + (value[11] ? 23'({folded, 1'b1}) : 23'd0);
  endfunction

  // Multipliers are recoded to radix-4 Booth digits one stage ahead of their
  // product, so the recoding and its fanout stay out of the product stage.
  // Each digit is {negative, two, one}.
  function automatic logic [44:0] booth_digits(input logic signed [28:0] multiplier);
    logic [30:0] padded;
    padded = {multiplier[28], multiplier, 1'b0};
    for (int digit = 0; digit < 15; digit++) begin
      case (padded[2 * digit +: 3])
        3'b001, 3'b010: booth_digits[3 * digit +: 3] = 3'b001;
        3'b011:         booth_digits[3 * digit +: 3] = 3'b010;
        3'b100:         booth_digits[3 * digit +: 3] = 3'b110;
        3'b101, 3'b110: booth_digits[3 * digit +: 3] = 3'b101;
        default:        booth_digits[3 * digit +: 3] = 3'b000;
      endcase
    end
  endfunction

  function automatic logic [44:0] booth_negate(input logic [44:0] digits);
    booth_negate = digits;
    for (int digit = 0; digit < 15; digit++) begin
      booth_negate[3 * digit + 2] = ~digits[3 * digit + 2] & (digits[3 * digit + 1] | digits[3 * digit]);
    end
  endfunction

  // Product of a signed value of the given width and the first count digits
  // of a recoded multiplier, as one sum of rows. Each row is offset by
  // 2^width to make it positive, so no row is sign-extended into the sum,
  // and one constant, the sum of 4^digit over the digits, removes the offsets.
  function automatic logic signed [45:0] booth_product(input logic signed [28:0] value, input logic [44:0] digits, input int width, input int count);
    logic signed [29:0] row;
    logic               positive;
    logic [45:0]        offset_row;
    logic [45:0]        offsets;
    booth_product = 46'sd0;
    offsets = 46'd0;
    for (int digit = 0; digit < 15; digit++) begin
      if (digit < count) begin
        row = digits[3 * digit + 1] ? (30'(value) <<< 1) : digits[3 * digit] ? 30'(value) : 30'sd0;
        row = digits[3 * digit + 2] ? ~row : row;
        positive = ~row[width];
        offset_row = (46'(row) & ((46'd1 << width) - 46'd1)) | (46'(positive) << width);
        booth_product = booth_product + $signed(offset_row << (2 * digit)) + $signed(46'(digits[3 * digit + 2]) << (2 * digit));
        offsets = offsets + (46'd1 << (2 * digit + width));
      end
    end
    booth_product = booth_product - $signed(offsets);
  endfunction

  function automatic logic [11:0] saturate_12(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      saturate_12 = 12'h7FF;
    end else if (value < -14'sd2048) begin
      saturate_12 = 12'h800;
    end else begin
      saturate_12 = 12'(value);
    end
  endfunction

  // ==========================================================================
  // Valid and carried fields
  // ==========================================================================

  logic [43:30] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[42:30], i29_valid};
    end
  end

  // Every shared unit needs the cycle after a carrier, so carriers in two
  // consecutive cycles would collide. As in the bank port, simulation checks
  // from the first reset on and synthesis reads the check as before.
`ifdef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(i29_valid && valid[30]));
    end
  end
`else
  initial begin
    do @(posedge clk); while (rst !== 1'b1);
    forever @(posedge clk) begin
      if (!rst) begin
        assert (!(i29_valid && valid[30]));
      end
    end
  end
`endif

  assign c43_valid = valid[43];

  // Fields move every second cycle, joined by the exponent at t+34 and by
  // csi and lz at t+38
  logic [13:0] carried_30;
  logic [13:0] carried_32;
  logic [18:0] carried_34;
  logic [18:0] carried_36;
  logic [31:0] carried_38;
  logic [31:0] carried_40;
  logic [31:0] carried_42;

  logic [4:0]  s33_exponent;
  logic [15:0] s36_normal;
  logic [4:0]  s36_lz;

  always_ff @(posedge clk) begin
    if (i29_valid) begin
      carried_30 <= {i29_first, i29_layer, i29_segment, i29_phase, i29_modulation, i29_llr_shift};
    end
    if (valid[31]) begin
      carried_32 <= carried_30;
    end
    if (valid[33]) begin
      carried_34 <= {carried_32, s33_exponent};
    end
    if (valid[35]) begin
      carried_36 <= carried_34;
    end
    if (valid[37]) begin
      carried_38 <= {carried_36, s36_normal[15:8], s36_lz};
    end
    if (valid[39]) begin
      carried_40 <= carried_38;
    end
    if (valid[41]) begin
      carried_42 <= carried_40;
    end
  end

  assign {c43_first, c43_layer, c43_segment, c43_phase, c43_modulation, c43_llr_shift, c43_exponent, c43_csi, c43_lz} = carried_42;

  // ==========================================================================
  // Powers and matched filter, t+30 to t+32
  // ==========================================================================

  // Estimates and codes
  logic signed [11:0] s30_h_real_a;
  logic signed [11:0] s30_h_imag_a;
  logic signed [11:0] s30_h_real_b;
  logic signed [11:0] s30_h_imag_b;
  logic [7:0]         s30_code_a;
  logic [7:0]         s30_code_b;
  logic [4:0]         s30_ici_shift;

  always_ff @(posedge clk) begin
    if (i29_valid) begin
      s30_h_real_a  <= i29_h_a[11:0];
      s30_h_imag_a  <= i29_h_a[23:12];
      s30_h_real_b  <= i29_h_b[11:0];
      s30_h_imag_b  <= i29_h_b[23:12];
      s30_code_a    <= i29_code_a;
      s30_code_b    <= i29_code_b;
      s30_ici_shift <= i29_ici_shift;
    end
  end

  // Digits of the data that multiply HR and HI, set at t+30 for the imaginary
  // product HR yQ - HI yI and swapped at t+31 for the real product HR yI + HI yQ
  logic [17:0] s30_digits_real_a;
  logic [17:0] s30_digits_imag_a;
  logic [17:0] s30_digits_real_b;
  logic [17:0] s30_digits_imag_b;

  always_ff @(posedge clk) begin
    if (valid[30]) begin
      s30_digits_real_a <= 18'(booth_negate(45'(s30_digits_imag_a)));
      s30_digits_imag_a <= s30_digits_real_a;
      s30_digits_real_b <= 18'(booth_negate(45'(s30_digits_imag_b)));
      s30_digits_imag_b <= s30_digits_real_b;
    end else if (i29_valid) begin
      s30_digits_real_a <= 18'(booth_digits(29'($signed(i29_y_a[23:12]))));
      s30_digits_imag_a <= 18'(booth_negate(booth_digits(29'($signed(i29_y_a[11:0])))));
      s30_digits_real_b <= 18'(booth_digits(29'($signed(i29_y_b[23:12]))));
      s30_digits_imag_b <= 18'(booth_negate(booth_digits(29'($signed(i29_y_b[11:0])))));
    end
  end

  // Power of branch A at t+30 and of branch B at t+31. The select is its own
  // copy of valid[30], whose fanout would otherwise lengthen this stage.
  logic        estimate_b;
  logic [23:0] estimate;
  logic [23:0] s30_power;

  always_ff @(posedge clk) begin
    estimate_b <= i29_valid;
  end

  assign estimate = estimate_b ? {s30_h_imag_b, s30_h_real_b} : i29_h_a;

  always_ff @(posedge clk) begin
    if (i29_valid | valid[30]) begin
      s30_power <= 24'(square_of(estimate[11:0])) + 24'(square_of(estimate[23:12]));
    end
  end

  // ICI codes and rounded powers, A at t+31 and B at t+32
  logic [7:0]  ici_code;
  logic [15:0] gain;

  assign ici_code = power_code(25'(s30_power >> s30_ici_shift));
  assign gain     = 16'((s30_power + 24'd128) >> 8);

  logic [7:0]  s31_code_a;
  logic [7:0]  s31_ici_code_a;
  logic [15:0] s31_gain_a;
  logic [7:0]  s32_code_b;
  logic [7:0]  s32_ici_code_b;
  logic [15:0] s32_gain_b;

  always_ff @(posedge clk) begin
    if (valid[30]) begin
      s31_code_a     <= s30_code_a;
      s31_ici_code_a <= ici_code;
      s31_gain_a     <= gain;
    end
    if (valid[31]) begin
      s32_code_b     <= s30_code_b;
      s32_ici_code_b <= ici_code;
      s32_gain_b     <= gain;
    end
  end

  // Matched products conj(H) y rounded by 8 bits, imaginary at t+31 and real
  // at t+32
  logic signed [24:0] match_a;
  logic signed [24:0] match_b;

  assign match_a = 25'(booth_product(29'(s30_h_real_a), 45'(s30_digits_real_a), 12, 6) + booth_product(29'(s30_h_imag_a), 45'(s30_digits_imag_a), 12, 6) + 46'sd128);
  assign match_b = 25'(booth_product(29'(s30_h_real_b), 45'(s30_digits_real_b), 12, 6) + booth_product(29'(s30_h_imag_b), 45'(s30_digits_imag_b), 12, 6) + 46'sd128);

  logic signed [16:0] s31_imag_a;
  logic signed [16:0] s31_imag_b;
  logic signed [16:0] s32_real_a;
  logic signed [16:0] s32_real_b;

  always_ff @(posedge clk) begin
    if (valid[30]) begin
      s31_imag_a <= 17'(match_a >>> 8);
      s31_imag_b <= 17'(match_b >>> 8);
    end
    if (valid[31]) begin
      s32_real_a <= 17'(match_a >>> 8);
      s32_real_b <= 17'(match_b >>> 8);
    end
  end

  // ==========================================================================
  // Maximal-ratio weights and sum, t+33 to t+36
  // ==========================================================================

  // Noise code raised to the ICI floor and to one. The common exponent is
  // the smaller one of the branches with signal, and the other branch's
  // products are shifted to it after the multiply.
  logic [7:0] raised_a;
  logic [7:0] raised_b;
  logic [7:0] floor_a;
  logic [7:0] floor_b;
  logic       signal_a;
  logic       signal_b;
  logic       smaller_a;
  logic       exponent_from_a;
  logic [4:0] exponent;
  logic [8:0] weight_a;
  logic [8:0] weight_b;
  logic [4:0] shift_a;
  logic [4:0] shift_b;

  assign raised_a = (s31_code_a > s31_ici_code_a) ? s31_code_a : s31_ici_code_a;
  assign raised_b = (s32_code_b > s32_ici_code_b) ? s32_code_b : s32_ici_code_b;
  assign floor_a  = (raised_a > 8'd8) ? raised_a : 8'd8;
  assign floor_b  = (raised_b > 8'd8) ? raised_b : 8'd8;

  // A branch whose rounded power is 0 has no signal, so it takes no weight
  // and no part in the exponent. Without signal on either branch the
  // exponent is that of A, which no LLR sees, because csi is then 0. The
  // shift of a branch without signal may wrap, which its zero products
  // ignore.
  assign signal_a        = (s31_gain_a != 16'd0);
  assign signal_b        = (s32_gain_b != 16'd0);
  assign smaller_a       = (floor_a[7:3] < floor_b[7:3]);
  assign exponent_from_a = ~signal_b | (signal_a & smaller_a);
  assign exponent        = exponent_from_a ? floor_a[7:3] : floor_b[7:3];
  assign weight_a        = signal_a ? code_reciprocal(floor_a[2:0]) : 9'd0;
  assign weight_b        = signal_b ? code_reciprocal(floor_b[2:0]) : 9'd0;
  assign shift_a         = exponent_from_a ? 5'd0 : floor_a[7:3] - floor_b[7:3];
  assign shift_b         = exponent_from_a ? floor_b[7:3] - floor_a[7:3] : 5'd0;

  logic [14:0]        s33_weight_a;
  logic [14:0]        s33_weight_b;
  logic [4:0]         s33_shift_a;
  logic [4:0]         s33_shift_b;
  logic signed [16:0] s33_imag_b;

  always_ff @(posedge clk) begin
    if (valid[32]) begin
      s33_weight_a <= 15'(booth_digits({20'd0, weight_a}));
      s33_weight_b <= 15'(booth_digits({20'd0, weight_b}));
      s33_exponent <= exponent;
      s33_shift_a  <= shift_a;
      s33_shift_b  <= shift_b;
      s33_imag_b   <= s31_imag_b;
    end
  end

  // Operands of the products. The pair of multipliers takes the gains at
  // t+33 and the real products at t+34. The single multiplier takes the
  // imaginary products of A and then of B.
  logic signed [16:0] s33_operand_a;
  logic signed [16:0] s33_operand_b;
  logic signed [16:0] s33_operand_imag;
  logic [14:0]        s33_weight_imag;

  always_ff @(posedge clk) begin
    if (valid[33]) begin
      s33_operand_a    <= s32_real_a;
      s33_operand_b    <= s32_real_b;
      s33_operand_imag <= s33_imag_b;
      s33_weight_imag  <= s33_weight_b;
    end else if (valid[32]) begin
      s33_operand_a    <= $signed({1'b0, s31_gain_a});
      s33_operand_b    <= $signed({1'b0, s32_gain_b});
      s33_operand_imag <= s31_imag_a;
      s33_weight_imag  <= 15'(booth_digits({20'd0, weight_a}));
    end
  end

  // Whole products, gains at t+34 and real products at t+35 from the pair,
  // imaginary products of A at t+34 and of B at t+35
  logic signed [25:0] s34_product_a;
  logic signed [25:0] s34_product_b;
  logic signed [25:0] s34_product_imag;
  logic signed [25:0] s35_imag_a;

  always_ff @(posedge clk) begin
    if (valid[33] | valid[34]) begin
      s34_product_a    <= 26'(booth_product(29'(s33_operand_a), 45'(s33_weight_a), 17, 5));
      s34_product_b    <= 26'(booth_product(29'(s33_operand_b), 45'(s33_weight_b), 17, 5));
      s34_product_imag <= 26'(booth_product(29'(s33_operand_imag), 45'(s33_weight_imag), 17, 5));
    end
    if (valid[34]) begin
      s35_imag_a <= s34_product_imag;
    end
  end

  // Sum of two products at the common exponent. A product shifted by s
  // adds round_s of itself, taken as ((p >> (s - 1)) + 1) >> 1 with the 1
  // folded into one carry-in, so only one of the two may be shifted. Each
  // shift is held as s - 1 and a flag for s = 0.
  function automatic logic signed [25:0] aligned_sum(input logic signed [25:0] first, input logic signed [25:0] second,
                                                     input logic [5:0] shift_first, input logic [5:0] shift_second);
    logic signed [26:0] term_first;
    logic signed [26:0] term_second;
    logic signed [27:0] total;
    logic               carry;
    carry       = ~(shift_first[5] & shift_second[5]);
    term_first  = shift_first[5] ? 27'(first) <<< 1 : 27'(first) >>> shift_first[4:0];
    term_second = shift_second[5] ? 27'(second) <<< 1 : 27'(second) >>> shift_second[4:0];
    total = 28'(term_first) + 28'(term_second) + 28'(carry);
    aligned_sum = 26'(total >>> 1);
  endfunction

  // Shifts held for the three sums of a carrier
  logic [5:0] s34_shift_a;
  logic [5:0] s34_shift_b;

  always_ff @(posedge clk) begin
    if (valid[33]) begin
      s34_shift_a <= {s33_shift_a == 5'd0, s33_shift_a - 5'd1};
      s34_shift_b <= {s33_shift_b == 5'd0, s33_shift_b - 5'd1};
    end
  end

  // Gain g at t+35 and zR at t+36 from the pair, zI at t+36
  logic signed [25:0] s35_pair;
  logic signed [25:0] s36_imag;

  always_ff @(posedge clk) begin
    if (valid[34] | valid[35]) begin
      s35_pair <= aligned_sum(s34_product_a, s34_product_b, s34_shift_a, s34_shift_b);
    end
    if (valid[35]) begin
      s36_imag <= aligned_sum(s35_imag_a, s34_product_imag, s34_shift_a, s34_shift_b);
    end
  end

  // ==========================================================================
  // Normalization, t+36 to t+43
  // ==========================================================================

  // Leading zeros of the gain in 26 bits, 0 for a zero gain
  logic [24:0] gain_sum;
  logic [4:0]  leading_zeros;

  assign gain_sum = s35_pair[24:0];

  always_comb begin
    leading_zeros = 5'd0;
    for (int index = 0; index < 25; index++) begin
      if (gain_sum[index]) begin
        leading_zeros = 5'(25 - index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid[35]) begin
      s36_normal <= 16'(({1'b0, gain_sum} << leading_zeros) >> 10);
      s36_lz     <= leading_zeros;
    end
  end

  // Seed, twist and the recoded remainder r = gn[17:10], negated for the
  // subtraction
  // Every seed has bit 15 set and every twist bit 14, so those bits are not
  // stored.
  logic [14:0] s37_seed_low;
  logic [13:0] s37_twist_low;
  logic [15:0] s37_seed;
  logic [14:0] s37_twist;
  logic [14:0] s37_digits;

  assign s37_seed  = {1'b1, s37_seed_low};
  assign s37_twist = {1'b1, s37_twist_low};

  // Newton step on one multiplier. Its first pass, registered at t+38, forms
  // q - 2^31 = 256 twist - r y0 and recodes delta = (q >> 15) - 2^16. Its
  // second pass, registered at t+39, adds y0 2^16 to y0 delta, which gives
  // y1 = y0 + (y0 delta) >> 16 in the upper bits.
  logic signed [45:0] newton;

  assign newton = booth_product(29'({1'b0, s37_seed}), 45'(s37_digits), 17, 5) + (valid[38] ? $signed({14'd0, s37_seed, 16'd0}) : $signed({23'd0, s37_twist, 8'd0}));

  always_ff @(posedge clk) begin
    if (valid[36]) begin
      s37_seed_low  <= SEED[s36_normal[14:8]][14:0];
      s37_twist_low <= TWIST[s36_normal[14:8]][13:0];
    end
    if (valid[37]) begin
      s37_digits <= 15'(booth_digits(29'($signed(newton[24:15]))));
    end else if (valid[36]) begin
      s37_digits <= 15'(booth_negate(booth_digits({21'd0, s36_normal[7:0]})));
    end
  end

  logic [15:0] s39_reciprocal;

  always_ff @(posedge clk) begin
    if (valid[38]) begin
      s39_reciprocal <= 16'(newton >>> 16);
    end
  end

  // Sums held for the shift, which takes zR at t+38 and zI at t+39
  logic signed [25:0] s37_real;
  logic signed [25:0] s38_imag;
  logic signed [25:0] sum;

  always_ff @(posedge clk) begin
    if (valid[36]) begin
      s37_real <= s35_pair;
    end
    if (valid[37]) begin
      s38_imag <= s36_imag;
    end
  end

  assign sum = valid[39] ? s38_imag : s37_real;

  // Numerators pre-shifted by lz, so the quotient is always rounded at bit
  // 32. A value beyond 29 bits is clipped, because y1 is at least 2^15 and
  // the clipped value still saturates the 12-bit result. A zero gain forces
  // a zero numerator, because round_8 can leave the matched-filter sum
  // nonzero where every power rounds to zero.
  logic [4:0]         shift;
  logic               zero_gain;
  logic signed [50:0] shifted;
  logic               clip;
  logic signed [28:0] numerator;

  assign shift     = carried_38[4:0];
  assign zero_gain = ~carried_38[12];
  assign shifted   = 51'(sum) <<< shift;
  assign clip      = (shifted[50:28] != {23{shifted[50]}});
  assign numerator = zero_gain ? 29'sd0 : clip ? {shifted[50], {28{~shifted[50]}}} : shifted[28:0];

  logic [44:0] s39_numerator;

  always_ff @(posedge clk) begin
    if (valid[38] | valid[39]) begin
      s39_numerator <= booth_digits(numerator);
    end
  end

  // Quotient rounded at bit 32, real at t+40 and imaginary at t+41
  logic signed [13:0] quotient;
  logic signed [13:0] s40_quotient;

  assign quotient = 14'((booth_product(29'({1'b0, s39_reciprocal}), s39_numerator, 17, 15) + (46'sd1 <<< 31)) >>> 32);

  always_ff @(posedge clk) begin
    if (valid[39] | valid[40]) begin
      s40_quotient <= quotient;
    end
  end

  // Saturation to 12 bits, held to t+43
  logic [11:0] s41_x_real;
  logic [11:0] s42_x_imag;

  always_ff @(posedge clk) begin
    if (valid[40]) begin
      s41_x_real <= saturate_12(s40_quotient);
    end
    if (valid[41]) begin
      s42_x_imag <= saturate_12(s40_quotient);
    end
    if (valid[42]) begin
      c43_x_real <= s41_x_real;
      c43_x_imag <= s42_x_imag;
    end
  end

endmodule
