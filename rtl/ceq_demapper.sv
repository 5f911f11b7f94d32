// ============================================================================
// ceq_demapper.sv
// Max-log LLRs, CSI scaling and output beat
// ============================================================================

module ceq_demapper
  import ceq_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Equalized carrier from the combiner, registered at t+43
  input  logic        c43_valid,
  input  logic        c43_first,
  input  logic [1:0]  c43_layer,
  input  logic [3:0]  c43_segment,
  input  logic [1:0]  c43_phase,
  input  logic [1:0]  c43_modulation,
  input  logic [2:0]  c43_llr_shift,
  input  logic [11:0] c43_x_real,
  input  logic [11:0] c43_x_imag,
  input  logic [7:0]  c43_csi,
  input  logic [4:0]  c43_lz,
  input  logic [4:0]  c43_exponent,

  // LLR stream, registered at t+48
  output logic        m_llr_tvalid,
  output logic [39:0] m_llr_tdata,
  output logic        m_llr_tuser
);

  // ==========================================================================
  // Valid and carried fields
  // ==========================================================================

  // Modulation code 3 is demapped and reported as 64QAM
  logic [1:0] modulation;

  assign modulation = (c43_modulation == 2'd3) ? MOD_64QAM : c43_modulation;

  logic [47:44] valid;
  logic [10:0]  carried [44:47];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[46:44], c43_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (c43_valid) begin
      carried[44] <= {c43_first, c43_layer, c43_segment, c43_phase, modulation};
    end
    for (int stage = 45; stage <= 47; stage++) begin
      if (valid[stage - 1]) begin
        carried[stage] <= carried[stage - 1];
      end
    end
  end

  logic [1:0] modulation_44;
  logic [1:0] modulation_45;

  assign modulation_44 = carried[44][1:0];
  assign modulation_45 = carried[45][1:0];

  // ==========================================================================
  // Magnitudes and scale, t+44
  // ==========================================================================

  // S = lz + E + LLR_SHIFT - 12, and the shift S - 1 that precedes the final
  // halving, limited to 20 where every product already rounds to zero
  logic signed [7:0] scale;
  logic [4:0]        shift;

  assign scale = $signed({3'b000, c43_lz}) + $signed({3'b000, c43_exponent}) + $signed({5'b00000, c43_llr_shift}) - 8'sd12;
  assign shift = (scale > 8'sd21) ? 5'd20 : (scale < 8'sd1) ? 5'd0 : 5'(scale - 8'sd1);

  logic [11:0] s44_magnitude_real;
  logic [11:0] s44_magnitude_imag;
  logic        s44_negative_real;
  logic        s44_negative_imag;
  logic [7:0]  s44_csi;
  logic        s44_saturate;
  logic [4:0]  s44_shift;

  always_ff @(posedge clk) begin
    if (c43_valid) begin
      s44_magnitude_real <= c43_x_real[11] ? 12'(-c43_x_real) : c43_x_real;
      s44_magnitude_imag <= c43_x_imag[11] ? 12'(-c43_x_imag) : c43_x_imag;
      s44_negative_real  <= c43_x_real[11];
      s44_negative_imag  <= c43_x_imag[11];
      s44_csi            <= c43_csi;
      s44_saturate       <= (scale < 8'sd1);
      s44_shift          <= shift;
    end
  end

  // ==========================================================================
  // CSI products, t+45
  // ==========================================================================

  // Every metric times csi is built from |x| csi and 2u csi, because csi is
  // never negative, so two multipliers serve all six metrics
  logic [15:0] spacing_16qam;
  logic [15:0] spacing_64qam;

  assign spacing_16qam = (16'(s44_csi) << 8) - (16'(s44_csi) << 4) + (16'(s44_csi) << 1);
  assign spacing_64qam = (16'(s44_csi) << 7) - (16'(s44_csi) << 3) - (16'(s44_csi) << 1);

  logic [18:0] s45_product_real;
  logic [18:0] s45_product_imag;
  logic [15:0] s45_spacing;
  logic        s45_negative_real;
  logic        s45_negative_imag;
  logic        s45_saturate;
  logic [4:0]  s45_shift;

  always_ff @(posedge clk) begin
    if (valid[44]) begin
      s45_product_real  <= s44_magnitude_real * s44_csi;
      s45_product_imag  <= s44_magnitude_imag * s44_csi;
      s45_spacing       <= (modulation_44 == MOD_16QAM) ? spacing_16qam : spacing_64qam;
      s45_negative_real <= s44_negative_real;
      s45_negative_imag <= s44_negative_imag;
      s45_saturate      <= s44_saturate;
      s45_shift         <= s44_shift;
    end
  end

  // ==========================================================================
  // Bit metrics times csi, t+46
  // ==========================================================================

  logic signed [19:0] product_real;
  logic signed [19:0] product_imag;
  logic signed [19:0] spacing;
  logic signed [19:0] outer_real;
  logic signed [19:0] outer_imag;
  logic signed [19:0] folded_real;
  logic signed [19:0] folded_imag;

  assign product_real = $signed({1'b0, s45_product_real});
  assign product_imag = $signed({1'b0, s45_product_imag});
  assign spacing      = $signed({4'b0000, s45_spacing});
  assign outer_real   = product_real - ((modulation_45 == MOD_16QAM) ? spacing : spacing <<< 1);
  assign outer_imag   = product_imag - ((modulation_45 == MOD_16QAM) ? spacing : spacing <<< 1);
  assign folded_real  = (outer_real < 0) ? -outer_real : outer_real;
  assign folded_imag  = (outer_imag < 0) ? -outer_imag : outer_imag;

  logic signed [19:0] s46_metric [6];
  logic               s46_saturate;
  logic [4:0]         s46_shift;

  always_ff @(posedge clk) begin
    if (valid[45]) begin
      s46_metric[0] <= s45_negative_real ? -product_real : product_real;
      s46_metric[1] <= s45_negative_imag ? -product_imag : product_imag;
      s46_metric[2] <= outer_real;
      s46_metric[3] <= outer_imag;
      s46_metric[4] <= folded_real - spacing;
      s46_metric[5] <= folded_imag - spacing;
      s46_saturate  <= s45_saturate;
      s46_shift     <= s45_shift;
    end
  end

  // ==========================================================================
  // Rounding and saturation, t+47
  // ==========================================================================

  // round_S(v) is ((v >> (S - 1)) + 1) >> 1, and sat_5 of it is reached by
  // clipping v >> (S - 1) to -33 .. 30 first
  function automatic logic [4:0] llr_of(input logic signed [19:0] metric, input logic saturate, input logic [4:0] shift_amount);
    logic signed [19:0] shifted;
    logic signed [6:0]  clipped;
    logic signed [4:0]  rounded;
    shifted = metric >>> shift_amount;
    if (shifted > 20'sd30) begin
      clipped = 7'sd30;
    end else if (shifted < -20'sd33) begin
      clipped = -7'sd33;
    end else begin
      clipped = 7'(shifted);
    end
    rounded = 5'((clipped + 7'sd1) >>> 1);
    if (metric == 20'sd0) begin
      llr_of = 5'd0;
    end else if (saturate) begin
      llr_of = metric[19] ? 5'b10000 : 5'b01111;
    end else begin
      llr_of = rounded;
    end
  endfunction

  logic [1:0]  modulation_46;
  logic [29:0] llrs;

  assign modulation_46 = carried[46][1:0];

  always_comb begin
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      llrs[5 * bit_index +: 5] = llr_of(s46_metric[bit_index], s46_saturate, s46_shift);
    end
    if (modulation_46 == MOD_QPSK) begin
      llrs[29:10] = '0;
    end
    if (modulation_46 != MOD_64QAM) begin
      llrs[29:20] = '0;
    end
  end

  logic [29:0] s47_llrs;

  always_ff @(posedge clk) begin
    if (valid[46]) begin
      s47_llrs <= llrs;
    end
  end

  // ==========================================================================
  // Output beat, t+48
  // ==========================================================================

  logic       first_47;
  logic [1:0] layer_47;
  logic [3:0] segment_47;
  logic [1:0] phase_47;
  logic [1:0] modulation_47;

  assign {first_47, layer_47, segment_47, phase_47, modulation_47} = carried[47];

  // Data and user are cleared with valid, so an idle cycle shows all zeros
  always_ff @(posedge clk) begin
    if (rst) begin
      m_llr_tvalid <= 1'b0;
      m_llr_tuser  <= 1'b0;
      m_llr_tdata  <= '0;
    end else begin
      m_llr_tvalid <= valid[47];
      m_llr_tuser  <= valid[47] & first_47;
      m_llr_tdata  <= valid[47] ? {phase_47, segment_47, modulation_47, layer_47, s47_llrs} : 40'd0;
    end
  end

endmodule
