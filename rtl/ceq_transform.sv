// ============================================================================
// ceq_transform.sv
// Impulse response engine, snapshot copy and tap search
// ============================================================================

module ceq_transform (
  input  logic             clk,
  input  logic             rst,

  input  logic             snap_req,
  input  logic [1:0]       snap_mode,
  input  logic [1:0]       snap_guard,
  input  logic [15:0]      snap_threshold,

  output logic [3:0]       pilot_req,
  output logic [8:0]       pilot_addr,
  input  logic [3:0]       pilot_gnt_a,
  input  logic [3:0]       pilot_gnt_b,
  input  logic [3:0][23:0] pilot_rdata_a,
  input  logic [3:0][23:0] pilot_rdata_b,

  output logic             work_req_a,
  output logic             work_we_a,
  output logic [8:0]       work_addr_a,
  output logic [63:0]      work_wdata_a,
  output logic [1:0]       work_wmask_a,
  input  logic [63:0]      work_rdata_a,

  output logic             work_req_b,
  output logic             work_we_b,
  output logic [8:0]       work_addr_b,
  output logic [63:0]      work_wdata_b,
  output logic [1:0]       work_wmask_b,
  input  logic [63:0]      work_rdata_b,

  output logic             tap_done,
  output logic [1:0]       tap_filter_a,
  output logic [1:0]       tap_filter_b,
  output logic [23:0]      taps_a,
  output logic [23:0]      taps_b,
  output logic [15:0]      ir_cycles
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // One complex product unit serves both branches. A group is four words of
  // one branch, and a period holds a group of branch A and one of branch B,
  // 12 cycles in passes 0 to 3 (six products a group) and 11 cycles in pass 4
  // (no twiddles). Each table below lists, by phase of the period, the events
  // of the groups that started in this period and those of the groups of the
  // period before. Bank requests and the twiddle exponent are valid during
  // the phase, every other action takes effect at its end.
  localparam logic [6:0] LAST_GROUP = 7'd127;

  typedef enum logic [2:0] {
    IDLE,
    COPY,
    DRAIN,
    PASS,
    FINISH
  } state_t;

  typedef enum logic [1:0] {
    FIRST,
    MIDDLE,
    LAST
  } kind_t;

  typedef enum logic [1:0] {
    OPERAND_KEEP,
    OPERAND_PAIR,
    OPERAND_SINGLE,
    OPERAND_SHIFT
  } operand_t;

  typedef enum logic [1:0] {
    HALF_KEEP,
    HALF_RESULT,
    HALF_TRIVIAL
  } half_t;

  typedef struct packed {
    logic       read_a;
    logic       write_a;
    logic [1:0] word_a;
    logic       read_b;
    logic       write_b;
    logic [1:0] word_b;
    logic       capture;
    logic       capture_branch;
    logic [1:0] capture_slot;
    logic       hold_ac;
    logic       hold_bd;
    logic       hold_branch;
    logic       single;
    logic       pair_bd;
    logic       pair_direct;
    operand_t   operand;
    logic       round;
    logic [1:0] place_x;
    logic [1:0] place_y;
    half_t      low_a;
    half_t      high_a;
    half_t      low_b;
    half_t      high_b;
    logic       twiddle;
    logic [1:0] twiddle_place;
    logic       twiddle_second;
    logic       tap;
    logic       tap_branch;
    logic [1:0] tap_slot;
  } event_t;

  function automatic kind_t kind_of(input logic [2:0] pass);
    case (pass)
      3'd0:    kind_of = FIRST;
      3'd4:    kind_of = LAST;
      default: kind_of = MIDDLE;
    endcase
  endfunction

  // Events of the groups that start in this period
  function automatic event_t current_events(input kind_t kind, input logic [3:0] phase);
    event_t action;
    action = '0;
    case (kind)

      // Pass 0: each group holds two butterflies of two words each
      FIRST: begin
        case (phase)
          4'd0: begin
            action.read_a         = 1'b1;
            action.word_a         = 2'd0;
          end
          4'd2: begin
            action.read_a         = 1'b1;
            action.word_a         = 2'd2;
            action.capture        = 1'b1;
            action.capture_branch = 1'b0;
            action.capture_slot   = 2'd0;
          end
          4'd3: begin
            action.read_a         = 1'b1;
            action.word_a         = 2'd1;
          end
          4'd4: begin
            action.hold_ac        = 1'b1;
            action.hold_bd        = 1'b1;
            action.hold_branch    = 1'b0;
            action.single         = 1'b1;
          end
          4'd5: begin
            action.read_a         = 1'b1;
            action.word_a         = 2'd3;
            action.capture        = 1'b1;
            action.capture_branch = 1'b0;
            action.capture_slot   = 2'd0;
            action.operand        = OPERAND_SINGLE;
            action.place_x        = 2'd2;
            action.twiddle        = 1'b1;
            action.twiddle_place  = 2'd2;
          end
          4'd6: begin
            action.read_b         = 1'b1;
            action.word_b         = 2'd0;
            action.operand        = OPERAND_PAIR;
            action.place_x        = 2'd1;
            action.place_y        = 2'd3;
            action.twiddle        = 1'b1;
            action.twiddle_place  = 2'd1;
          end
          4'd7: begin
            action.hold_ac        = 1'b1;
            action.hold_bd        = 1'b1;
            action.hold_branch    = 1'b0;
            action.single         = 1'b1;
            action.operand        = OPERAND_SHIFT;
            action.place_x        = 2'd0;
            action.low_a          = HALF_TRIVIAL;
            action.high_a         = HALF_RESULT;
            action.twiddle        = 1'b1;
            action.twiddle_place  = 2'd3;
          end
          4'd8: begin
            action.write_a        = 1'b1;
            action.word_a         = 2'd0;
            action.read_b         = 1'b1;
            action.word_b         = 2'd2;
            action.capture        = 1'b1;
            action.capture_branch = 1'b1;
            action.capture_slot   = 2'd0;
            action.operand        = OPERAND_SINGLE;
            action.place_x        = 2'd2;
            action.low_a          = HALF_RESULT;
            action.twiddle        = 1'b1;
            action.twiddle_place  = 2'd2;
            action.twiddle_second = 1'b1;
          end
          4'd9: begin
            action.read_b         = 1'b1;
            action.word_b         = 2'd1;
            action.operand        = OPERAND_PAIR;
            action.place_x        = 2'd1;
            action.place_y        = 2'd3;
            action.high_a         = HALF_RESULT;
            action.twiddle        = 1'b1;
            action.twiddle_place  = 2'd1;
            action.twiddle_second = 1'b1;
          end
          4'd10: begin
            action.write_a        = 1'b1;
            action.word_a         = 2'd2;
            action.hold_ac        = 1'b1;
            action.hold_bd        = 1'b1;
            action.hold_branch    = 1'b1;
            action.single         = 1'b1;
            action.operand        = OPERAND_SHIFT;
            action.place_x        = 2'd0;
            action.low_a          = HALF_TRIVIAL;
            action.high_a         = HALF_RESULT;
            action.twiddle        = 1'b1;
            action.twiddle_place  = 2'd3;
            action.twiddle_second = 1'b1;
          end
          4'd11: begin
            action.write_a        = 1'b1;
            action.word_a         = 2'd1;
            action.read_b         = 1'b1;
            action.word_b         = 2'd3;
            action.capture        = 1'b1;
            action.capture_branch = 1'b1;
            action.capture_slot   = 2'd0;
            action.operand        = OPERAND_SINGLE;
            action.place_x        = 2'd2;
            action.low_a          = HALF_RESULT;
            action.twiddle        = 1'b1;
            action.twiddle_place  = 2'd2;
          end
          default: begin
          end
        endcase
      end

      // Passes 1 to 3: each group holds two butterflies across four words
      MIDDLE: begin
        case (phase)
          4'd0: begin
            action.read_a         = 1'b1;
            action.word_a         = 2'd0;
          end
          4'd2: begin
            action.read_a         = 1'b1;
            action.word_a         = 2'd1;
            action.capture        = 1'b1;
            action.capture_branch = 1'b0;
            action.capture_slot   = 2'd0;
          end
          4'd4: begin
            action.read_a         = 1'b1;
            action.word_a         = 2'd2;
            action.capture        = 1'b1;
            action.capture_branch = 1'b0;
            action.capture_slot   = 2'd1;
          end
          4'd6: begin
            action.read_a         = 1'b1;
            action.word_a         = 2'd3;
            action.read_b         = 1'b1;
            action.word_b         = 2'd0;
            action.capture        = 1'b1;
            action.capture_branch = 1'b0;
            action.capture_slot   = 2'd2;
          end
          4'd7: begin
            action.hold_ac        = 1'b1;
          end
          4'd8: begin
            action.read_b         = 1'b1;
            action.word_b         = 2'd1;
            action.capture        = 1'b1;
            action.capture_branch = 1'b1;
            action.capture_slot   = 2'd0;
            action.hold_bd        = 1'b1;
            action.hold_branch    = 1'b0;
          end
          4'd9: begin
            action.operand        = OPERAND_PAIR;
            action.place_x        = 2'd1;
            action.place_y        = 2'd1;
            action.twiddle        = 1'b1;
            action.twiddle_place  = 2'd1;
          end
          4'd10: begin
            action.read_b         = 1'b1;
            action.word_b         = 2'd2;
            action.capture        = 1'b1;
            action.capture_branch = 1'b1;
            action.capture_slot   = 2'd1;
            action.operand        = OPERAND_SHIFT;
            action.place_x        = 2'd0;
            action.place_y        = 2'd0;
            action.low_a          = HALF_TRIVIAL;
            action.high_a         = HALF_TRIVIAL;
            action.twiddle        = 1'b1;
            action.twiddle_place  = 2'd1;
          end
          4'd11: begin
            action.write_a        = 1'b1;
            action.word_a         = 2'd0;
            action.operand        = OPERAND_PAIR;
            action.place_x        = 2'd2;
            action.place_y        = 2'd2;
            action.low_a          = HALF_RESULT;
            action.twiddle        = 1'b1;
            action.twiddle_place  = 2'd2;
          end
          default: begin
          end
        endcase
      end

      // Pass 4: every twiddle is 1, and the taps are squared for their power.
      // Words 0 and 2 are read first, so that a + c and a - c are ready a
      // cycle before b + d and b - d.
      default: begin
        case (phase)
          4'd0: begin
            action.read_a         = 1'b1;
            action.word_a         = 2'd0;
          end
          4'd1: begin
            action.read_a         = 1'b1;
            action.word_a         = 2'd2;
          end
          4'd2: begin
            action.read_a         = 1'b1;
            action.word_a         = 2'd1;
            action.capture        = 1'b1;
            action.capture_branch = 1'b0;
            action.capture_slot   = 2'd0;
          end
          4'd3: begin
            action.read_a         = 1'b1;
            action.word_a         = 2'd3;
            action.capture        = 1'b1;
            action.capture_branch = 1'b0;
            action.capture_slot   = 2'd2;
          end
          4'd4: begin
            action.capture        = 1'b1;
            action.capture_branch = 1'b0;
            action.capture_slot   = 2'd1;
            action.hold_ac        = 1'b1;
          end
          4'd5: begin
            action.read_b         = 1'b1;
            action.word_b         = 2'd0;
            action.hold_bd        = 1'b1;
            action.hold_branch    = 1'b0;
          end
          4'd6: begin
            action.read_b         = 1'b1;
            action.word_b         = 2'd2;
            action.operand        = OPERAND_PAIR;
            action.round          = 1'b1;
            action.place_x        = 2'd0;
            action.place_y        = 2'd0;
            action.low_a          = HALF_TRIVIAL;
            action.high_a         = HALF_TRIVIAL;
          end
          4'd7: begin
            action.read_b         = 1'b1;
            action.word_b         = 2'd1;
            action.write_a        = 1'b1;
            action.word_a         = 2'd0;
            action.capture        = 1'b1;
            action.capture_branch = 1'b1;
            action.capture_slot   = 2'd0;
            action.operand        = OPERAND_PAIR;
            action.round          = 1'b1;
            action.place_x        = 2'd1;
            action.place_y        = 2'd1;
            action.low_a          = HALF_TRIVIAL;
            action.high_a         = HALF_TRIVIAL;
          end
          4'd8: begin
            action.read_b         = 1'b1;
            action.word_b         = 2'd3;
            action.write_a        = 1'b1;
            action.word_a         = 2'd1;
            action.capture        = 1'b1;
            action.capture_branch = 1'b1;
            action.capture_slot   = 2'd2;
            action.operand        = OPERAND_PAIR;
            action.round          = 1'b1;
            action.place_x        = 2'd2;
            action.place_y        = 2'd2;
            action.low_a          = HALF_TRIVIAL;
            action.high_a         = HALF_TRIVIAL;
            action.tap            = 1'b1;
            action.tap_branch     = 1'b0;
            action.tap_slot       = 2'd0;
          end
          4'd9: begin
            action.write_a        = 1'b1;
            action.word_a         = 2'd2;
            action.capture        = 1'b1;
            action.capture_branch = 1'b1;
            action.capture_slot   = 2'd1;
            action.hold_ac        = 1'b1;
            action.operand        = OPERAND_PAIR;
            action.round          = 1'b1;
            action.place_x        = 2'd3;
            action.place_y        = 2'd3;
            action.low_a          = HALF_TRIVIAL;
            action.high_a         = HALF_TRIVIAL;
            action.tap            = 1'b1;
            action.tap_branch     = 1'b0;
            action.tap_slot       = 2'd1;
          end
          4'd10: begin
            action.write_a        = 1'b1;
            action.word_a         = 2'd3;
            action.hold_bd        = 1'b1;
            action.hold_branch    = 1'b1;
            action.tap            = 1'b1;
            action.tap_branch     = 1'b0;
            action.tap_slot       = 2'd2;
          end
          default: begin
          end
        endcase
      end
    endcase
    return action;
  endfunction

  // Events of the groups that started in the period before
  function automatic event_t previous_events(input kind_t kind, input logic [3:0] phase);
    event_t action;
    action = '0;
    case (kind)

      FIRST: begin
        case (phase)
          4'd0: begin
            action.operand        = OPERAND_PAIR;
            action.place_x        = 2'd1;
            action.place_y        = 2'd3;
            action.high_a         = HALF_RESULT;
            action.twiddle        = 1'b1;
            action.twiddle_place  = 2'd1;
          end
          4'd1: begin
            action.write_a        = 1'b1;
            action.word_a         = 2'd3;
            action.hold_ac        = 1'b1;
            action.hold_bd        = 1'b1;
            action.hold_branch    = 1'b1;
            action.single         = 1'b1;
            action.operand        = OPERAND_SHIFT;
            action.place_x        = 2'd0;
            action.low_b          = HALF_TRIVIAL;
            action.high_b         = HALF_RESULT;
            action.twiddle        = 1'b1;
            action.twiddle_place  = 2'd3;
          end
          4'd2: begin
            action.write_b        = 1'b1;
            action.word_b         = 2'd0;
            action.operand        = OPERAND_SINGLE;
            action.place_x        = 2'd2;
            action.low_b          = HALF_RESULT;
            action.twiddle        = 1'b1;
            action.twiddle_place  = 2'd2;
            action.twiddle_second = 1'b1;
          end
          4'd3: begin
            action.operand        = OPERAND_PAIR;
            action.place_x        = 2'd1;
            action.place_y        = 2'd3;
            action.high_b         = HALF_RESULT;
            action.twiddle        = 1'b1;
            action.twiddle_place  = 2'd1;
            action.twiddle_second = 1'b1;
          end
          4'd4: begin
            action.write_b        = 1'b1;
            action.word_b         = 2'd2;
            action.operand        = OPERAND_SHIFT;
            action.place_x        = 2'd0;
            action.low_b          = HALF_TRIVIAL;
            action.high_b         = HALF_RESULT;
            action.twiddle        = 1'b1;
            action.twiddle_place  = 2'd3;
            action.twiddle_second = 1'b1;
          end
          4'd5: begin
            action.write_b        = 1'b1;
            action.word_b         = 2'd1;
            action.low_b          = HALF_RESULT;
          end
          4'd6: begin
            action.high_b         = HALF_RESULT;
          end
          4'd7: begin
            action.write_b        = 1'b1;
            action.word_b         = 2'd3;
          end
          default: begin
          end
        endcase
      end

      MIDDLE: begin
        case (phase)
          4'd0: begin
            action.read_b         = 1'b1;
            action.word_b         = 2'd3;
            action.capture        = 1'b1;
            action.capture_branch = 1'b1;
            action.capture_slot   = 2'd2;
            action.operand        = OPERAND_SHIFT;
            action.high_a         = HALF_RESULT;
            action.twiddle        = 1'b1;
            action.twiddle_place  = 2'd2;
          end
          4'd1: begin
            action.write_a        = 1'b1;
            action.word_a         = 2'd1;
            action.hold_ac        = 1'b1;
            action.operand        = OPERAND_PAIR;
            action.place_x        = 2'd3;
            action.place_y        = 2'd3;
            action.low_a          = HALF_RESULT;
            action.twiddle        = 1'b1;
            action.twiddle_place  = 2'd3;
          end
          4'd2: begin
            action.hold_bd        = 1'b1;
            action.hold_branch    = 1'b1;
            action.operand        = OPERAND_SHIFT;
            action.high_a         = HALF_RESULT;
            action.twiddle        = 1'b1;
            action.twiddle_place  = 2'd3;
          end
          4'd3: begin
            action.write_a        = 1'b1;
            action.word_a         = 2'd2;
            action.operand        = OPERAND_PAIR;
            action.place_x        = 2'd1;
            action.place_y        = 2'd1;
            action.low_a          = HALF_RESULT;
            action.twiddle        = 1'b1;
            action.twiddle_place  = 2'd1;
          end
          4'd4: begin
            action.operand        = OPERAND_SHIFT;
            action.place_x        = 2'd0;
            action.place_y        = 2'd0;
            action.low_b          = HALF_TRIVIAL;
            action.high_b         = HALF_TRIVIAL;
            action.high_a         = HALF_RESULT;
            action.twiddle        = 1'b1;
            action.twiddle_place  = 2'd1;
          end
          4'd5: begin
            action.write_a        = 1'b1;
            action.word_a         = 2'd3;
            action.write_b        = 1'b1;
            action.word_b         = 2'd0;
            action.operand        = OPERAND_PAIR;
            action.place_x        = 2'd2;
            action.place_y        = 2'd2;
            action.low_b          = HALF_RESULT;
            action.twiddle        = 1'b1;
            action.twiddle_place  = 2'd2;
          end
          4'd6: begin
            action.operand        = OPERAND_SHIFT;
            action.high_b         = HALF_RESULT;
            action.twiddle        = 1'b1;
            action.twiddle_place  = 2'd2;
          end
          4'd7: begin
            action.write_b        = 1'b1;
            action.word_b         = 2'd1;
            action.operand        = OPERAND_PAIR;
            action.place_x        = 2'd3;
            action.place_y        = 2'd3;
            action.low_b          = HALF_RESULT;
            action.twiddle        = 1'b1;
            action.twiddle_place  = 2'd3;
          end
          4'd8: begin
            action.operand        = OPERAND_SHIFT;
            action.high_b         = HALF_RESULT;
            action.twiddle        = 1'b1;
            action.twiddle_place  = 2'd3;
          end
          4'd9: begin
            action.write_b        = 1'b1;
            action.word_b         = 2'd2;
            action.low_b          = HALF_RESULT;
          end
          4'd10: begin
            action.high_b         = HALF_RESULT;
          end
          4'd11: begin
            action.write_b        = 1'b1;
            action.word_b         = 2'd3;
          end
          default: begin
          end
        endcase
      end

      default: begin
        case (phase)
          4'd0, 4'd1, 4'd2, 4'd3: begin
            action.operand        = OPERAND_PAIR;
            action.round          = 1'b1;
            action.place_x        = 2'(phase);
            action.place_y        = 2'(phase);
            action.low_b          = HALF_TRIVIAL;
            action.high_b         = HALF_TRIVIAL;
            if (phase != 4'd0) begin
              action.write_b        = 1'b1;
              action.word_b         = 2'(phase - 4'd1);
            end
            if (phase == 4'd0) begin
              action.tap            = 1'b1;
              action.tap_branch     = 1'b0;
              action.tap_slot       = 2'd3;
            end else if (phase != 4'd1) begin
              action.tap            = 1'b1;
              action.tap_branch     = 1'b1;
              action.tap_slot       = 2'(phase - 4'd2);
            end
          end
          4'd4: begin
            action.write_b        = 1'b1;
            action.word_b         = 2'd3;
            action.tap            = 1'b1;
            action.tap_branch     = 1'b1;
            action.tap_slot       = 2'd2;
          end
          4'd5: begin
            action.tap            = 1'b1;
            action.tap_branch     = 1'b1;
            action.tap_slot       = 2'd3;
          end
          default: begin
          end
        endcase
      end
    endcase
    return action;
  endfunction

  // Word address of a slot: the slot number is inserted into the group
  // number at bit 7 in pass 0 and at bit 8 - 2s in pass s.
  function automatic logic [8:0] word_address(input logic [6:0] group,
                                              input logic [1:0] slot,
                                              input logic [2:0] pass);
    case (pass)
      3'd0:    word_address = {slot, group};
      3'd1:    word_address = {group[6], slot, group[5:0]};
      3'd2:    word_address = {group[6:4], slot, group[3:0]};
      3'd3:    word_address = {group[6:2], slot, group[1:0]};
      default: word_address = {group, slot};
    endcase
  endfunction

  // Twiddle exponent e 4^s of a butterfly output. In pass 0 the second
  // butterfly of a group has j = group + 128.
  function automatic logic [9:0] exponent_of(input logic [6:0] group,
                                             input logic       second,
                                             input logic [1:0] place,
                                             input logic [2:0] pass);
    logic [9:0] base;
    case (pass)
      3'd0:    base = {2'b00, second, group};
      3'd1:    base = {2'b00, group[5:0], 2'b00};
      3'd2:    base = {2'b00, group[3:0], 4'b0000};
      default: base = {2'b00, group[1:0], 6'b000000};
    endcase
    case (place)
      2'd1:    exponent_of = base;
      2'd2:    exponent_of = base << 1;
      2'd3:    exponent_of = base + (base << 1);
      default: exponent_of = '0;
    endcase
  endfunction

  // ==========================================================================
  // Control
  // ==========================================================================

  state_t      state;
  state_t      state_next;
  logic [2:0]  pass;
  logic [2:0]  pass_next;
  logic [3:0]  phase;
  logic [3:0]  phase_next;
  logic [7:0]  period;
  logic [7:0]  period_next;
  logic [2:0]  previous_pass;
  logic [2:0]  previous_pass_next;
  logic [6:0]  previous_group;
  logic [6:0]  previous_group_next;
  logic        previous_valid;
  logic        previous_valid_next;
  logic [1:0]  drain;
  logic        copy_advance;
  logic        copy_last;
  logic [9:0]  copy_element;
  logic [15:0] elapsed;

  logic [1:0]  mode;
  logic [1:0]  guard;
  logic [15:0] threshold;

  logic        period_end;

  assign period_end = phase == (pass == 3'd4 ? 4'd10 : 4'd11);

  always_comb begin
    state_next          = state;
    pass_next           = pass;
    phase_next          = phase;
    period_next         = period;
    previous_pass_next  = previous_pass;
    previous_group_next = previous_group;
    previous_valid_next = previous_valid;
    case (state)
      COPY: begin
        if (copy_advance && copy_last) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drain == 2'd2) begin
          state_next          = PASS;
          pass_next           = 3'd0;
          phase_next          = '0;
          period_next         = '0;
          previous_valid_next = 1'b0;
        end
      end
      PASS: begin
        phase_next = phase + 4'd1;
        if (period_end) begin
          phase_next          = '0;
          previous_pass_next  = pass;
          previous_group_next = period[6:0];
          previous_valid_next = !period[7];
          period_next         = period + 8'd1;
          if (period == 8'(LAST_GROUP) && pass < 3'd3) begin
            pass_next   = pass + 3'd1;
            period_next = '0;
          end
          if (period[7] && pass == 3'd3) begin
            pass_next   = 3'd4;
            period_next = '0;
          end
        end
        if (pass == 3'd4 && period[7] && phase == 4'd6) begin
          state_next = FINISH;
        end
      end
      FINISH: begin
        state_next = IDLE;
      end
      default: begin
      end
    endcase
    if (snap_req) begin
      state_next = COPY;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= IDLE;
      pass           <= '0;
      phase          <= '0;
      period         <= '0;
      previous_pass  <= '0;
      previous_group <= '0;
      previous_valid <= 1'b0;
      drain          <= '0;
    end else begin
      state          <= state_next;
      pass           <= pass_next;
      phase          <= phase_next;
      period         <= period_next;
      previous_pass  <= previous_pass_next;
      previous_group <= previous_group_next;
      previous_valid <= previous_valid_next;
      drain          <= state == DRAIN ? drain + 2'd1 : 2'd0;
    end
  end

  // Settings of the snapshot
  always_ff @(posedge clk) begin
    if (snap_req) begin
      mode      <= snap_mode;
      guard     <= snap_guard;
      threshold <= snap_threshold;
    end
  end

  // Cycles since the snapshot request
  always_ff @(posedge clk) begin
    if (snap_req) begin
      elapsed <= 16'd1;
    end else begin
      elapsed <= elapsed + 16'd1;
    end
  end

  // ==========================================================================
  // Snapshot copy
  // ==========================================================================

  // Element n reads word n[9:2] (plus 106 in mode 3) of bank {n[0], n[1]}
  // into sample {n[9:2], n[0], n[1]}. Word by word in grid order, every word
  // is read before a later symbol can rewrite it, whatever that symbol's
  // phase. Banks taken in the order 0 to 3 would fall into step with the
  // interpolator's reads, which move on one bank every six cycles, and stall
  // at each of them.
  typedef struct packed {
    logic       valid;
    logic       zero;
    logic [9:0] sample;
  } copy_token_t;

  function automatic logic [9:0] sample_of(input logic [9:0] element);
    return {element[9:2], element[0], element[1]};
  endfunction

  function automatic logic [3:0] copy_request(input logic [9:0] element, input logic [1:0] step_mode);
    logic [9:0] sample;
    logic       needed;
    sample = sample_of(element);
    case (step_mode)
      2'd1:    needed = sample < 10'd469;
      2'd2:    needed = sample < 10'd937;
      default: needed = 1'b1;
    endcase
    return needed ? 4'(1) << sample[1:0] : 4'd0;
  endfunction

  // Mode 3 takes the central 1,024 grid carriers, from grid index 424
  function automatic logic [8:0] copy_address(input logic [7:0] offset, input logic [1:0] step_mode);
    if (step_mode == 2'd1 || step_mode == 2'd2) begin
      return {1'b0, offset};
    end else begin
      return {1'b0, offset} + 9'd106;
    end
  endfunction

  copy_token_t copy_issued;
  copy_token_t copy_captured;
  logic        copy_granted;
  logic [9:0]  copy_following;

  assign copy_following = copy_element + 10'd1;
  assign copy_granted   = |(pilot_gnt_a & pilot_gnt_b);
  assign copy_advance   = (state == COPY) && (copy_granted || pilot_req == 4'd0);
  assign copy_last      = copy_element == 10'd1023;

  always_ff @(posedge clk) begin
    if (rst) begin
      pilot_req <= '0;
    end else if (snap_req) begin
      pilot_req <= copy_request(10'd0, snap_mode);
    end else if (copy_advance) begin
      pilot_req <= copy_last ? 4'd0 : copy_request(copy_following, mode);
    end else if (state != COPY) begin
      pilot_req <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (snap_req) begin
      copy_element <= '0;
      pilot_addr   <= copy_address(8'd0, snap_mode);
    end else if (copy_advance) begin
      copy_element <= copy_following;
      pilot_addr   <= copy_address(copy_following[9:2], mode);
    end
  end

  // Copy pipeline: request, macro, capture register
  always_ff @(posedge clk) begin
    if (rst || snap_req) begin
      copy_issued.valid   <= 1'b0;
      copy_captured.valid <= 1'b0;
    end else begin
      copy_issued.valid   <= copy_advance;
      copy_captured.valid <= copy_issued.valid;
    end
  end

  always_ff @(posedge clk) begin
    copy_issued.zero     <= pilot_req == 4'd0;
    copy_issued.sample   <= sample_of(copy_element);
    copy_captured.zero   <= copy_issued.zero;
    copy_captured.sample <= copy_issued.sample;
  end

  logic [23:0] pilot_a;
  logic [23:0] pilot_b;
  logic [31:0] copy_sample_a;
  logic [31:0] copy_sample_b;

  assign pilot_a = pilot_rdata_a[copy_captured.sample[1:0]];
  assign pilot_b = pilot_rdata_b[copy_captured.sample[1:0]];

  always_comb begin
    copy_sample_a = {{4{pilot_a[23]}}, pilot_a[23:12], {4{pilot_a[11]}}, pilot_a[11:0]};
    copy_sample_b = {{4{pilot_b[23]}}, pilot_b[23:12], {4{pilot_b[11]}}, pilot_b[11:0]};
    if (copy_captured.zero) begin
      copy_sample_a = '0;
      copy_sample_b = '0;
    end
  end

  // ==========================================================================
  // Event decode
  // ==========================================================================

  // Events are decoded from the next counter values and registered, so each
  // acts in the phase that its table gives.
  event_t      current_next;
  event_t      previous_next;
  event_t      events_next;
  // Bank fields act from events_next, the others from events
  // verilator lint_off UNUSEDSIGNAL
  event_t      events;
  // verilator lint_on UNUSEDSIGNAL
  logic [6:0]  group_a;
  logic [2:0]  pass_a;
  logic [6:0]  group_b;
  logic [2:0]  pass_b;
  logic [6:0]  twiddle_group;
  logic [2:0]  twiddle_pass;
  logic [6:0]  tap_group;
  logic [9:0]  tap_place;
  logic [9:0]  tap_next;
  logic [9:0]  tap_lo;

  always_comb begin
    current_next  = '0;
    previous_next = '0;
    if (state_next == PASS && !period_next[7]) begin
      current_next = current_events(kind_of(pass_next), phase_next);
    end
    if (state_next == PASS && previous_valid_next) begin
      previous_next = previous_events(kind_of(previous_pass_next), phase_next);
    end
    events_next             = current_next | previous_next;
    events_next.pair_bd     = events_next.hold_bd && !events_next.single;
    events_next.pair_direct = events_next.hold_bd || events_next.single;
  end

  always_comb begin
    if (current_next.read_a || current_next.write_a) begin
      group_a = period_next[6:0];
      pass_a  = pass_next;
    end else begin
      group_a = previous_group_next;
      pass_a  = previous_pass_next;
    end
    if (current_next.read_b || current_next.write_b) begin
      group_b = period_next[6:0];
      pass_b  = pass_next;
    end else begin
      group_b = previous_group_next;
      pass_b  = previous_pass_next;
    end
    if (current_next.twiddle) begin
      twiddle_group = period_next[6:0];
      twiddle_pass  = pass_next;
    end else begin
      twiddle_group = previous_group_next;
      twiddle_pass  = previous_pass_next;
    end
    tap_group = current_next.tap ? period_next[6:0] : previous_group_next;
  end

  // Place i of the last pass holds tap rev4(i). The two halves of a word are
  // places i and i + 512, which are taps d and d + 2.
  assign tap_place = {1'b0, tap_group, events_next.tap_slot};
  assign tap_next  = {tap_place[1:0], tap_place[3:2], tap_place[5:4], tap_place[7:6], tap_place[9:8]};

  always_ff @(posedge clk) begin
    if (rst || snap_req) begin
      events <= '0;
    end else begin
      events <= events_next;
    end
  end

  always_ff @(posedge clk) begin
    tap_lo <= tap_next;
  end

  // The tables of two periods never claim one resource in the same phase
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!((current_next.read_a || current_next.write_a) && (previous_next.read_a || previous_next.write_a)));
      assert (!((current_next.read_b || current_next.write_b) && (previous_next.read_b || previous_next.write_b)));
      assert (!(current_next.capture && previous_next.capture));
      assert (!((current_next.hold_ac || current_next.hold_bd) && (previous_next.hold_ac || previous_next.hold_bd)));
      assert (!(current_next.operand != OPERAND_KEEP && previous_next.operand != OPERAND_KEEP));
      assert (!(current_next.twiddle && previous_next.twiddle));
      assert (!(current_next.tap && previous_next.tap));
      assert (!((current_next.low_a != HALF_KEEP || current_next.high_a != HALF_KEEP)
                && (previous_next.low_a != HALF_KEEP || previous_next.high_a != HALF_KEEP)));
      assert (!((current_next.low_b != HALF_KEEP || current_next.high_b != HALF_KEEP)
                && (previous_next.low_b != HALF_KEEP || previous_next.high_b != HALF_KEEP)));
    end
  end

  // ==========================================================================
  // Staging and first butterfly level
  // ==========================================================================

  typedef struct packed {
    logic signed [16:0] re;
    logic signed [16:0] im;
  } partial_t;

  typedef struct packed {
    partial_t sum_ac;
    partial_t sum_bd;
    partial_t diff_ac;
    partial_t diff_bd;
  } butterfly_t;

  function automatic partial_t add_samples(input logic [31:0] x, input logic [31:0] y);
    add_samples.re = 17'(signed'(x[15:0])) + 17'(signed'(y[15:0]));
    add_samples.im = 17'(signed'(x[31:16])) + 17'(signed'(y[31:16]));
  endfunction

  function automatic partial_t subtract_samples(input logic [31:0] x, input logic [31:0] y);
    subtract_samples.re = 17'(signed'(x[15:0])) - 17'(signed'(y[15:0]));
    subtract_samples.im = 17'(signed'(x[31:16])) - 17'(signed'(y[31:16]));
  endfunction

  typedef struct packed {
    partial_t sum;
    partial_t difference;
  } pair_t;

  function automatic pair_t pair_of(input logic [31:0] x, input logic [31:0] y);
    pair_of.sum        = add_samples(x, y);
    pair_of.difference = subtract_samples(x, y);
  endfunction

  // Both banks can deliver a word in the same cycle, one to the staging
  // registers and one straight into the first level.
  logic [63:0] captured_word;
  logic [63:0] direct_word;
  logic [63:0] staged [3];

  assign captured_word = events.capture_branch ? work_rdata_b : work_rdata_a;
  assign direct_word   = events.hold_branch ? work_rdata_b : work_rdata_a;

  always_ff @(posedge clk) begin
    if (events.capture) begin
      staged[events.capture_slot] <= captured_word;
    end
  end

  // In passes 1 to 4 the low halves of the four words form one butterfly and
  // the high halves another. Their a + c and a - c are formed a cycle before
  // b + d and b - d by the same adders. In pass 0 the two halves of two words
  // form one butterfly, whose four partials are formed at once and taken by
  // both hold registers, so that each lane reads its own register.
  butterfly_t  hold_first;
  butterfly_t  hold_second;
  logic [31:0] low_x;
  logic [31:0] low_y;
  logic [31:0] high_x;
  logic [31:0] high_y;
  pair_t       low_pair;
  pair_t       high_pair;

  // Each input select is a register of its own to keep its fanout direct
  assign low_x  = events.pair_bd ? staged[1][31:0] : staged[0][31:0];
  assign high_y = events.pair_direct ? direct_word[63:32] : staged[2][63:32];

  always_comb begin
    if (events.single) begin
      low_y  = staged[0][63:32];
      high_x = direct_word[31:0];
    end else if (events.pair_bd) begin
      low_y  = direct_word[31:0];
      high_x = staged[1][63:32];
    end else begin
      low_y  = staged[2][31:0];
      high_x = staged[0][63:32];
    end
  end

  assign low_pair  = pair_of(low_x, low_y);
  assign high_pair = pair_of(high_x, high_y);

  always_ff @(posedge clk) begin
    if (events.hold_ac) begin
      hold_first.sum_ac   <= low_pair.sum;
      hold_first.diff_ac  <= low_pair.difference;
      hold_second.sum_ac  <= events.single ? low_pair.sum : high_pair.sum;
      hold_second.diff_ac <= events.single ? low_pair.difference : high_pair.difference;
    end
    if (events.hold_bd) begin
      hold_first.sum_bd   <= events.single ? high_pair.sum : low_pair.sum;
      hold_first.diff_bd  <= events.single ? high_pair.difference : low_pair.difference;
      hold_second.sum_bd  <= high_pair.sum;
      hold_second.diff_bd <= high_pair.difference;
    end
  end

  // ==========================================================================
  // Second butterfly level
  // ==========================================================================

  typedef struct packed {
    logic signed [17:0] re;
    logic signed [17:0] im;
  } value_t;

  // Output k takes the sums for even k and the differences, with b - d
  // turned by j, for odd k
  function automatic value_t second_level(input butterfly_t x, input logic [1:0] place);
    logic signed [17:0] base_re;
    logic signed [17:0] base_im;
    logic signed [17:0] other_re;
    logic signed [17:0] other_im;
    if (place[0]) begin
      base_re  = 18'(x.diff_ac.re);
      base_im  = 18'(x.diff_ac.im);
      other_re = 18'(x.diff_bd.im);
      other_im = 18'(x.diff_bd.re);
    end else begin
      base_re  = 18'(x.sum_ac.re);
      base_im  = 18'(x.sum_ac.im);
      other_re = 18'(x.sum_bd.re);
      other_im = 18'(x.sum_bd.im);
    end
    second_level.re = (place[1] ^ place[0]) ? base_re - other_re : base_re + other_re;
    second_level.im = place[1] ? base_im - other_im : base_im + other_im;
  endfunction

  // A twiddle of 1 leaves sat_16(round_16(t 16384)), which is t / 4 rounded
  function automatic logic signed [15:0] saturate(input logic signed [17:0] x);
    if (x > 18'sd32767) begin
      return 16'sh7fff;
    end else if (x < -18'sd32768) begin
      return 16'sh8000;
    end else begin
      return x[15:0];
    end
  endfunction

  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [31:0] trivial(input value_t t);
    logic signed [18:0] re;
    logic signed [18:0] im;
    re = (19'(t.re) + 19'sd2) >>> 2;
    im = (19'(t.im) + 19'sd2) >>> 2;
    return {saturate(im[17:0]), saturate(re[17:0])};
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  value_t      lane_x;
  value_t      lane_y;
  logic [31:0] trivial_x;
  logic [31:0] trivial_y;

  assign lane_x    = second_level(hold_first, events.place_x);
  assign lane_y    = second_level(hold_second, events.place_y);
  assign trivial_x = trivial(lane_x);
  assign trivial_y = trivial(lane_y);

  // ==========================================================================
  // Twiddle and product
  // ==========================================================================

  logic [9:0]  exponent;
  logic [14:0] twiddle_re;
  logic [14:0] twiddle_im;
  logic        twiddle_re_negative;
  logic        twiddle_im_negative;

  // The exponent is valid in the cycle in which its operand is taken
  always_ff @(posedge clk) begin
    if (events_next.twiddle) begin
      exponent <= exponent_of(twiddle_group, events_next.twiddle_second,
                              events_next.twiddle_place, twiddle_pass);
    end
  end

  ceq_transform_twiddle twiddle (
    .exponent       (exponent),
    .real_magnitude (twiddle_re),
    .imag_magnitude (twiddle_im),
    .real_negative  (twiddle_re_negative),
    .imag_negative  (twiddle_im_negative)
  );

  logic [31:0] result;
  logic [31:0] power_lo;
  logic [31:0] power_hi;

  ceq_transform_product product (
    .clk          (clk),
    .operand      (events.operand),
    .square       (events.round),
    .lane_x_re    (lane_x.re),
    .lane_x_im    (lane_x.im),
    .lane_y_re    (lane_y.re),
    .lane_y_im    (lane_y.im),
    .tap_x        (trivial_x),
    .tap_y        (trivial_y),
    .twiddle_re   (twiddle_re),
    .twiddle_im   (twiddle_im),
    .negative_re  (twiddle_re_negative),
    .negative_im  (twiddle_im_negative),
    .result       (result),
    .power_first  (power_lo),
    .power_second (power_hi)
  );

  // ==========================================================================
  // Work bank requests
  // ==========================================================================

  // The write data registers of the ports also pair the halves of a word:
  // each half is loaded when its sample is ready, and the word is written in
  // the phase after the second.
  function automatic logic [31:0] half_data(input half_t source, input logic [31:0] kept,
                                            input logic [31:0] product_result,
                                            input logic [31:0] rounded);
    case (source)
      HALF_RESULT:  half_data = product_result;
      HALF_TRIVIAL: half_data = rounded;
      default:      half_data = kept;
    endcase
  endfunction

  logic       copy_write;
  logic [1:0] copy_mask;
  logic       read_a;
  logic       read_b;
  logic       write_a;
  logic       write_b;

  assign copy_write = copy_captured.valid;
  assign copy_mask  = copy_captured.sample[9] ? 2'b10 : 2'b01;
  assign read_a     = events_next.read_a;
  assign read_b     = events_next.read_b;
  assign write_a    = events_next.write_a;
  assign write_b    = events_next.write_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      work_req_a <= 1'b0;
      work_we_a  <= 1'b0;
      work_req_b <= 1'b0;
      work_we_b  <= 1'b0;
    end else begin
      work_req_a <= read_a | ((write_a | copy_write) & ~snap_req);
      work_we_a  <= (write_a | copy_write) & ~snap_req;
      work_req_b <= read_b | ((write_b | copy_write) & ~snap_req);
      work_we_b  <= (write_b | copy_write) & ~snap_req;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_write) begin
      work_addr_a  <= copy_captured.sample[8:0];
      work_addr_b  <= copy_captured.sample[8:0];
      work_wmask_a <= copy_mask;
      work_wmask_b <= copy_mask;
    end else begin
      work_addr_a  <= word_address(group_a, events_next.word_a, pass_a);
      work_addr_b  <= word_address(group_b, events_next.word_b, pass_b);
      work_wmask_a <= 2'b11;
      work_wmask_b <= 2'b11;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_write) begin
      work_wdata_a <= {copy_sample_a, copy_sample_a};
      work_wdata_b <= {copy_sample_b, copy_sample_b};
    end else begin
      work_wdata_a <= {half_data(events.high_a, work_wdata_a[63:32], result, trivial_y),
                       half_data(events.low_a, work_wdata_a[31:0], result, trivial_x)};
      work_wdata_b <= {half_data(events.high_b, work_wdata_b[63:32], result, trivial_y),
                       half_data(events.low_b, work_wdata_b[31:0], result, trivial_x)};
    end
  end

  // ==========================================================================
  // Tap search and filter choice
  // ==========================================================================

  logic [23:0] search_taps_a;
  logic [23:0] search_taps_b;

  ceq_transform_tap_search tap_search (
    .clk       (clk),
    .clear     (snap_req),
    .valid     (events.tap),
    .branch    (events.tap_branch),
    .power_lo  (power_lo),
    .power_hi  (power_hi),
    .tap_lo    (tap_lo),
    .threshold (threshold),
    .guard     (guard),
    .taps_a    (search_taps_a),
    .taps_b    (search_taps_b)
  );

  // Results
  always_ff @(posedge clk) begin
    if (rst) begin
      tap_done     <= 1'b0;
      taps_a       <= '0;
      taps_b       <= '0;
      tap_filter_a <= '0;
      tap_filter_b <= '0;
      ir_cycles    <= '0;
    end else begin
      tap_done <= 1'b0;
      if (state == FINISH && !snap_req) begin
        tap_done     <= 1'b1;
        taps_a       <= search_taps_a;
        taps_b       <= search_taps_b;
        tap_filter_a <= search_taps_a[23:22];
        tap_filter_b <= search_taps_b[23:22];
        ir_cycles    <= elapsed + 16'd1;
      end
    end
  end

endmodule
