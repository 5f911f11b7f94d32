// ============================================================================
// ceq_demapper.sv
// Max-log LLRs, CSI scaling and output beat
// ============================================================================

module ceq_demapper
  import ceq_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Equalized carrier from the combiner, valid at t+43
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

  // Stream contract error, one cycle after the offending input beat
  input  logic        abandon,

  // LLR stream, registered at t+48
  output logic        m_llr_tvalid,
  output logic [39:0] m_llr_tdata,
  output logic        m_llr_tuser
);

  // The real axis is demapped one cycle ahead of the imaginary axis on the
  // same product, metric and rounding logic, because carriers arrive at most
  // every second cycle.

  // ==========================================================================
  // Valid and carried fields
  // ==========================================================================

  // Modulation code 3 is demapped and reported as 64QAM
  logic [1:0] modulation;

  assign modulation = (c43_modulation == 2'd3) ? MOD_64QAM : c43_modulation;

  logic [47:44] valid;
  logic [10:0]  carried_44;
  logic [10:0]  carried_46;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[46:44], c43_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (c43_valid) begin
      carried_44 <= {c43_first, c43_layer, c43_segment, c43_phase, modulation};
    end
    if (valid[45]) begin
      carried_46 <= carried_44;
    end
  end

  logic [1:0] modulation_44;
  logic [1:0] modulation_46;

  assign modulation_44 = carried_44[1:0];
  assign modulation_46 = carried_46[1:0];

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
  // CSI products, real at t+45 and imaginary at t+46
  // ==========================================================================

  // Every metric times csi is built from |x| csi and 2u csi, because csi is
  // never negative
  logic [15:0] spacing_16qam;
  logic [15:0] spacing_64qam;
  logic [11:0] magnitude;

  assign spacing_16qam = (16'(s44_csi) << 8) - (16'(s44_csi) << 4) + (16'(s44_csi) << 1);
  assign spacing_64qam = (16'(s44_csi) << 7) - (16'(s44_csi) << 3) - (16'(s44_csi) << 1);
  assign magnitude     = valid[45] ? s44_magnitude_imag : s44_magnitude_real;

  logic [18:0] s45_product;
  logic        s45_negative;
  logic [15:0] s45_spacing;

  always_ff @(posedge clk) begin
    if (valid[44] | valid[45]) begin
      s45_product  <= magnitude * s44_csi;
      s45_negative <= valid[45] ? s44_negative_imag : s44_negative_real;
    end
    if (valid[44]) begin
      s45_spacing <= (modulation_44 == MOD_16QAM) ? spacing_16qam : spacing_64qam;
    end
  end

  // ==========================================================================
  // Bit metrics times csi, real at t+46 and imaginary at t+47
  // ==========================================================================

  logic [1:0]         modulation_metric;
  logic signed [19:0] product;
  logic signed [19:0] spacing;
  logic signed [19:0] outer;
  logic signed [19:0] folded;

  assign modulation_metric = valid[46] ? modulation_46 : modulation_44;
  assign product           = $signed({1'b0, s45_product});
  assign spacing           = $signed({4'b0000, s45_spacing});
  assign outer             = product - ((modulation_metric == MOD_16QAM) ? spacing : spacing <<< 1);
  assign folded            = (outer < 0) ? -outer : outer;

  logic signed [19:0] s46_metric [3];

  always_ff @(posedge clk) begin
    if (valid[45] | valid[46]) begin
      s46_metric[0] <= s45_negative ? -product : product;
      s46_metric[1] <= outer;
      s46_metric[2] <= folded - spacing;
    end
  end

  // Scale held for the rounding of both axes
  logic       s46_saturate;
  logic [4:0] s46_shift;

  always_ff @(posedge clk) begin
    if (valid[45]) begin
      s46_saturate <= s44_saturate;
      s46_shift    <= s44_shift;
    end
  end

  // ==========================================================================
  // Rounding and saturation, real at t+47 and imaginary at t+48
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

  // LLRs of one axis, bits 0, 2 and 4 for the real axis and 1, 3 and 5 for
  // the imaginary axis
  logic [14:0] llrs;

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      llrs[5 * index +: 5] = llr_of(s46_metric[index], s46_saturate, s46_shift);
    end
    if (modulation_46 == MOD_QPSK) begin
      llrs[14:5] = '0;
    end
    if (modulation_46 != MOD_64QAM) begin
      llrs[14:10] = '0;
    end
  end

  logic [14:0] s47_llrs_real;

  always_ff @(posedge clk) begin
    if (valid[46]) begin
      s47_llrs_real <= llrs;
    end
  end

  // ==========================================================================
  // Output beat, t+48
  // ==========================================================================

  logic       first_46;
  logic [1:0] layer_46;
  logic [3:0] segment_46;
  logic [1:0] phase_46;

  assign {first_46, layer_46, segment_46, phase_46} = carried_46[10:2];

  // Abandoned symbol
  // Carriers still in flight at a contract error are dropped at the output.
  // Their look-ahead windows can reach the dropped carriers after the error,
  // and a new symbol cannot emit within 48 cycles, because it re-acquires.
  logic [5:0] abandon_count;
  logic       abandoned;
  logic       beat_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      abandon_count <= 6'd0;
    end else if (abandon) begin
      abandon_count <= 6'd46;
    end else if (abandon_count != 6'd0) begin
      abandon_count <= abandon_count - 6'd1;
    end
  end

  assign abandoned  = abandon || (abandon_count != 6'd0);
  assign beat_valid = valid[47] && !abandoned;

  // Data and user are cleared with valid, so an idle cycle shows all zeros
  always_ff @(posedge clk) begin
    if (rst) begin
      m_llr_tvalid <= 1'b0;
      m_llr_tuser  <= 1'b0;
      m_llr_tdata  <= '0;
    end else begin
      m_llr_tvalid <= beat_valid;
      m_llr_tuser  <= beat_valid & first_46;
      m_llr_tdata  <= beat_valid ? {phase_46, segment_46, modulation_46, layer_46,
                                   llrs[14:10], s47_llrs_real[14:10],
                                   llrs[9:5], s47_llrs_real[9:5],
                                   llrs[4:0], s47_llrs_real[4:0]} : 40'd0;
    end
  end

endmodule
