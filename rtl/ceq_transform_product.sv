// ============================================================================
// ceq_transform_product.sv
// Twiddle product, rounding and tap powers
// ============================================================================

module ceq_transform_product (
  input  logic               clk,
  input  logic [1:0]         operand,
  input  logic               square,
  input  logic signed [17:0] lane_x_re,
  input  logic signed [17:0] lane_x_im,
  input  logic signed [17:0] lane_y_re,
  input  logic signed [17:0] lane_y_im,
  input  logic [31:0]        tap_x,
  input  logic [31:0]        tap_y,
  input  logic [14:0]        twiddle_re,
  input  logic [14:0]        twiddle_im,
  input  logic               negative_re,
  input  logic               negative_im,
  output logic [31:0]        result,
  output logic [31:0]        power_first,
  output logic [31:0]        power_second
);

  localparam int PW = 34;

  // Operand actions
  localparam logic [1:0] PAIR   = 2'd1;
  localparam logic [1:0] SINGLE = 2'd2;
  localparam logic [1:0] SHIFT  = 2'd3;

  function automatic logic signed [15:0] saturate(input logic signed [17:0] x);
    if (x > 18'sd32767) begin
      return 16'sh7fff;
    end else if (x < -18'sd32768) begin
      return 16'sh8000;
    end else begin
      return x[15:0];
    end
  endfunction

  // ==========================================================================
  // Operands
  // ==========================================================================

  // real = re WR - im WI and imag = re WI + im WR, each the sum of two
  // products with the twiddle signs folded into the Booth digits. A pair of
  // lane outputs is taken at once and the second value follows a cycle
  // later. In pass 4 two rounded taps are squared instead, the first into the
  // real sum and the second into the imaginary one, without the rounding
  // bit. The multiplier inputs come straight from these registers.
  logic signed [17:0] first_re;
  logic signed [17:0] first_im;
  logic signed [17:0] second_re;
  logic signed [17:0] second_im;
  logic signed [15:0] real_y_first;
  logic signed [15:0] real_y_second;
  logic signed [15:0] imag_y_first;
  logic signed [15:0] imag_y_second;
  logic [3:0]         negate;
  logic               squaring;

  always_ff @(posedge clk) begin
    case (operand)
      PAIR: begin
        if (square) begin
          first_re  <= 18'(signed'(tap_x[15:0]));
          first_im  <= 18'(signed'(tap_x[31:16]));
          second_re <= 18'(signed'(tap_y[15:0]));
          second_im <= 18'(signed'(tap_y[31:16]));
        end else begin
          first_re  <= lane_x_re;
          first_im  <= lane_x_im;
          second_re <= lane_y_re;
          second_im <= lane_y_im;
        end
      end
      SINGLE: begin
        first_re <= lane_x_re;
        first_im <= lane_x_im;
      end
      SHIFT: begin
        first_re <= second_re;
        first_im <= second_im;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (operand != 2'd0) begin
      squaring <= square;
      if (square) begin
        real_y_first  <= tap_x[15:0];
        real_y_second <= tap_x[31:16];
        imag_y_first  <= tap_y[15:0];
        imag_y_second <= tap_y[31:16];
        negate        <= 4'b0000;
      end else begin
        real_y_first  <= 16'(twiddle_re);
        real_y_second <= 16'(twiddle_im);
        imag_y_first  <= 16'(twiddle_im);
        imag_y_second <= 16'(twiddle_re);
        negate        <= {negative_re, negative_im, ~negative_im, negative_re};
      end
    end
  end

  // ==========================================================================
  // Multipliers
  // ==========================================================================

  logic [PW-1:0] real_sum;
  logic [PW-1:0] real_carry;
  logic [PW-1:0] imag_sum;
  logic [PW-1:0] imag_carry;

  ceq_transform_multiplier #(
    .XW (18),
    .PW (PW)
  ) real_part (
    .clk           (clk),
    .x_first       (first_re),
    .y_first       (real_y_first),
    .negate_first  (negate[0]),
    .x_second      (first_im),
    .y_second      (real_y_second),
    .negate_second (negate[1]),
    .round         (~squaring),
    .sum           (real_sum),
    .carry         (real_carry)
  );

  ceq_transform_multiplier #(
    .XW (18),
    .PW (PW)
  ) imag_part (
    .clk           (clk),
    .x_first       (squaring ? second_re : first_re),
    .y_first       (imag_y_first),
    .negate_first  (negate[2]),
    .x_second      (squaring ? second_im : first_im),
    .y_second      (imag_y_second),
    .negate_second (negate[3]),
    .round         (~squaring),
    .sum           (imag_sum),
    .carry         (imag_carry)
  );

  // ==========================================================================
  // Result
  // ==========================================================================

  logic [PW-1:0] real_total;
  logic [PW-1:0] imag_total;

  assign real_total   = real_sum + real_carry;
  assign imag_total   = imag_sum + imag_carry;
  assign result       = {saturate(imag_total[PW-1:16]), saturate(real_total[PW-1:16])};
  assign power_first  = real_total[31:0];
  assign power_second = imag_total[31:0];

endmodule
