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

  // Equalized carrier to the demapper, registered at t+43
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

  function automatic logic [11:0] magnitude_of(input logic [11:0] value);
    return value[11] ? 12'(-value) : value;
  endfunction

  // Multipliers are recoded to radix-4 Booth digits one stage ahead of their
  // product, so the recoding and its fanout stay out of the product stage.
  // Each digit is {negative, two, one}.
  function automatic logic [26:0] booth_digits(input logic signed [16:0] multiplier);
    logic [18:0] padded;
    padded = {multiplier[16], multiplier, 1'b0};
    for (int digit = 0; digit < 9; digit++) begin
      case (padded[2 * digit +: 3])
        3'b001, 3'b010: booth_digits[3 * digit +: 3] = 3'b001;
        3'b011:         booth_digits[3 * digit +: 3] = 3'b010;
        3'b100:         booth_digits[3 * digit +: 3] = 3'b110;
        3'b101, 3'b110: booth_digits[3 * digit +: 3] = 3'b101;
        default:        booth_digits[3 * digit +: 3] = 3'b000;
      endcase
    end
  endfunction

  function automatic logic [26:0] booth_negate(input logic [26:0] digits);
    booth_negate = digits;
    for (int digit = 0; digit < 9; digit++) begin
      booth_negate[3 * digit + 2] = ~digits[3 * digit + 2] & (digits[3 * digit + 1] | digits[3 * digit]);
    end
  endfunction

  // Product of a signed value of the given width and a recoded multiplier,
  // as one sum of rows. Each row is offset by 2^width to make it positive,
  // so no row is sign-extended into the sum, and one constant removes the
  // offsets (87381 is the sum of 4^digit over the nine digits).
  function automatic logic signed [45:0] booth_product(input logic signed [28:0] value, input logic [26:0] digits, input int width);
    logic signed [29:0] row;
    logic               positive;
    logic [45:0]        offset_row;
    booth_product = 46'sd0;
    for (int digit = 0; digit < 9; digit++) begin
      row = digits[3 * digit + 1] ? (30'(value) <<< 1) : digits[3 * digit] ? 30'(value) : 30'sd0;
      row = digits[3 * digit + 2] ? ~row : row;
      positive = ~row[width];
      offset_row = (46'(row) & ((46'd1 << width) - 46'd1)) | (46'(positive) << width);
      booth_product = booth_product + $signed(offset_row << (2 * digit)) + $signed(46'(digits[3 * digit + 2]) << (2 * digit));
    end
    booth_product = booth_product - $signed(46'd87381 << width);
  endfunction

  // ==========================================================================
  // Valid and carried fields
  // ==========================================================================

  logic [43:30] valid;
  logic [13:0]  carried [30:43];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[42:30], i29_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (i29_valid) begin
      carried[30] <= {i29_first, i29_layer, i29_segment, i29_phase, i29_modulation, i29_llr_shift};
    end
    for (int stage = 31; stage <= 43; stage++) begin
      if (valid[stage - 1]) begin
        carried[stage] <= carried[stage - 1];
      end
    end
  end

  assign c43_valid = valid[43];
  assign {c43_first, c43_layer, c43_segment, c43_phase, c43_modulation, c43_llr_shift} = carried[43];

  // ==========================================================================
  // CSI derated for ICI, t+30 to t+32
  // ==========================================================================

  // Powers and recoded data
  logic [23:0]        s30_power_a;
  logic [23:0]        s30_power_b;
  logic signed [11:0] s30_h_real_a;
  logic signed [11:0] s30_h_imag_a;
  logic signed [11:0] s30_h_real_b;
  logic signed [11:0] s30_h_imag_b;
  logic [17:0]        s30_y_real_a;
  logic [17:0]        s30_y_imag_a;
  logic [17:0]        s30_y_real_b;
  logic [17:0]        s30_y_imag_b;
  logic [7:0]         s30_code_a;
  logic [7:0]         s30_code_b;
  logic [4:0]         s30_ici_shift;

  always_ff @(posedge clk) begin
    if (i29_valid) begin
      s30_power_a   <= 24'(square(magnitude_of(i29_h_a[11:0]))) + 24'(square(magnitude_of(i29_h_a[23:12])));
      s30_power_b   <= 24'(square(magnitude_of(i29_h_b[11:0]))) + 24'(square(magnitude_of(i29_h_b[23:12])));
      s30_h_real_a  <= i29_h_a[11:0];
      s30_h_imag_a  <= i29_h_a[23:12];
      s30_h_real_b  <= i29_h_b[11:0];
      s30_h_imag_b  <= i29_h_b[23:12];
      s30_y_real_a  <= 18'(booth_digits(17'($signed(i29_y_a[11:0]))));
      s30_y_imag_a  <= 18'(booth_digits(17'($signed(i29_y_a[23:12]))));
      s30_y_real_b  <= 18'(booth_digits(17'($signed(i29_y_b[11:0]))));
      s30_y_imag_b  <= 18'(booth_digits(17'($signed(i29_y_b[23:12]))));
      s30_code_a    <= i29_code_a;
      s30_code_b    <= i29_code_b;
      s30_ici_shift <= i29_ici_shift;
    end
  end

  // Matched-filter products conj(H) y, rounded by 8 bits
  logic signed [24:0] match_real_a;
  logic signed [24:0] match_imag_a;
  logic signed [24:0] match_real_b;
  logic signed [24:0] match_imag_b;

  assign match_real_a = 25'(booth_product(29'(s30_h_real_a), 27'(s30_y_real_a), 12) + booth_product(29'(s30_h_imag_a), 27'(s30_y_imag_a), 12) + 46'sd128);
  assign match_imag_a = 25'(booth_product(29'(s30_h_real_a), 27'(s30_y_imag_a), 12) + booth_product(29'(s30_h_imag_a), booth_negate(27'(s30_y_real_a)), 12) + 46'sd128);
  assign match_real_b = 25'(booth_product(29'(s30_h_real_b), 27'(s30_y_real_b), 12) + booth_product(29'(s30_h_imag_b), 27'(s30_y_imag_b), 12) + 46'sd128);
  assign match_imag_b = 25'(booth_product(29'(s30_h_real_b), 27'(s30_y_imag_b), 12) + booth_product(29'(s30_h_imag_b), booth_negate(27'(s30_y_real_b)), 12) + 46'sd128);

  logic [7:0]         s31_code_a;
  logic [7:0]         s31_code_b;
  logic [7:0]         s31_ici_code_a;
  logic [7:0]         s31_ici_code_b;
  logic [15:0]        s31_power_a;
  logic [15:0]        s31_power_b;
  logic signed [16:0] s31_real_a;
  logic signed [16:0] s31_imag_a;
  logic signed [16:0] s31_real_b;
  logic signed [16:0] s31_imag_b;

  always_ff @(posedge clk) begin
    if (valid[30]) begin
      s31_code_a     <= s30_code_a;
      s31_code_b     <= s30_code_b;
      s31_ici_code_a <= power_code(25'(s30_power_a >> s30_ici_shift));
      s31_ici_code_b <= power_code(25'(s30_power_b >> s30_ici_shift));
      s31_power_a    <= 16'((s30_power_a + 24'd128) >> 8);
      s31_power_b    <= 16'((s30_power_b + 24'd128) >> 8);
      s31_real_a     <= 17'(match_real_a >>> 8);
      s31_imag_a     <= 17'(match_imag_a >>> 8);
      s31_real_b     <= 17'(match_real_b >>> 8);
      s31_imag_b     <= 17'(match_imag_b >>> 8);
    end
  end

  // Noise code raised to the ICI floor and to one, then weights against the
  // smaller exponent
  logic [7:0] raised_a;
  logic [7:0] raised_b;
  logic [7:0] floor_a;
  logic [7:0] floor_b;
  logic [4:0] exponent;
  logic [8:0] weight_a;
  logic [8:0] weight_b;

  assign raised_a = (s31_code_a > s31_ici_code_a) ? s31_code_a : s31_ici_code_a;
  assign raised_b = (s31_code_b > s31_ici_code_b) ? s31_code_b : s31_ici_code_b;
  assign floor_a  = (raised_a > 8'd8) ? raised_a : 8'd8;
  assign floor_b  = (raised_b > 8'd8) ? raised_b : 8'd8;
  assign exponent = (floor_a[7:3] < floor_b[7:3]) ? floor_a[7:3] : floor_b[7:3];
  assign weight_a = code_reciprocal(floor_a[2:0]) >> (floor_a[7:3] - exponent);
  assign weight_b = code_reciprocal(floor_b[2:0]) >> (floor_b[7:3] - exponent);

  logic [14:0]        s32_weight_a;
  logic [14:0]        s32_weight_b;
  logic [4:0]         s32_exponent;
  logic [15:0]        s32_power_a;
  logic [15:0]        s32_power_b;
  logic signed [16:0] s32_real_a;
  logic signed [16:0] s32_imag_a;
  logic signed [16:0] s32_real_b;
  logic signed [16:0] s32_imag_b;

  always_ff @(posedge clk) begin
    if (valid[31]) begin
      s32_weight_a <= 15'(booth_digits({8'd0, weight_a}));
      s32_weight_b <= 15'(booth_digits({8'd0, weight_b}));
      s32_exponent <= exponent;
      s32_power_a  <= s31_power_a;
      s32_power_b  <= s31_power_b;
      s32_real_a   <= s31_real_a;
      s32_imag_a   <= s31_imag_a;
      s32_real_b   <= s31_real_b;
      s32_imag_b   <= s31_imag_b;
    end
  end

  // ==========================================================================
  // Maximal-ratio sum, t+33 to t+36
  // ==========================================================================

  logic signed [25:0] s33_real;
  logic signed [25:0] s33_imag;
  logic [24:0]        s33_gain;
  logic [4:0]         s33_exponent;

  always_ff @(posedge clk) begin
    if (valid[32]) begin
      s33_real     <= 26'(booth_product(29'(s32_real_a), 27'(s32_weight_a), 17) + booth_product(29'(s32_real_b), 27'(s32_weight_b), 17));
      s33_imag     <= 26'(booth_product(29'(s32_imag_a), 27'(s32_weight_a), 17) + booth_product(29'(s32_imag_b), 27'(s32_weight_b), 17));
      s33_gain     <= 25'(booth_product(29'(s32_power_a), 27'(s32_weight_a), 17) + booth_product(29'(s32_power_b), 27'(s32_weight_b), 17));
      s33_exponent <= s32_exponent;
    end
  end

  // Leading zeros of the gain in 26 bits, 0 for a zero gain
  logic [4:0]  leading_zeros;
  logic [15:0] normal;

  always_comb begin
    leading_zeros = 5'd0;
    for (int index = 0; index < 25; index++) begin
      if (s33_gain[index]) begin
        leading_zeros = 5'(25 - index);
      end
    end
  end

  assign normal = 16'(({1'b0, s33_gain} << leading_zeros) >> 10);

  logic [15:0]        s34_normal;
  logic [4:0]         s34_lz;
  logic [4:0]         s34_exponent;
  logic signed [25:0] s34_real;
  logic signed [25:0] s34_imag;

  always_ff @(posedge clk) begin
    if (valid[33]) begin
      s34_normal   <= normal;
      s34_lz       <= leading_zeros;
      s34_exponent <= s33_exponent;
      s34_real     <= s33_real;
      s34_imag     <= s33_imag;
    end
  end

  // Numerators pre-shifted by lz, so the quotient is always rounded at bit
  // 32. A value beyond 29 bits is clipped, because y1 is at least 2^15 and
  // the clipped value still saturates the 12-bit result. A zero gain forces
  // a zero numerator, because round_8 can leave the matched-filter sum
  // nonzero where every power rounds to zero.
  logic signed [50:0] shifted_real;
  logic signed [50:0] shifted_imag;
  logic signed [28:0] scaled_real;
  logic signed [28:0] scaled_imag;
  logic               clip_real;
  logic               clip_imag;
  logic               zero_gain;

  assign zero_gain    = ~s34_normal[15];
  assign shifted_real = 51'(s34_real) <<< s34_lz;
  assign shifted_imag = 51'(s34_imag) <<< s34_lz;
  assign clip_real    = (shifted_real[50:28] != {23{shifted_real[50]}});
  assign clip_imag    = (shifted_imag[50:28] != {23{shifted_imag[50]}});
  assign scaled_real  = clip_real ? {shifted_real[50], {28{~shifted_real[50]}}} : shifted_real[28:0];
  assign scaled_imag  = clip_imag ? {shifted_imag[50], {28{~shifted_imag[50]}}} : shifted_imag[28:0];

  // Seed table and the recoded remainder r = gn[17:10], negated for the
  // subtraction
  logic [15:0]        s35_seed;
  logic [14:0]        s35_twist;
  logic [14:0]        s35_remainder;
  logic [7:0]         s35_csi;
  logic [4:0]         s35_lz;
  logic [4:0]         s35_exponent;
  logic signed [28:0] s35_real;
  logic signed [28:0] s35_imag;

  always_ff @(posedge clk) begin
    if (valid[34]) begin
      s35_seed      <= SEED[s34_normal[14:8]];
      s35_twist     <= TWIST[s34_normal[14:8]];
      s35_remainder <= 15'(booth_negate(booth_digits({9'd0, s34_normal[7:0]})));
      s35_csi       <= s34_normal[15:8];
      s35_lz        <= s34_lz;
      s35_exponent  <= s34_exponent;
      s35_real      <= zero_gain ? 29'sd0 : scaled_real;
      s35_imag      <= zero_gain ? 29'sd0 : scaled_imag;
    end
  end

  // ==========================================================================
  // Normalization, t+37 to t+43
  // ==========================================================================

  // Newton step, delta = (q >> 15) - 2^16 from q - 2^31 = 256 twist - r y0
  logic signed [24:0] error;

  assign error = 25'(booth_product(29'({1'b0, s35_seed}), 27'(s35_remainder), 17) + $signed({23'd0, s35_twist, 8'd0}));

  logic [15:0]        s36_seed;
  logic [14:0]        s36_delta;
  logic [7:0]         s36_csi;
  logic [4:0]         s36_lz;
  logic [4:0]         s36_exponent;
  logic signed [28:0] s36_real;
  logic signed [28:0] s36_imag;

  always_ff @(posedge clk) begin
    if (valid[35]) begin
      s36_seed     <= s35_seed;
      s36_delta    <= 15'(booth_digits(17'(error >>> 15)));
      s36_csi      <= s35_csi;
      s36_lz       <= s35_lz;
      s36_exponent <= s35_exponent;
      s36_real     <= s35_real;
      s36_imag     <= s35_imag;
    end
  end

  logic signed [24:0] correction;

  assign correction = 25'(booth_product(29'({1'b0, s36_seed}), 27'(s36_delta), 17));

  logic [15:0]        s37_seed;
  logic signed [8:0]  s37_correction;
  logic [7:0]         s37_csi;
  logic [4:0]         s37_lz;
  logic [4:0]         s37_exponent;
  logic signed [28:0] s37_real;
  logic signed [28:0] s37_imag;

  always_ff @(posedge clk) begin
    if (valid[36]) begin
      s37_seed       <= s36_seed;
      s37_correction <= 9'(correction >>> 16);
      s37_csi        <= s36_csi;
      s37_lz         <= s36_lz;
      s37_exponent   <= s36_exponent;
      s37_real       <= s36_real;
      s37_imag       <= s36_imag;
    end
  end

  // Refined reciprocal y1 = y0 + (y0 delta) >> 16, recoded for the quotient
  logic [15:0] reciprocal;

  assign reciprocal = s37_seed + 16'(s37_correction);

  logic [26:0]        s38_reciprocal;
  logic [7:0]         s38_csi;
  logic [4:0]         s38_lz;
  logic [4:0]         s38_exponent;
  logic signed [28:0] s38_real;
  logic signed [28:0] s38_imag;

  always_ff @(posedge clk) begin
    if (valid[37]) begin
      s38_reciprocal <= booth_digits({1'b0, reciprocal});
      s38_csi        <= s37_csi;
      s38_lz         <= s37_lz;
      s38_exponent   <= s37_exponent;
      s38_real       <= s37_real;
      s38_imag       <= s37_imag;
    end
  end

  // Quotient rounded at bit 32
  logic signed [13:0] quotient_real;
  logic signed [13:0] quotient_imag;

  assign quotient_real = 14'((booth_product(s38_real, s38_reciprocal, 29) + (46'sd1 <<< 31)) >>> 32);
  assign quotient_imag = 14'((booth_product(s38_imag, s38_reciprocal, 29) + (46'sd1 <<< 31)) >>> 32);

  logic signed [13:0] s39_quotient_real;
  logic signed [13:0] s39_quotient_imag;
  logic [7:0]         s39_csi;
  logic [4:0]         s39_lz;
  logic [4:0]         s39_exponent;

  always_ff @(posedge clk) begin
    if (valid[38]) begin
      s39_quotient_real <= quotient_real;
      s39_quotient_imag <= quotient_imag;
      s39_csi           <= s38_csi;
      s39_lz            <= s38_lz;
      s39_exponent      <= s38_exponent;
    end
  end

  // Saturation to 12 bits, then delay to the fixed latency
  localparam logic signed [13:0] X_MAX = 14'sd2047;
  localparam logic signed [13:0] X_MIN = -14'sd2048;

  logic [41:0] equalized [40:43];

  always_ff @(posedge clk) begin
    if (valid[39]) begin
      equalized[40] <= {
        (s39_quotient_real > X_MAX) ? 12'(X_MAX) : (s39_quotient_real < X_MIN) ? 12'(X_MIN) : 12'(s39_quotient_real),
        (s39_quotient_imag > X_MAX) ? 12'(X_MAX) : (s39_quotient_imag < X_MIN) ? 12'(X_MIN) : 12'(s39_quotient_imag),
        s39_csi,
        s39_lz,
        s39_exponent
      };
    end
    for (int stage = 41; stage <= 43; stage++) begin
      if (valid[stage - 1]) begin
        equalized[stage] <= equalized[stage - 1];
      end
    end
  end

  assign {c43_x_real, c43_x_imag, c43_csi, c43_lz, c43_exponent} = equalized[43];

endmodule
