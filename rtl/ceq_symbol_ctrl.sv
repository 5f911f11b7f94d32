// ============================================================================
// ceq_symbol_ctrl.sv
// Symbol timing, stream checks and pilot phase logic
// ============================================================================

module ceq_symbol_ctrl
  import ceq_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Stage-1 beats and class powers of both branches
  input  logic         a_valid,
  input  logic         a_first,
  input  logic         b_valid,
  input  logic         b_first,
  input  logic [15:0]  a_power,
  input  logic [15:0]  b_power,

  // Shadow settings
  input  settings_t    shadow0,
  input  settings_t    shadow1,
  output logic         shadow_load,
  output logic         shadow_parity,

  // Carrier inputs
  output logic         symbol_parity,
  output logic         carrier_accept,
  output logic [1:0]   start_phase,
  output logic         start_bank_we,
  output logic         start_first_write,
  output logic         start_emit,
  output logic [1:0]   start_filter_a,
  output logic [1:0]   start_filter_b,

  // Transform engine
  output logic         snap_req,
  output logic [1:0]   snap_mode,
  output logic [1:0]   snap_guard,
  output logic [15:0]  snap_threshold,
  input  logic         tap_done,
  input  logic [1:0]   tap_filter_a,
  input  logic [1:0]   tap_filter_b,

  // Memory BIST
  output logic         between_bursts,
  input  logic         mbist_busy,

  // Status
  output logic         locked,
  output logic [1:0]   phase,
  output logic         emitting,
  output logic         contract_error_set,
  output logic         phase_lost_set,
  output logic [15:0]  symbols
);

  // --------------------------------------------------------------------------
  // Applied settings and mode constants
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    STREAM_WAIT   = 2'd0,
    STREAM_ACTIVE = 2'd1,
    STREAM_DONE   = 2'd2
  } stream_t;

  stream_t     stream;
  logic        parity;
  logic [1:0]  n;
  logic [1:0]  mode;
  logic        force_applied;
  logic        start_pending;
  logic        start_cycle;
  // verilator lint_off UNUSEDSIGNAL
  settings_t   settings;
  // verilator lint_on UNUSEDSIGNAL

  assign settings      = parity ? shadow1 : shadow0;
  assign symbol_parity = parity;

  logic [12:0] carrier_before_last;
  logic [12:0] carrier_before_close;
  logic [3:0]  result_delay;
  logic [1:0]  snapshot_mask;

  always_comb begin
    case (mode)
      2'd1: begin
        carrier_before_last  = 13'd1403;
        carrier_before_close = 13'd1379;
        result_delay         = 4'd8;
        snapshot_mask        = 2'b11;
      end
      2'd2: begin
        carrier_before_last  = 13'd2807;
        carrier_before_close = 13'd2783;
        result_delay         = 4'd4;
        snapshot_mask        = 2'b01;
      end
      default: begin
        carrier_before_last  = 13'd5615;
        carrier_before_close = 13'd5591;
        result_delay         = 4'd2;
        snapshot_mask        = 2'b00;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Stream contract
  // --------------------------------------------------------------------------

  logic        beat;
  logic        first;
  logic        beat_previous;
  logic        step_error;
  logic        fast_error;
  logic        gap_error;
  logic        short_error;
  logic        long_error;
  logic        contract_error;
  logic        start;
  logic        follow;
  logic        accept;
  logic        ends;
  logic        closes;
  logic        flush;
  logic [12:0] carrier;
  logic [3:0]  carrier_mod12;
  logic        counting;

  assign beat        = a_valid || b_valid;
  assign first       = a_first || b_first;
  assign step_error  = (a_valid != b_valid) || (a_first != b_first);
  assign fast_error  = beat && beat_previous;
  assign gap_error   = (stream == STREAM_ACTIVE) && !beat && !beat_previous
                     && !(start_cycle && (settings.mode == 2'd0));
  assign short_error = beat && first && (stream == STREAM_ACTIVE);
  assign long_error  = beat && !first && (stream == STREAM_DONE);

  assign contract_error = !mbist_busy && (step_error || fast_error || gap_error || short_error || long_error);

  assign start  = !mbist_busy && beat && first && !step_error && !fast_error;
  assign follow = !mbist_busy && beat && !first && (stream == STREAM_ACTIVE) && !step_error && !fast_error;
  assign accept = start || follow;
  assign ends   = follow && (carrier == carrier_before_last);
  assign closes = follow && (carrier == carrier_before_close);
  assign flush  = contract_error || mbist_busy;

  // The register file loads the set at the edge after shadow_load, with the
  // values it held two edges earlier, when the first carrier was sampled.
  assign shadow_load   = start_pending;
  assign shadow_parity = !parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      stream        <= STREAM_WAIT;
      beat_previous <= 1'b0;
    end else begin
      beat_previous <= beat;
      if (mbist_busy) begin
        stream <= STREAM_WAIT;
      end else if (start) begin
        stream <= STREAM_ACTIVE;
      end else if (contract_error) begin
        stream <= STREAM_WAIT;
      end else if (start_cycle && (settings.mode == 2'd0)) begin
        stream <= STREAM_WAIT;
      end else if (ends) begin
        stream <= STREAM_DONE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      carrier       <= 13'd0;
      carrier_mod12 <= 4'd0;
      counting      <= 1'b0;
    end else if (start) begin
      carrier       <= 13'd0;
      carrier_mod12 <= 4'd0;
      counting      <= 1'b1;
    end else if (follow) begin
      carrier       <= carrier + 13'd1;
      carrier_mod12 <= (carrier_mod12 == 4'd11) ? 4'd0 : carrier_mod12 + 4'd1;
      if (closes) begin
        counting <= 1'b0;
      end
    end
  end

  logic accept_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_count   <= 1'b0;
      carrier_accept <= 1'b0;
    end else begin
      accept_count   <= accept;
      carrier_accept <= accept_count;
    end
  end

  // --------------------------------------------------------------------------
  // Symbol counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      parity        <= 1'b0;
      n             <= 2'd0;
      symbols       <= 16'd0;
      start_pending <= 1'b0;
      start_cycle   <= 1'b0;
    end else begin
      start_pending <= start;
      start_cycle   <= start_pending;
      if (start) begin
        n       <= n + 2'd1;
        symbols <= symbols + 16'd1;
      end
      if (start_pending) begin
        parity <= !parity;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Class sum tags
  // --------------------------------------------------------------------------

  // Each accepted carrier gets the hypothesis whose pilot class it belongs to,
  // h = (c - n) mod 4, so the history holds sums by hypothesis and the score
  // is a plain sum over the four symbols.
  localparam int TAG_STAGES = 4;

  logic [3:0] tag_mod12;
  logic [1:0] tag_n;
  logic       tag_grid;
  logic [1:0] tag_class;

  assign tag_mod12 = start ? 4'd0 : ((carrier_mod12 == 4'd11) ? 4'd0 : carrier_mod12 + 4'd1);
  assign tag_n     = start ? n + 2'd1 : n;

  always_comb begin
    case (tag_mod12)
      4'd0: begin
        tag_grid  = 1'b1;
        tag_class = 2'd0;
      end
      4'd3: begin
        tag_grid  = 1'b1;
        tag_class = 2'd1;
      end
      4'd6: begin
        tag_grid  = 1'b1;
        tag_class = 2'd2;
      end
      4'd9: begin
        tag_grid  = 1'b1;
        tag_class = 2'd3;
      end
      default: begin
        tag_grid  = 1'b0;
        tag_class = 2'd0;
      end
    endcase
  end

  logic       tag_valid   [TAG_STAGES];
  logic       tag_first   [TAG_STAGES];
  logic       tag_counted [TAG_STAGES];
  logic       tag_close   [TAG_STAGES];
  logic [1:0] tag_hyp     [TAG_STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < TAG_STAGES; i++) begin
        tag_valid[i] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= accept;
      for (int i = 1; i < TAG_STAGES; i++) begin
        tag_valid[i] <= tag_valid[i-1] && !flush;
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_first[0]   <= start;
    tag_counted[0] <= (start || counting) && tag_grid;
    tag_close[0]   <= closes;
    tag_hyp[0]     <= tag_class - tag_n;
    for (int i = 1; i < TAG_STAGES; i++) begin
      tag_first[i]   <= tag_first[i-1];
      tag_counted[i] <= tag_counted[i-1];
      tag_close[i]   <= tag_close[i-1];
      tag_hyp[i]     <= tag_hyp[i-1];
    end
  end

  // --------------------------------------------------------------------------
  // Class sums
  // --------------------------------------------------------------------------

  logic [15:0]      power_a;
  logic [15:0]      power_b;
  logic [16:0]      power_pair;
  logic [3:0][24:0] class_sum;
  logic             close_pending;

  always_ff @(posedge clk) begin
    power_a    <= a_power;
    power_b    <= b_power;
    power_pair <= {1'b0, power_a} + {1'b0, power_b};
  end

  always_ff @(posedge clk) begin
    if (tag_valid[TAG_STAGES-1]) begin
      for (int h = 0; h < 4; h++) begin
        if (tag_counted[TAG_STAGES-1] && (tag_hyp[TAG_STAGES-1] == 2'(h))) begin
          class_sum[h] <= (tag_first[TAG_STAGES-1] ? 25'd0 : class_sum[h]) + {8'd0, power_pair};
        end else if (tag_first[TAG_STAGES-1]) begin
          class_sum[h] <= 25'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      close_pending <= 1'b0;
    end else begin
      close_pending <= tag_valid[TAG_STAGES-1] && tag_close[TAG_STAGES-1] && !flush;
    end
  end

  // --------------------------------------------------------------------------
  // History and scores
  // --------------------------------------------------------------------------

  logic [99:0] history [4];
  logic [3:0]  history_valid;
  logic        empty_history;

  always_ff @(posedge clk) begin
    if (close_pending) begin
      history[0] <= class_sum;
      for (int j = 1; j < 4; j++) begin
        history[j] <= history[j-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || empty_history) begin
      history_valid <= 4'd0;
    end else if (close_pending) begin
      history_valid <= {history_valid[2:0], 1'b1};
    end
  end

  // The scores are formed one history entry per cycle, hypotheses in
  // ascending order, and each complete score is compared in the following
  // cycle. The decision is applied 21 cycles after the close, and a back to
  // back symbol forms its start fields 47 cycles after it at the earliest.
  logic        scoring;
  logic [3:0]  score_step;
  logic [24:0] score_term;
  logic        term_valid;
  logic [1:0]  term_row;
  logic [1:0]  term_hyp;
  logic [26:0] score;
  logic        score_ready;
  logic [1:0]  score_ready_hyp;
  logic [26:0] best_score;
  logic [1:0]  best;
  logic        decided;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      scoring     <= 1'b0;
      score_step  <= 4'd0;
      term_valid  <= 1'b0;
      score_ready <= 1'b0;
      decided     <= 1'b0;
    end else begin
      if (close_pending) begin
        scoring    <= 1'b1;
        score_step <= 4'd0;
      end else if (scoring) begin
        scoring    <= (score_step != 4'd15);
        score_step <= score_step + 4'd1;
      end
      term_valid  <= scoring;
      score_ready <= term_valid && (term_row == 2'd3);
      decided     <= score_ready && (score_ready_hyp == 2'd3);
    end
  end

  logic [99:0] history_row;

  assign history_row = history[score_step[1:0]];

  always_ff @(posedge clk) begin
    if (scoring) begin
      score_term <= history_row[25 * score_step[3:2] +: 25] & {25{history_valid[score_step[1:0]]}};
      term_row   <= score_step[1:0];
      term_hyp   <= score_step[3:2];
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      score           <= ((term_row == 2'd0) ? 27'd0 : score) + {2'b00, score_term};
      score_ready_hyp <= term_hyp;
    end
  end

  // Greatest score, lowest hypothesis among equals
  always_ff @(posedge clk) begin
    if (score_ready && ((score_ready_hyp == 2'd0) || (score > best_score))) begin
      best_score <= score;
      best       <= score_ready_hyp;
    end
  end

  // --------------------------------------------------------------------------
  // Phase state
  // --------------------------------------------------------------------------

  logic [1:0] h;
  logic [3:0] age;
  logic [1:0] age_mod;
  logic [3:0] bank_written;
  logic       mode_changed;
  logic       running;
  logic       forced_new;
  logic       locked_symbol;
  logic       acquire;
  logic       lost;
  logic       to_acquire;
  logic       snapshot;

  assign mode_changed  = (settings.mode != mode);
  assign running       = (settings.mode != 2'd0);
  assign forced_new    = settings.phase_force && running
                       && (!locked || mode_changed || !force_applied || (settings.phase_value != h));
  assign locked_symbol = forced_new || (locked && !mode_changed && running);

  assign start_phase       = (settings.phase_force ? settings.phase_value : (mode_changed ? 2'd0 : h)) + n;
  assign start_bank_we     = locked_symbol;
  assign start_first_write = forced_new || !bank_written[start_phase];
  assign start_emit        = locked_symbol && !forced_new && (age >= 4'd7);

  assign acquire = decided && !flush && !force_applied && (locked ? (best != h) : history_valid[3]);
  assign lost    = decided && !flush && !force_applied && locked && (best != h);

  assign to_acquire    = flush || (start_cycle && mode_changed && !forced_new);
  assign empty_history = flush || (start_cycle && mode_changed);

  assign snapshot = ends && locked && (age >= 4'd4) && ((age_mod & snapshot_mask) == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      locked        <= 1'b0;
      h             <= 2'd0;
      age           <= 4'd0;
      age_mod       <= 2'd0;
      mode          <= 2'd0;
      force_applied <= 1'b0;
      phase         <= 2'd0;
      emitting      <= 1'b0;
      bank_written  <= 4'd0;
    end else begin
      if (start_cycle) begin
        mode          <= settings.mode;
        force_applied <= settings.phase_force;
        phase         <= start_phase;
        emitting      <= start_emit;
        if (forced_new) begin
          locked       <= 1'b1;
          h            <= settings.phase_value;
          age          <= 4'd1;
          age_mod      <= 2'd1;
          bank_written <= 4'b0001 << start_phase;
        end else if (locked_symbol) begin
          age                       <= (age == 4'd8) ? age : age + 4'd1;
          age_mod                   <= age_mod + 2'd1;
          bank_written[start_phase] <= 1'b1;
        end
      end

      if (acquire) begin
        locked       <= 1'b1;
        h            <= best;
        age          <= 4'd0;
        age_mod      <= 2'd0;
        bank_written <= 4'd0;
      end

      if (to_acquire) begin
        locked <= 1'b0;
        h      <= 2'd0;
      end

      if (flush) begin
        emitting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      contract_error_set <= 1'b0;
      phase_lost_set     <= 1'b0;
    end else begin
      contract_error_set <= contract_error;
      phase_lost_set     <= lost;
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot schedule and filter choice
  // --------------------------------------------------------------------------

  // A result waits in a slot until the start of symbol m + 2I. With gaps
  // between bursts the next snapshot can finish before that, so two slots
  // are kept.
  logic            clear_schedule;
  logic            inflight;
  logic [3:0]      inflight_count;
  logic [1:0]      slot_valid;
  logic [1:0][3:0] slot_count;
  logic [1:0][1:0] slot_filter_a;
  logic [1:0][1:0] slot_filter_b;
  logic [1:0]      filter_a;
  logic [1:0]      filter_b;
  logic            slot_due;
  logic            widest;

  assign clear_schedule = to_acquire || acquire || (start_cycle && forced_new);
  assign slot_due       = slot_valid[0] && (slot_count[0] <= 4'd1);
  assign widest         = forced_new || !locked_symbol;

  assign start_filter_a = widest ? 2'd3 : (slot_due ? slot_filter_a[0] : filter_a);
  assign start_filter_b = widest ? 2'd3 : (slot_due ? slot_filter_b[0] : filter_b);

  logic            next_inflight;
  logic [3:0]      next_inflight_count;
  logic [1:0]      next_slot_valid;
  logic [1:0][3:0] next_slot_count;
  logic [1:0][1:0] next_slot_filter_a;
  logic [1:0][1:0] next_slot_filter_b;

  always_comb begin
    next_inflight       = inflight;
    next_inflight_count = inflight_count;
    next_slot_valid     = slot_valid;
    next_slot_count     = slot_count;
    next_slot_filter_a  = slot_filter_a;
    next_slot_filter_b  = slot_filter_b;

    // Symbol start: take a due result and count down
    if (start_cycle) begin
      if (slot_due) begin
        next_slot_valid[0]    = slot_valid[1];
        next_slot_count[0]    = slot_count[1];
        next_slot_filter_a[0] = slot_filter_a[1];
        next_slot_filter_b[0] = slot_filter_b[1];
        next_slot_valid[1]    = 1'b0;
      end
      for (int i = 0; i < 2; i++) begin
        if (next_slot_count[i] != 4'd0) begin
          next_slot_count[i] = next_slot_count[i] - 4'd1;
        end
      end
      if (next_inflight_count != 4'd0) begin
        next_inflight_count = next_inflight_count - 4'd1;
      end
    end

    // Result of the latest snapshot
    if (tap_done && next_inflight) begin
      if (next_slot_valid[0]) begin
        next_slot_valid[1]    = 1'b1;
        next_slot_count[1]    = next_inflight_count;
        next_slot_filter_a[1] = tap_filter_a;
        next_slot_filter_b[1] = tap_filter_b;
      end else begin
        next_slot_valid[0]    = 1'b1;
        next_slot_count[0]    = next_inflight_count;
        next_slot_filter_a[0] = tap_filter_a;
        next_slot_filter_b[0] = tap_filter_b;
      end
      next_inflight = 1'b0;
    end

    // New snapshot, which also restarts a busy engine
    if (snapshot) begin
      next_inflight       = 1'b1;
      next_inflight_count = result_delay;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear_schedule) begin
      inflight   <= 1'b0;
      slot_valid <= 2'b00;
    end else begin
      inflight   <= next_inflight;
      slot_valid <= next_slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    inflight_count <= next_inflight_count;
    slot_count     <= next_slot_count;
    slot_filter_a  <= next_slot_filter_a;
    slot_filter_b  <= next_slot_filter_b;
  end

  always_ff @(posedge clk) begin
    if (rst || clear_schedule) begin
      filter_a <= 2'd3;
      filter_b <= 2'd3;
    end else if (start_cycle) begin
      filter_a <= start_filter_a;
      filter_b <= start_filter_b;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_req <= 1'b0;
    end else begin
      snap_req <= snapshot;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot) begin
      snap_mode      <= mode;
      snap_guard     <= settings.guard;
      snap_threshold <= settings.tap_threshold;
    end
  end

  // --------------------------------------------------------------------------
  // Memory BIST window
  // --------------------------------------------------------------------------

  // The march may start once the last accepted carrier has left the pipeline
  // and its pilot is written, so 64 quiet cycles are required.
  logic [6:0] quiet;

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet <= 7'd64;
    end else if (accept) begin
      quiet <= 7'd0;
    end else if (!quiet[6]) begin
      quiet <= quiet + 7'd1;
    end
  end

  assign between_bursts = (stream != STREAM_ACTIVE) && quiet[6] && !start_cycle;

endmodule
