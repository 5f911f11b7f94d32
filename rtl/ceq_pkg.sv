// ============================================================================
// ceq_pkg.sv
// Shared constants, settings and carrier map
// ============================================================================

package ceq_pkg;

  // Pipeline
  localparam int LATENCY = 48;
  localparam int MAX_TAPS = 8;

  // Carrier classes
  typedef enum logic [2:0] {
    CLASS_DATA = 3'd0,
    CLASS_SP   = 3'd1,
    CLASS_CP   = 3'd2,
    CLASS_TMCC = 3'd3,
    CLASS_AC   = 3'd4
  } carrier_class_t;

  // Modulations
  localparam logic [1:0] MOD_QPSK  = 2'd0;
  localparam logic [1:0] MOD_16QAM = 2'd1;
  localparam logic [1:0] MOD_64QAM = 2'd2;

  // Settings copied at symbol start
  typedef struct packed {
    logic [1:0]  mode;
    logic [1:0]  guard;
    logic        phase_force;
    logic [1:0]  phase_value;
    logic [3:0]  segments_a;
    logic [1:0]  modulation_a;
    logic [2:0]  llr_shift_a;
    logic [3:0]  segments_b;
    logic [1:0]  modulation_b;
    logic [2:0]  llr_shift_b;
    logic [1:0]  modulation_c;
    logic [2:0]  llr_shift_c;
    logic [4:0]  ici_shift;
    logic [15:0] tap_threshold;
  } settings_t;

  // Last grid index, by mode
  function automatic logic [10:0] grid_last_of(input logic [1:0] mode);
    case (mode)
      2'd1:    grid_last_of = 11'd468;
      2'd2:    grid_last_of = 11'd936;
      default: grid_last_of = 11'd1872;
    endcase
  endfunction

  // Segment number at each frequency position, lowest first
  function automatic logic [3:0] segment_number(input logic [3:0] position);
    case (position)
      4'd0:    segment_number = 4'd11;
      4'd1:    segment_number = 4'd9;
      4'd2:    segment_number = 4'd7;
      4'd3:    segment_number = 4'd5;
      4'd4:    segment_number = 4'd3;
      4'd5:    segment_number = 4'd1;
      4'd6:    segment_number = 4'd0;
      4'd7:    segment_number = 4'd2;
      4'd8:    segment_number = 4'd4;
      4'd9:    segment_number = 4'd6;
      4'd10:   segment_number = 4'd8;
      4'd11:   segment_number = 4'd10;
      default: segment_number = 4'd12;
    endcase
  endfunction

  // TMCC and AC offsets of each 108-carrier column, in frequency order
  function automatic logic [6:0] ac_first(input logic [3:0] column);
    case (column)
      4'd0:    ac_first = 7'd10;
      4'd1:    ac_first = 7'd53;
      4'd2:    ac_first = 7'd61;
      4'd3:    ac_first = 7'd11;
      4'd4:    ac_first = 7'd20;
      4'd5:    ac_first = 7'd74;
      4'd6:    ac_first = 7'd35;
      4'd7:    ac_first = 7'd76;
      4'd8:    ac_first = 7'd4;
      4'd9:    ac_first = 7'd40;
      4'd10:   ac_first = 7'd8;
      4'd11:   ac_first = 7'd7;
      default: ac_first = 7'd98;
    endcase
  endfunction

  function automatic logic [6:0] ac_second(input logic [3:0] column);
    case (column)
      4'd0:    ac_second = 7'd28;
      4'd1:    ac_second = 7'd83;
      4'd2:    ac_second = 7'd100;
      4'd3:    ac_second = 7'd101;
      4'd4:    ac_second = 7'd40;
      4'd5:    ac_second = 7'd100;
      4'd6:    ac_second = 7'd79;
      4'd7:    ac_second = 7'd97;
      4'd8:    ac_second = 7'd89;
      4'd9:    ac_second = 7'd89;
      4'd10:   ac_second = 7'd64;
      4'd11:   ac_second = 7'd89;
      default: ac_second = 7'd101;
    endcase
  endfunction

  function automatic logic [6:0] tmcc_position(input logic [3:0] column);
    case (column)
      4'd0:    tmcc_position = 7'd70;
      4'd1:    tmcc_position = 7'd25;
      4'd2:    tmcc_position = 7'd17;
      4'd3:    tmcc_position = 7'd86;
      4'd4:    tmcc_position = 7'd44;
      4'd5:    tmcc_position = 7'd47;
      4'd6:    tmcc_position = 7'd49;
      4'd7:    tmcc_position = 7'd31;
      4'd8:    tmcc_position = 7'd83;
      4'd9:    tmcc_position = 7'd61;
      4'd10:   tmcc_position = 7'd85;
      4'd11:   tmcc_position = 7'd101;
      default: tmcc_position = 7'd23;
    endcase
  endfunction

  // Reciprocal of the noise-code mantissa, round(2048 / (8 + m))
  function automatic logic [8:0] code_reciprocal(input logic [2:0] mantissa);
    case (mantissa)
      3'd0:    code_reciprocal = 9'd256;
      3'd1:    code_reciprocal = 9'd228;
      3'd2:    code_reciprocal = 9'd205;
      3'd3:    code_reciprocal = 9'd186;
      3'd4:    code_reciprocal = 9'd171;
      3'd5:    code_reciprocal = 9'd158;
      3'd6:    code_reciprocal = 9'd146;
      default: code_reciprocal = 9'd137;
    endcase
  endfunction

  // Power code: 8 e + m, e = floor(log2 x) + 1, m the three bits below the leading one
  function automatic logic [7:0] power_code(input logic [24:0] x);
    logic [4:0]  exponent;
    logic [27:0] padded;
    exponent = 5'd0;
    for (int bit_index = 0; bit_index < 25; bit_index++) begin
      if (x[bit_index]) exponent = 5'(bit_index + 1);
    end
    padded = {x, 3'b000};
    if (exponent == 5'd0) power_code = 8'd0;
    else power_code = {exponent, padded[exponent - 5'd1 +: 3]};
  endfunction

endpackage
