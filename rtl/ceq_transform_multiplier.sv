// ============================================================================
// ceq_transform_multiplier.sv
// Sum of two Booth products in carry-save form
// ============================================================================

module ceq_transform_multiplier #(
  parameter int XW = 18,
  parameter int PW = 34
) (
  input  logic                 clk,
  input  logic signed [XW-1:0] x_first,
  input  logic signed [15:0]   y_first,
  input  logic                 negate_first,
  input  logic signed [XW-1:0] x_second,
  input  logic signed [15:0]   y_second,
  input  logic                 negate_second,
  input  logic                 round,
  output logic [PW-1:0]        sum,
  output logic [PW-1:0]        carry
);

  localparam int DIGITS = 8;
  localparam int ROWS   = DIGITS + 1;

  // Radix-4 Booth rows. Each row keeps its width, its sign bit is inverted and
  // one constant row restores the sign extension. A negation is completed by a
  // bit in the next row. Negating the product flips the sign of every digit.
  localparam logic [PW-1:0] SIGN_CORRECTION = sign_correction();

  function automatic logic [PW-1:0] sign_correction();
    logic [PW-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (PW'(1) << (XW + 2 * i));
    end
    return total;
  endfunction

  function automatic logic [ROWS*PW-1:0] booth_rows(input logic signed [XW-1:0] x,
                                                    input logic signed [15:0]   y,
                                                    input logic                 negate);
    logic [16:0]       window;
    logic              one;
    logic              two;
    logic              negative;
    logic [XW:0]       magnitude;
    logic [XW:0]       selected;
    logic [PW-1:0]     rows [ROWS];
    logic [DIGITS-1:0] negatives;

    window = {y, 1'b0};
    for (int i = 0; i < DIGITS; i++) begin
      one          = window[2*i+1] ^ window[2*i];
      two          = (window[2*i+2] & ~window[2*i+1] & ~window[2*i])
                   | (~window[2*i+2] & window[2*i+1] & window[2*i]);
      negative     = window[2*i+2] ^ negate;
      magnitude    = one ? {x[XW-1], x} : (two ? {x, 1'b0} : '0);
      selected     = magnitude ^ {(XW+1){negative}};
      rows[i]      = PW'({~selected[XW], selected[XW-1:0]}) << (2 * i);
      negatives[i] = negative;
    end

    rows[DIGITS] = SIGN_CORRECTION;
    for (int i = 0; i < DIGITS; i++) begin
      rows[i + 1][2 * i] = negatives[i];
    end

    for (int i = 0; i < ROWS; i++) begin
      booth_rows[i*PW +: PW] = rows[i];
    end
  endfunction

  // Carry-save reduction of both products to two rows
  function automatic logic [2*PW-1:0] compress(input logic [PW-1:0] a,
                                               input logic [PW-1:0] b,
                                               input logic [PW-1:0] c);
    logic [PW-1:0] s;
    logic [PW-1:0] k;
    s = a ^ b ^ c;
    k = (a & b) | (a & c) | (b & c);
    return {k << 1, s};
  endfunction

  logic [ROWS*PW-1:0] first_rows;
  logic [ROWS*PW-1:0] second_rows;
  logic [PW-1:0]      level0 [2*ROWS];
  logic [PW-1:0]      level1 [12];
  logic [PW-1:0]      level2 [8];
  logic [PW-1:0]      level3 [6];
  logic [PW-1:0]      level4 [4];
  logic [PW-1:0]      level5 [3];
  logic [PW-1:0]      level6 [2];

  assign first_rows  = booth_rows(x_first, y_first, negate_first);
  assign second_rows = booth_rows(x_second, y_second, negate_second);

  // The rounding bit sits below both sign correction constants
  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      level0[i]        = first_rows[i*PW +: PW];
      level0[ROWS + i] = second_rows[i*PW +: PW];
    end
    level0[DIGITS][15] = round;

    for (int i = 0; i < 6; i++) begin
      {level1[2*i+1], level1[2*i]} = compress(level0[3*i], level0[3*i+1], level0[3*i+2]);
    end

    for (int i = 0; i < 4; i++) begin
      {level2[2*i+1], level2[2*i]} = compress(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end

    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);
    level3[4] = level2[6];
    level3[5] = level2[7];

    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    {level4[3], level4[2]} = compress(level3[3], level3[4], level3[5]);

    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];

    {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);
  end

  always_ff @(posedge clk) begin
    sum   <= level6[0];
    carry <= level6[1];
  end

endmodule
