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
  input  logic [1:0]       snap_next_phase,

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

  // A pass reads and writes 512 words a branch. Branch A reads in slots 0 to 3
  // of every 8 cycles and branch B in slots 4 to 7. A word is written back
  // WRITE_DELAY cycles after it was read, which puts the writes of each bank
  // into the slots in which the other bank reads.
  localparam int            PASS_WORDS  = 1024;
  localparam int            WRITE_DELAY = 12;
  localparam logic [10:0]   PASS_LAST   = 11'(PASS_WORDS + WRITE_DELAY - 1);

  localparam logic [10:0]   CAPTURE_DELAY   = 11'd2;
  localparam logic [10:0]   HOLD_DELAY      = 11'd3;
  localparam logic [10:0]   TWIDDLE_DELAY   = 11'd6;
  localparam logic [10:0]   BUTTERFLY_DELAY = 11'd7;
  localparam logic [10:0]   RESULT_DELAY    = 11'd11;

  typedef enum logic [2:0] {
    IDLE,
    COPY,
    DRAIN,
    PASS,
    FINISH
  } state_t;

  typedef struct packed {
    logic       valid;
    logic       branch;
    logic [6:0] group;
    logic [1:0] slot;
  } slot_t;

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

  function automatic slot_t schedule(input logic [10:0] cycle, input logic [10:0] delay);
    logic [10:0] index;
    index           = cycle - delay;
    schedule.valid  = cycle >= delay && index < 11'(PASS_WORDS);
    schedule.branch = index[2];
    schedule.group  = index[9:3];
    schedule.slot   = index[1:0];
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

  // ==========================================================================
  // Control
  // ==========================================================================

  state_t      state;
  state_t      state_next;
  logic [2:0]  pass;
  logic [2:0]  pass_next;
  logic [10:0] cycle;
  logic [10:0] cycle_next;
  logic        copy_advance;
  logic        copy_last;
  logic [9:0]  copy_element;
  logic [15:0] elapsed;

  logic [1:0]  mode;
  logic [1:0]  guard;
  logic [15:0] threshold;
  logic [1:0]  first_bank;

  always_comb begin
    state_next = state;
    pass_next  = pass;
    cycle_next = cycle + 11'd1;
    case (state)
      COPY: begin
        cycle_next = '0;
        if (copy_advance && copy_last) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (cycle == 11'd2) begin
          state_next = PASS;
          pass_next  = 3'd0;
          cycle_next = '0;
        end
      end
      PASS: begin
        if (cycle == PASS_LAST) begin
          cycle_next = '0;
          if (pass == 3'd4) begin
            state_next = FINISH;
          end else begin
            pass_next = pass + 3'd1;
          end
        end
      end
      FINISH: begin
        if (cycle == 11'd1) begin
          state_next = IDLE;
        end
      end
      default: begin
        cycle_next = '0;
      end
    endcase
    if (snap_req) begin
      state_next = COPY;
      cycle_next = '0;
    end
  end

  logic first_pass;
  logic last_pass;

  // The pass flags fan out to every butterfly and product, so they are
  // decoded ahead and registered
  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      pass       <= '0;
      cycle      <= '0;
      first_pass <= 1'b1;
      last_pass  <= 1'b0;
    end else begin
      state      <= state_next;
      pass       <= pass_next;
      cycle      <= cycle_next;
      first_pass <= pass_next == 3'd0;
      last_pass  <= pass_next == 3'd4;
    end
  end

  // Settings of the snapshot
  always_ff @(posedge clk) begin
    if (snap_req) begin
      mode       <= snap_mode;
      guard      <= snap_guard;
      threshold  <= snap_threshold;
      first_bank <= snap_next_phase;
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

  // Element n copies bank (first_bank + n[9:8]) at word base + n[7:0] into
  // sample 4 n[7:0] + bank. The bank of the next symbol goes first, so every
  // word is read before the extractor rewrites it.
  typedef struct packed {
    logic       valid;
    logic       zero;
    logic [1:0] bank;
    logic [9:0] sample;
  } copy_token_t;

  function automatic logic [1:0] copy_bank(input logic [1:0] round, input logic [1:0] start_bank);
    return start_bank + round;
  endfunction

  function automatic logic [3:0] copy_request(input logic [9:0] element,
                                              input logic [1:0] step_mode,
                                              input logic [1:0] start_bank);
    logic [1:0]  bank;
    logic [10:0] sample;
    logic        needed;
    bank   = copy_bank(element[9:8], start_bank);
    sample = {1'b0, element[7:0], bank};
    case (step_mode)
      2'd1:    needed = sample < 11'd469;
      2'd2:    needed = sample < 11'd937;
      default: needed = 1'b1;
    endcase
    return needed ? 4'(1) << bank : 4'd0;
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
  logic [1:0]  copy_current_bank;

  assign copy_following    = copy_element + 10'd1;
  assign copy_current_bank = copy_bank(copy_element[9:8], first_bank);
  assign copy_granted      = |(pilot_gnt_a & pilot_gnt_b);
  assign copy_advance      = (state == COPY) && (copy_granted || pilot_req == 4'd0);
  assign copy_last         = copy_element == 10'd1023;

  always_ff @(posedge clk) begin
    if (rst) begin
      pilot_req <= '0;
    end else if (snap_req) begin
      pilot_req <= copy_request(10'd0, snap_mode, snap_next_phase);
    end else if (copy_advance) begin
      pilot_req <= copy_last ? 4'd0 : copy_request(copy_following, mode, first_bank);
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
      pilot_addr   <= copy_address(copy_following[7:0], mode);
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
    copy_issued.bank     <= copy_current_bank;
    copy_issued.sample   <= {copy_element[7:0], copy_current_bank};
    copy_captured.zero   <= copy_issued.zero;
    copy_captured.bank   <= copy_issued.bank;
    copy_captured.sample <= copy_issued.sample;
  end

  logic [23:0] pilot_a;
  logic [23:0] pilot_b;
  logic [31:0] copy_sample_a;
  logic [31:0] copy_sample_b;

  assign pilot_a = pilot_rdata_a[copy_captured.bank];
  assign pilot_b = pilot_rdata_b[copy_captured.bank];

  always_comb begin
    copy_sample_a = {{4{pilot_a[23]}}, pilot_a[23:12], {4{pilot_a[11]}}, pilot_a[11:0]};
    copy_sample_b = {{4{pilot_b[23]}}, pilot_b[23:12], {4{pilot_b[11]}}, pilot_b[11:0]};
    if (copy_captured.zero) begin
      copy_sample_a = '0;
      copy_sample_b = '0;
    end
  end

  // ==========================================================================
  // Pass datapath
  // ==========================================================================

  // Each stage uses only some fields of its slot
  // verilator lint_off UNUSEDSIGNAL
  slot_t capture_slot;
  slot_t hold_slot;
  slot_t twiddle_slot;
  slot_t result_slot;
  // verilator lint_on UNUSEDSIGNAL

  // Stage slots are decoded one cycle ahead from the next cycle count
  always_ff @(posedge clk) begin
    capture_slot   <= schedule(cycle_next, CAPTURE_DELAY);
    hold_slot      <= schedule(cycle_next, HOLD_DELAY);
    twiddle_slot   <= schedule(cycle_next, TWIDDLE_DELAY);
    result_slot    <= schedule(cycle_next, RESULT_DELAY);
  end

  // Read words
  logic [63:0] read_word;
  logic [63:0] staged [3];

  always_ff @(posedge clk) begin
    read_word <= capture_slot.branch ? work_rdata_b : work_rdata_a;
  end

  always_ff @(posedge clk) begin
    if (state == PASS && hold_slot.valid && hold_slot.slot != 2'd3) begin
      staged[hold_slot.slot] <= read_word;
    end
  end

  // First butterfly level. In pass 0 the two halves of a word (samples i and
  // i + 512) belong to one butterfly; in later passes each half of the four
  // words forms a butterfly of its own.
  function automatic partial_t add_samples(input logic [31:0] x, input logic [31:0] y);
    add_samples.re = 17'(signed'(x[15:0])) + 17'(signed'(y[15:0]));
    add_samples.im = 17'(signed'(x[31:16])) + 17'(signed'(y[31:16]));
  endfunction

  function automatic partial_t subtract_samples(input logic [31:0] x, input logic [31:0] y);
    subtract_samples.re = 17'(signed'(x[15:0])) - 17'(signed'(y[15:0]));
    subtract_samples.im = 17'(signed'(x[31:16])) - 17'(signed'(y[31:16]));
  endfunction

  function automatic butterfly_t first_level(input logic [31:0] a, input logic [31:0] b,
                                             input logic [31:0] c, input logic [31:0] d);
    first_level.sum_ac  = add_samples(a, c);
    first_level.sum_bd  = add_samples(b, d);
    first_level.diff_ac = subtract_samples(a, c);
    first_level.diff_bd = subtract_samples(b, d);
  endfunction

  logic [63:0] word0;
  logic [63:0] word1;
  logic [63:0] word2;
  logic [63:0] word3;
  butterfly_t  hold_first;
  butterfly_t  hold_second;

  assign word0 = staged[0];
  assign word1 = staged[1];
  assign word2 = staged[2];
  assign word3 = read_word;

  always_ff @(posedge clk) begin
    if (state == PASS && hold_slot.valid && hold_slot.slot == 2'd3) begin
      if (first_pass) begin
        hold_first  <= first_level(word0[31:0], word2[31:0], word0[63:32], word2[63:32]);
        hold_second <= first_level(word1[31:0], word3[31:0], word1[63:32], word3[63:32]);
      end else begin
        hold_first  <= first_level(word0[31:0], word1[31:0], word2[31:0], word3[31:0]);
        hold_second <= first_level(word0[63:32], word1[63:32], word2[63:32], word3[63:32]);
      end
    end
  end

  // Second butterfly level, output k of one butterfly
  typedef struct packed {
    logic signed [17:0] re;
    logic signed [17:0] im;
  } butterfly_out_t;

  // Output k takes the sums for even k and the differences, with b - d
  // turned by j, for odd k
  typedef struct packed {
    logic second;
    logic odd;
    logic subtract_re;
    logic subtract_im;
  } select_t;

  function automatic select_t output_select(input logic second, input logic [1:0] k);
    output_select.second      = second;
    output_select.odd         = k[0];
    output_select.subtract_re = k[1] ^ k[0];
    output_select.subtract_im = k[1];
  endfunction

  function automatic butterfly_out_t second_level(input butterfly_t x, input logic odd,
                                                 input logic subtract_re, input logic subtract_im);
    logic signed [17:0] base_re;
    logic signed [17:0] base_im;
    logic signed [17:0] other_re;
    logic signed [17:0] other_im;
    if (odd) begin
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
    second_level.re = subtract_re ? base_re - other_re : base_re + other_re;
    second_level.im = subtract_im ? base_im - other_im : base_im + other_im;
  endfunction

  // Pass 0 writes outputs 0 and 2 of one butterfly, then 1 and 3, into a word;
  // later passes write output k of both butterflies. The selects fan out
  // widely, so they are decoded a cycle ahead.
  // verilator lint_off UNUSEDSIGNAL
  slot_t          butterfly_next;
  // verilator lint_on UNUSEDSIGNAL
  select_t        select_lo;
  select_t        select_hi;
  butterfly_out_t butterfly_lo;
  butterfly_out_t butterfly_hi;

  assign butterfly_next = schedule(cycle_next, BUTTERFLY_DELAY);

  always_ff @(posedge clk) begin
    if (pass_next == 3'd0) begin
      select_lo <= output_select(butterfly_next.slot[0], {1'b0, butterfly_next.slot[1]});
      select_hi <= output_select(butterfly_next.slot[0], {1'b1, butterfly_next.slot[1]});
    end else begin
      select_lo <= output_select(1'b0, butterfly_next.slot);
      select_hi <= output_select(1'b1, butterfly_next.slot);
    end
  end

  always_ff @(posedge clk) begin
    butterfly_lo <= second_level(select_lo.second ? hold_second : hold_first,
                                 select_lo.odd, select_lo.subtract_re, select_lo.subtract_im);
    butterfly_hi <= second_level(select_hi.second ? hold_second : hold_first,
                                 select_hi.odd, select_hi.subtract_re, select_hi.subtract_im);
  end

  // Twiddle exponents
  logic [9:0] exponent_lo;
  logic [9:0] exponent_hi;

  always_ff @(posedge clk) begin
    logic [9:0] j;
    logic [9:0] stride;
    j = {3'b000, twiddle_slot.group};
    case (pass)
      3'd1:    stride = {2'b00, twiddle_slot.group[5:0], 2'b00};
      3'd2:    stride = {2'b00, twiddle_slot.group[3:0], 4'b0000};
      3'd3:    stride = {2'b00, twiddle_slot.group[1:0], 6'b000000};
      default: stride = '0;
    endcase
    if (first_pass) begin
      case (twiddle_slot.slot)
        2'd0: begin
          exponent_lo <= '0;
          exponent_hi <= j << 1;
        end
        2'd1: begin
          exponent_lo <= '0;
          exponent_hi <= (j << 1) + 10'd256;
        end
        2'd2: begin
          exponent_lo <= j;
          exponent_hi <= j + (j << 1);
        end
        default: begin
          exponent_lo <= j + 10'd128;
          exponent_hi <= j + (j << 1) + 10'd384;
        end
      endcase
    end else begin
      case (twiddle_slot.slot)
        2'd0: begin
          exponent_lo <= '0;
          exponent_hi <= '0;
        end
        2'd1: begin
          exponent_lo <= stride;
          exponent_hi <= stride;
        end
        2'd2: begin
          exponent_lo <= stride << 1;
          exponent_hi <= stride << 1;
        end
        default: begin
          exponent_lo <= stride + (stride << 1);
          exponent_hi <= stride + (stride << 1);
        end
      endcase
    end
  end

  logic [14:0] twiddle_re_lo;
  logic [14:0] twiddle_im_lo;
  logic        twiddle_re_negative_lo;
  logic        twiddle_im_negative_lo;
  logic [14:0] twiddle_re_hi;
  logic [14:0] twiddle_im_hi;
  logic        twiddle_re_negative_hi;
  logic        twiddle_im_negative_hi;

  ceq_transform_twiddle twiddle_lo (
    .clk            (clk),
    .exponent       (exponent_lo),
    .real_magnitude (twiddle_re_lo),
    .imag_magnitude (twiddle_im_lo),
    .real_negative  (twiddle_re_negative_lo),
    .imag_negative  (twiddle_im_negative_lo)
  );

  ceq_transform_twiddle twiddle_hi (
    .clk            (clk),
    .exponent       (exponent_hi),
    .real_magnitude (twiddle_re_hi),
    .imag_magnitude (twiddle_im_hi),
    .real_negative  (twiddle_re_negative_hi),
    .imag_negative  (twiddle_im_negative_hi)
  );

  // Complex products, one for each half of the written word
  logic [63:0] product_word;
  logic [31:0] power_lo;
  logic [31:0] power_hi;

  ceq_transform_product product_lo (
    .clk           (clk),
    .last_pass     (last_pass),
    .value_re      (butterfly_lo.re),
    .value_im      (butterfly_lo.im),
    .twiddle_re    (twiddle_re_lo),
    .twiddle_im    (twiddle_im_lo),
    .negate_re     (twiddle_re_negative_lo),
    .negate_im     (twiddle_im_negative_lo),
    .result        (product_word[31:0]),
    .power         (power_lo)
  );

  ceq_transform_product product_hi (
    .clk           (clk),
    .last_pass     (last_pass),
    .value_re      (butterfly_hi.re),
    .value_im      (butterfly_hi.im),
    .twiddle_re    (twiddle_re_hi),
    .twiddle_im    (twiddle_im_hi),
    .negate_re     (twiddle_re_negative_hi),
    .negate_im     (twiddle_im_negative_hi),
    .result        (product_word[63:32]),
    .power         (power_hi)
  );

  // ==========================================================================
  // Work bank requests
  // ==========================================================================

  slot_t read_slot;
  slot_t write_slot;
  logic  read_a;
  logic  read_b;
  logic  write_a;
  logic  write_b;
  logic  copy_write;
  logic  [8:0] read_address;
  logic  [8:0] write_address;
  logic  [1:0] copy_mask;

  assign read_slot     = schedule(cycle_next, 11'd0);
  assign write_slot    = result_slot;
  assign read_a        = state_next == PASS && read_slot.valid && !read_slot.branch;
  assign read_b        = state_next == PASS && read_slot.valid && read_slot.branch;
  assign write_a       = state == PASS && write_slot.valid && !write_slot.branch;
  assign write_b       = state == PASS && write_slot.valid && write_slot.branch;
  assign copy_write    = copy_captured.valid;
  assign read_address  = word_address(read_slot.group, read_slot.slot, pass_next);
  assign write_address = word_address(write_slot.group, write_slot.slot, pass);
  assign copy_mask     = copy_captured.sample[9] ? 2'b10 : 2'b01;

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
      work_wdata_a <= {copy_sample_a, copy_sample_a};
      work_wdata_b <= {copy_sample_b, copy_sample_b};
    end else begin
      work_addr_a  <= read_a ? read_address : write_address;
      work_addr_b  <= read_b ? read_address : write_address;
      work_wmask_a <= 2'b11;
      work_wmask_b <= 2'b11;
      work_wdata_a <= product_word;
      work_wdata_b <= product_word;
    end
  end

  // ==========================================================================
  // Tap search and filter choice
  // ==========================================================================

  // Place i of the last pass holds tap rev4(i). The two halves of a word are
  // places i and i + 512, which are taps d and d + 2.
  logic [9:0]  place;
  logic [9:0]  tap;
  logic        search_a;
  logic        search_b;
  logic [23:0] search_taps_a;
  logic [23:0] search_taps_b;

  logic        search_valid;
  logic        search_branch;
  logic [8:0]  search_word;

  // The tap power follows the written word by one cycle
  always_ff @(posedge clk) begin
    if (rst || snap_req) begin
      search_valid <= 1'b0;
    end else begin
      search_valid <= state == PASS && last_pass && result_slot.valid;
    end
  end

  always_ff @(posedge clk) begin
    search_branch <= result_slot.branch;
    search_word   <= {result_slot.group, result_slot.slot};
  end

  assign place    = {1'b0, search_word};
  assign tap      = {place[1:0], place[3:2], place[5:4], place[7:6], place[9:8]};
  assign search_a = search_valid && !search_branch;
  assign search_b = search_valid && search_branch;

  ceq_transform_tap_search tap_search_a (
    .clk       (clk),
    .clear     (snap_req),
    .valid     (search_a),
    .power_lo  (power_lo),
    .power_hi  (power_hi),
    .tap_lo    (tap),
    .threshold (threshold),
    .guard     (guard),
    .taps      (search_taps_a)
  );

  ceq_transform_tap_search tap_search_b (
    .clk       (clk),
    .clear     (snap_req),
    .valid     (search_b),
    .power_lo  (power_lo),
    .power_hi  (power_hi),
    .tap_lo    (tap),
    .threshold (threshold),
    .guard     (guard),
    .taps      (search_taps_b)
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
      if (state == FINISH && cycle == 11'd1 && !snap_req) begin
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
