// ============================================================================
// ceq_freq_interp.sv
// Frequency interpolator of one branch
// ============================================================================

module ceq_freq_interp
  import ceq_pkg::*;
#(
  parameter int TAPS         = 6,
  parameter bit PASS_CONTROL = 1'b1
) (
  input  logic             clk,
  input  logic             rst,

  // Stage-3 carrier
  input  logic             s3_valid,
  input  logic             s3_first,
  input  logic             s3_last,
  input  logic [2:0]       s3_class,
  input  logic [23:0]      s3_y,
  input  logic [23:0]      s3_pilot,
  input  logic [1:0]       s3_mode,
  input  logic [1:0]       s3_phase,
  input  logic [1:0]       s3_filter,
  input  logic             s3_emit,
  input  logic             s3_first_data,
  input  logic [1:0]       s3_layer,
  input  logic [3:0]       s3_segment,
  input  logic [1:0]       s3_modulation,
  input  logic [2:0]       s3_llr_shift,
  input  logic [4:0]       s3_ici_shift,

  // Bank ports, client 1
  output logic [3:0]       c1_req,
  output logic [8:0]       c1_addr,
  input  logic [3:0][31:0] bank_rdata,

  // Pilot extractor
  input  logic [3:0]       c0_next,
  input  logic             code_valid,
  input  logic             code_first_word,
  input  logic [1:0]       code_phase,
  input  logic [7:0]       code,

  // Combiner
  output logic [23:0]      i29_h,
  output logic [23:0]      i29_y,
  output logic [7:0]       i29_code,
  output logic             i29_valid,
  output logic             i29_first,
  output logic [1:0]       i29_layer,
  output logic [3:0]       i29_segment,
  output logic [1:0]       i29_phase,
  output logic [1:0]       i29_modulation,
  output logic [2:0]       i29_llr_shift,
  output logic [4:0]       i29_ici_shift
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  // The window register holds the newest grid value in place 0. Carrier k
  // enters the filter 22 cycles after its stage-3 cycle, when the newest
  // value is grid floor((k + 11) / 3), so tap i sits in place
  // 3 + TAPS / 2 - i whatever k mod 3 is. A smaller tap count leaves the
  // places near 0 unused, which pads the look-ahead.
  localparam int DEPTH      = 4 + TAPS / 2;
  localparam int CODES      = 5;
  localparam int ENTRIES    = 13;
  localparam int EARLY      = 20;
  localparam int LATE       = 25;

  // --------------------------------------------------------------------------
  // Grid position
  // --------------------------------------------------------------------------

  logic [1:0]  offset;
  logic [10:0] grid;
  logic [1:0]  offset_count;
  logic [10:0] grid_count;
  logic [10:0] grid_ahead;

  assign offset = s3_first ? 2'd0 : offset_count;
  assign grid = s3_first ? 11'd0 : grid_count;
  assign grid_ahead = grid + 11'd1;

  // The position holds at the last carrier, so an over-long symbol never
  // addresses past the last word.
  always_ff @(posedge clk) begin
    if (rst) begin
      offset_count <= '0;
      grid_count <= '0;
    end else if (s3_valid) begin
      if (grid == grid_last_of(s3_mode)) begin
        offset_count <= 2'd0;
        grid_count <= grid;
      end else if (offset == 2'd2) begin
        offset_count <= 2'd0;
        grid_count <= grid_ahead;
      end else begin
        offset_count <= offset + 2'd1;
        grid_count <= grid;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank reads
  // --------------------------------------------------------------------------

  // Grid g of another class is requested while carrier 3g - 2 is in stage 3,
  // so its word is read in the cycle before carrier 3g is in stage 3. Grid 0
  // is requested late, after the last write that the previous symbol can
  // make to bank 0.
  logic       read_ahead;
  logic       read_first;
  logic [3:0] read_want;
  logic [2:0] tag_valid;
  logic [2:0] tag_early;
  logic [2:0][1:0] tag_bank;
  logic [31:0] read_word;

  assign read_ahead = s3_valid && offset == 2'd1 && grid_ahead[1:0] != s3_phase;
  assign read_first = s3_valid && offset == 2'd0 && grid == 11'd1 && s3_phase != 2'd0;

  always_comb begin
    read_want = '0;
    if (read_ahead) begin
      read_want[grid_ahead[1:0]] = 1'b1;
    end else if (read_first) begin
      read_want[0] = 1'b1;
    end
  end

  // A request gives way to the extractor. That happens only when symbols
  // are cut short, whose estimates are not used.
  always_ff @(posedge clk) begin
    if (rst) begin
      c1_req <= '0;
      tag_valid <= '0;
    end else begin
      c1_req <= read_want & ~c0_next;
      tag_valid <= {tag_valid[1:0], read_ahead || read_first};
    end
  end

  always_ff @(posedge clk) begin
    if (read_ahead) begin
      c1_addr <= grid_ahead[10:2];
    end else if (read_first) begin
      c1_addr <= 9'd0;
    end
    tag_early <= {tag_early[1:0], read_first || grid_ahead < 11'd4};
    tag_bank <= {tag_bank[1:0], read_ahead ? grid_ahead[1:0] : 2'd0};
  end

  assign read_word = bank_rdata[tag_bank[2]];

  // --------------------------------------------------------------------------
  // Grid arrivals
  // --------------------------------------------------------------------------

  logic arrival;
  logic own_class;

  assign arrival = s3_valid && offset == 2'd0;
  assign own_class = grid[1:0] == s3_phase;

  // Arrivals from grid 4 on go through the window. They are predicted from
  // the carrier before, so the window shifts one edge ahead of the arrival.
  // A word from a bank enters place 0 at that edge, and a pilot of this
  // symbol at the edge after.
  logic ahead;
  logic own_ahead;
  logic arrive_soon;
  logic own_soon;
  logic own_arrive;

  assign ahead = s3_valid && offset == 2'd2 && grid >= 11'd3;
  assign own_ahead = grid_ahead[1:0] == s3_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_soon <= 1'b0;
      own_arrive <= 1'b0;
    end else begin
      arrive_soon <= ahead;
      own_arrive <= arrive_soon && own_soon;
    end
  end

  always_ff @(posedge clk) begin
    own_soon <= own_ahead;
  end

  // Three extra shifts after the last grid value repeat it at the band edge,
  // on the cadence that further grid carriers would have had.
  logic [4:0] tail;
  logic       repeat_soon;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
      repeat_soon <= 1'b0;
    end else begin
      if (s3_valid && s3_last) begin
        tail <= 5'd18;
      end else if (tail != 5'd0) begin
        tail <= tail - 5'd1;
      end
      repeat_soon <= tail == 5'd15 || tail == 5'd9 || tail == 5'd3;
    end
  end

  // --------------------------------------------------------------------------
  // Prebuffer
  // --------------------------------------------------------------------------

  // Grids 0 to 3 of a symbol arrive while the previous symbol's last
  // carriers still use the window, so they wait here until the window is
  // loaded for carrier 0. Grid 0 fills the places below it, which is the
  // lower band edge.
  logic [3:0][23:0] pre_pilot;
  logic [3:0][7:0]  pre_code;
  logic             code_early;

  assign code_early = code_first_word && code_phase != 2'd3;

  always_ff @(posedge clk) begin
    if (arrival && grid < 11'd4 && own_class) begin
      pre_pilot[grid[1:0]] <= s3_pilot;
      pre_code[grid[1:0]] <= 8'd0;
    end
    if (tag_valid[2] && tag_early[2]) begin
      pre_pilot[tag_bank[2]] <= read_word[23:0];
      pre_code[tag_bank[2]] <= read_word[31:24];
    end
    if (code_valid && code_early) begin
      pre_code[code_phase] <= code;
    end
  end

  // --------------------------------------------------------------------------
  // Carrier record
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [23:0] y;
    logic        data;
    logic        first_data;
    logic [1:0]  layer;
    logic [3:0]  segment;
    logic [1:0]  phase;
    logic [1:0]  modulation;
    logic [2:0]  llr_shift;
    logic [4:0]  ici_shift;
    logic        first;
    logic [1:0]  offset;
    logic [1:0]  filter;
  } record_t;

  record_t record_in;

  always_comb begin
    record_in = '0;
    record_in.y = s3_y;
    record_in.first = s3_first;
    record_in.offset = offset;
    record_in.filter = s3_filter;
    if (PASS_CONTROL) begin
      record_in.data = s3_emit && s3_class == CLASS_DATA;
      record_in.first_data = s3_first_data;
      record_in.layer = s3_layer;
      record_in.segment = s3_segment;
      record_in.phase = s3_phase;
      record_in.modulation = s3_modulation;
      record_in.llr_shift = s3_llr_shift;
      record_in.ici_shift = s3_ici_shift;
    end
  end

  // --------------------------------------------------------------------------
  // Carrier delay line
  // --------------------------------------------------------------------------

  // Records wait in a queue and are read by two pointers that advance when
  // the delayed valid bit says that their carrier is due, so every carrier
  // gets the same delay whatever the spacing of bursts.
  record_t [ENTRIES-1:0] queue;
  logic [3:0]            write_place;
  logic [3:0]            early_place;
  logic [3:0]            late_place;
  logic [LATE:1]         due;

  function automatic logic [3:0] next_place(input logic [3:0] place);
    return place == 4'(ENTRIES - 1) ? 4'd0 : place + 4'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      write_place <= '0;
      early_place <= '0;
      late_place <= '0;
      due <= '0;
    end else begin
      if (s3_valid) begin
        write_place <= next_place(write_place);
      end
      if (due[EARLY]) begin
        early_place <= next_place(early_place);
      end
      if (due[LATE]) begin
        late_place <= next_place(late_place);
      end
      due <= {due[LATE-1:1], s3_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      queue[write_place] <= record_in;
    end
  end

  // --------------------------------------------------------------------------
  // Filter control
  // --------------------------------------------------------------------------

  // Carrier k uses the filter in cycles t + 25 (real part) and t + 26
  // (imaginary part), and the window is loaded for carrier 0 at edge t + 25.
  logic       early_valid;
  logic       early_first;
  logic [1:0] early_offset;
  logic [1:0] early_filter;
  logic       load;
  logic [1:0] select_filter;
  logic [1:0] select_offset;
  logic [1:0] coefficient_filter;
  logic [1:0] coefficient_offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      early_valid <= 1'b0;
    end else begin
      early_valid <= due[EARLY];
    end
  end

  always_ff @(posedge clk) begin
    early_first <= queue[early_place].first;
    early_offset <= queue[early_place].offset;
    early_filter <= queue[early_place].filter;
  end

  assign load = early_valid && early_first;

  always_ff @(posedge clk) begin
    if (early_valid) begin
      select_filter <= early_filter;
      select_offset <= early_offset;
    end
  end

  // Coefficients of the real part are looked up in cycle t + 24 and those
  // of the imaginary part in cycle t + 25.
  assign coefficient_filter = early_valid ? early_filter : select_filter;
  assign coefficient_offset = early_valid ? early_offset : select_offset;

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0][23:0] window_pilot;
  logic [CODES-1:0][7:0]  window_code;
  logic                   shift;

  assign shift = arrive_soon || repeat_soon;

  always_ff @(posedge clk) begin
    if (load) begin
      for (int j = 0; j < DEPTH; j++) begin
        window_pilot[j] <= pre_pilot[j < 3 ? 3 - j : 0];
      end
      for (int j = 0; j < CODES; j++) begin
        window_code[j] <= pre_code[j < 3 ? 3 - j : 0];
      end
    end else begin
      if (shift) begin
        window_pilot[DEPTH-1:1] <= window_pilot[DEPTH-2:0];
        window_code[CODES-1:1] <= window_code[CODES-2:0];
      end
      if (arrive_soon && !own_soon) begin
        window_pilot[0] <= read_word[23:0];
        window_code[0] <= read_word[31:24];
      end
      if (own_arrive) begin
        window_pilot[0] <= s3_pilot;
        window_code[0] <= 8'd0;
      end
    end
    if (code_valid && !code_early) begin
      window_code[1] <= code;
    end
  end

  // In the arrival cycle of a pilot of this symbol, the filter takes it
  // straight from stage 3. At eight taps it is used in the very cycle that
  // it arrives.
  logic [TAPS-1:0][23:0] taps;

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      if (3 + TAPS / 2 - i == 0) begin
        taps[i] = own_arrive ? s3_pilot : window_pilot[0];
      end else begin
        taps[i] = window_pilot[3 + TAPS / 2 - i];
      end
    end
  end

  ceq_freq_interp_filter #(
    .TAPS (TAPS)
  ) u_filter (
    .clk      (clk),
    .window   (taps),
    .filter   (coefficient_filter),
    .phase    (coefficient_offset),
    .half     (!early_valid),
    .estimate (i29_h)
  );

  // --------------------------------------------------------------------------
  // Noise code
  // --------------------------------------------------------------------------

  // In the imaginary-part cycle, grid round(k / 3) sits in place 4 when
  // k mod 3 is 1 and in place 3 otherwise.
  logic [1:0][7:0] code_delay;

  always_ff @(posedge clk) begin
    code_delay[0] <= select_offset == 2'd1 ? window_code[4] : window_code[3];
    code_delay[1] <= code_delay[0];
    i29_code <= code_delay[1];
  end

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      i29_valid <= 1'b0;
      i29_first <= 1'b0;
    end else begin
      i29_valid <= due[LATE] && queue[late_place].data;
      i29_first <= due[LATE] && queue[late_place].first_data;
    end
  end

  always_ff @(posedge clk) begin
    i29_y <= queue[late_place].y;
    i29_layer <= queue[late_place].layer;
    i29_segment <= queue[late_place].segment;
    i29_phase <= queue[late_place].phase;
    i29_modulation <= queue[late_place].modulation;
    i29_llr_shift <= queue[late_place].llr_shift;
    i29_ici_shift <= queue[late_place].ici_shift;
  end

endmodule
