// ============================================================================
// ceq_transform_multiplier.sv
// Booth multiplier stage with carry-save output
// ============================================================================

module ceq_transform_multiplier #(
  parameter int XW = 19,
  parameter int PW = 36
) (
  input  logic                 clk,
  input  logic signed [XW-1:0] x,
  input  logic signed [15:0]   y,
  output logic [PW-1:0]        sum,
  output logic [PW-1:0]        carry
);

  localparam int YW     = 16;
  localparam int DIGITS = YW / 2;
  localparam int ROWS   = DIGITS + 1;

  logic [PW-1:0] rows [ROWS];

  // Radix-4 Booth rows. Each row keeps its width, its sign bit is inverted and
  // one constant row restores the sign extension. A negation is completed by a
  // bit in the next row.
  localparam logic [PW-1:0] SIGN_CORRECTION = sign_correction();

  function automatic logic [PW-1:0] sign_correction();
    logic [PW-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (PW'(1) << (XW + 2 * i));
    end
    return total;
  endfunction

  always_comb begin
    logic [YW:0]           window;
    logic                  one;
    logic                  two;
    logic                  negative;
    logic [XW:0]           magnitude;
    logic [XW:0]           selected;
    logic [DIGITS-1:0]     negatives;

    window = {y, 1'b0};
    for (int i = 0; i < DIGITS; i++) begin
      one       = window[2*i+1] ^ window[2*i];
      two       = (window[2*i+2] & ~window[2*i+1] & ~window[2*i])
                | (~window[2*i+2] & window[2*i+1] & window[2*i]);
      negative  = window[2*i+2];
      magnitude = one ? {x[XW-1], x} : (two ? {x, 1'b0} : '0);
      selected  = magnitude ^ {(XW+1){negative}};
      rows[i]   = PW'({~selected[XW], selected[XW-1:0]}) << (2 * i);
      negatives[i] = negative;
    end

    rows[DIGITS] = SIGN_CORRECTION;
    for (int i = 0; i < DIGITS; i++) begin
      rows[i + 1][2 * i] = negatives[i];
    end
  end

  // Carry-save reduction to two rows
  function automatic logic [2*PW-1:0] compress(input logic [PW-1:0] a,
                                               input logic [PW-1:0] b,
                                               input logic [PW-1:0] c);
    logic [PW-1:0] s;
    logic [PW-1:0] k;
    s = a ^ b ^ c;
    k = (a & b) | (a & c) | (b & c);
    return {k << 1, s};
  endfunction

  logic [PW-1:0] level1 [6];
  logic [PW-1:0] level2 [4];
  logic [PW-1:0] level3 [3];
  logic [PW-1:0] level4 [2];

  always_comb begin
    {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
    {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
    {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);

    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);

    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];

    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
  end

  always_ff @(posedge clk) begin
    sum   <= level4[0];
    carry <= level4[1];
  end

endmodule
