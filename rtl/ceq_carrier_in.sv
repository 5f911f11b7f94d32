// ============================================================================
// ceq_carrier_in.sv
// Carrier input stages, carrier map and pilot strip
// ============================================================================

module ceq_carrier_in
  import ceq_pkg::*;
(
  input  logic           clk,
  input  logic           rst,

  // Carrier stream
  input  logic           s_tvalid,
  input  logic [23:0]    s_tdata,
  input  logic           s_tuser,

  // Shadow settings
  input  settings_t      shadow0,
  input  settings_t      shadow1,

  // Symbol controller
  input  logic           symbol_parity,
  input  logic           carrier_accept,
  input  logic [1:0]     start_phase,
  input  logic           start_bank_we,
  input  logic           start_first_write,
  input  logic           start_emit,
  input  logic [1:0]     start_filter,
  output logic           s1_valid,
  output logic           s1_first,
  output logic [15:0]    class_power,

  // Stage-3 carrier
  output logic           s3_valid,
  output logic           s3_first,
  output logic           s3_last,
  output logic [12:0]    s3_k,
  output carrier_class_t s3_class,
  output logic [23:0]    s3_y,
  output logic [23:0]    s3_pilot,
  output logic [1:0]     s3_mode,
  output logic [1:0]     s3_phase,
  output logic           s3_bank_we,
  output logic           s3_first_write,
  output logic [1:0]     s3_filter,
  output logic           s3_emit,
  output logic           s3_first_data,
  output logic           s3_parity,
  output logic [1:0]     s3_layer,
  output logic [3:0]     s3_segment,
  output logic [1:0]     s3_modulation,
  output logic [2:0]     s3_llr_shift,
  output logic [4:0]     s3_ici_shift
);

  // --------------------------------------------------------------------------
  // Stage 1: port registers
  // --------------------------------------------------------------------------

  logic [23:0] s1_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
    end else begin
      s1_valid <= s_tvalid;
      s1_first <= s_tvalid & s_tuser;
    end
  end

  always_ff @(posedge clk) begin
    s1_data <= s_tdata;
  end

  // --------------------------------------------------------------------------
  // Settings of the symbol
  // --------------------------------------------------------------------------

  // The parity moves two edges after a first carrier is sampled, when its
  // shadow set is loaded. The index counters of the next carrier and the
  // last stage of the first carrier are the first users of that set, and the
  // previous symbol has left both by then.
  // verilator lint_off UNUSEDSIGNAL
  settings_t settings;
  // verilator lint_on UNUSEDSIGNAL

  assign settings = symbol_parity ? shadow1 : shadow0;

  logic [12:0] carrier_before_last;
  logic [8:0]  segment_last;

  always_comb begin
    case (settings.mode)
      2'd1: begin
        carrier_before_last = 13'd1403;
        segment_last        = 9'd107;
      end
      2'd2: begin
        carrier_before_last = 13'd2807;
        segment_last        = 9'd215;
      end
      default: begin
        carrier_before_last = 13'd5615;
        segment_last        = 9'd431;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Count stage: carrier index, map position and PRBS
  // --------------------------------------------------------------------------

  logic        count_valid;
  logic        count_first;
  logic        count_last;
  logic [23:0] count_data;
  logic [12:0] count_k;
  logic [8:0]  count_offset;
  logic [6:0]  count_column_offset;
  logic [3:0]  count_column;
  logic [6:0]  count_ac_first;
  logic [6:0]  count_ac_second;
  logic [6:0]  count_tmcc_position;
  logic [3:0]  count_position;
  logic [3:0]  count_mod12;
  logic [10:0] count_prbs;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_valid <= 1'b0;
      count_first <= 1'b0;
    end else begin
      count_valid <= s1_valid;
      count_first <= s1_first;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      count_data <= s1_data;
    end
  end

  logic [3:0] next_column;

  assign next_column = (count_column == 4'd12) ? 4'd0 : count_column + 4'd1;

  // Index counters freeze at the last carrier of the mode
  always_ff @(posedge clk) begin
    if (rst) begin
      count_last          <= 1'b0;
      count_k             <= 13'd0;
      count_offset        <= 9'd0;
      count_column_offset <= 7'd0;
      count_column        <= 4'd0;
      count_ac_first      <= ac_first(4'd0);
      count_ac_second     <= ac_second(4'd0);
      count_tmcc_position <= tmcc_position(4'd0);
      count_position      <= 4'd0;
      count_mod12         <= 4'd0;
      count_prbs          <= 11'h7FF;
    end else if (s1_first) begin
      count_last          <= 1'b0;
      count_k             <= 13'd0;
      count_offset        <= 9'd0;
      count_column_offset <= 7'd0;
      count_column        <= 4'd0;
      count_ac_first      <= ac_first(4'd0);
      count_ac_second     <= ac_second(4'd0);
      count_tmcc_position <= tmcc_position(4'd0);
      count_position      <= 4'd0;
      count_mod12         <= 4'd0;
      count_prbs          <= 11'h7FF;
    end else if (s1_valid && !count_last) begin
      count_last <= (count_k == carrier_before_last);
      count_k    <= count_k + 13'd1;

      if (count_offset == segment_last) begin
        count_offset   <= 9'd0;
        count_position <= count_position + 4'd1;
      end else begin
        count_offset <= count_offset + 9'd1;
      end

      // The next column's TMCC and AC offsets are registered with it to
      // keep the map stage to one compare.
      if (count_column_offset == 7'd107) begin
        count_column_offset <= 7'd0;
        count_column        <= next_column;
        count_ac_first      <= ac_first(next_column);
        count_ac_second     <= ac_second(next_column);
        count_tmcc_position <= tmcc_position(next_column);
      end else begin
        count_column_offset <= count_column_offset + 7'd1;
      end

      if (count_mod12 == 4'd11) begin
        count_mod12 <= 4'd0;
      end else begin
        count_mod12 <= count_mod12 + 4'd1;
      end

      count_prbs <= {count_prbs[9:0], count_prbs[10] ^ count_prbs[8]};
    end
  end

  // --------------------------------------------------------------------------
  // Map stage: segment, TMCC and AC positions, PRBS polarity
  // --------------------------------------------------------------------------

  function automatic logic [11:0] negate(input logic [11:0] value);
    if (value == 12'h800) begin
      negate = 12'h7FF;
    end else begin
      negate = 12'd0 - value;
    end
  endfunction

  logic [3:0] segment;

  assign segment = segment_number(count_position);

  logic        map_valid;
  logic        map_first;
  logic        map_last;
  logic [23:0] map_data;
  logic        map_polarity;
  logic [12:0] map_k;
  logic [3:0]  map_mod12;
  logic [3:0]  map_segment;
  logic        map_tmcc;
  logic        map_ac;

  always_ff @(posedge clk) begin
    if (rst) begin
      map_valid <= 1'b0;
      map_first <= 1'b0;
    end else begin
      map_valid <= count_valid;
      map_first <= count_first;
    end
  end

  always_ff @(posedge clk) begin
    if (count_valid) begin
      map_last    <= count_last;
      map_data    <= count_data;
      map_k       <= count_k;
      map_mod12   <= count_mod12;
      map_segment <= segment;
      map_tmcc    <= (count_column_offset == count_tmcc_position);
      map_ac      <= (count_column_offset == count_ac_first) || (count_column_offset == count_ac_second);
      map_polarity <= count_prbs[10];
    end
  end

  // --------------------------------------------------------------------------
  // Symbol fields, taken from the controller with the first carrier
  // --------------------------------------------------------------------------

  logic [1:0] symbol_phase;
  logic       symbol_bank_we;
  logic       symbol_first_write;
  logic       symbol_emit;
  logic [1:0] symbol_filter;

  always_ff @(posedge clk) begin
    if (map_first) begin
      symbol_phase       <= start_phase;
      symbol_bank_we     <= start_bank_we;
      symbol_first_write <= start_first_write;
      symbol_emit        <= start_emit;
      symbol_filter      <= start_filter;
    end
  end

  logic [1:0] phase;
  logic       bank_we;
  logic       first_write;
  logic       emit;
  logic [1:0] filter;

  assign phase       = map_first ? start_phase : symbol_phase;
  assign bank_we     = map_first ? start_bank_we : symbol_bank_we;
  assign first_write = map_first ? start_first_write : symbol_first_write;
  assign emit        = map_first ? start_emit : symbol_emit;
  assign filter      = map_first ? start_filter : symbol_filter;

  // --------------------------------------------------------------------------
  // Carrier class
  // --------------------------------------------------------------------------

  logic           is_pilot;
  carrier_class_t carrier_class;

  assign is_pilot = (map_mod12 == {phase, 1'b0} + {2'b00, phase});

  always_comb begin
    if (is_pilot) begin
      carrier_class = CLASS_SP;
    end else if (map_last) begin
      carrier_class = CLASS_CP;
    end else if (map_tmcc) begin
      carrier_class = CLASS_TMCC;
    end else if (map_ac) begin
      carrier_class = CLASS_AC;
    end else begin
      carrier_class = CLASS_DATA;
    end
  end

  // --------------------------------------------------------------------------
  // Layer fields
  // --------------------------------------------------------------------------

  logic [4:0] layer_b_end;
  logic [1:0] layer;
  logic [1:0] modulation;
  logic [2:0] llr_shift;

  assign layer_b_end = {1'b0, settings.segments_a} + {1'b0, settings.segments_b};

  always_comb begin
    if (map_segment < settings.segments_a) begin
      layer      = 2'd0;
      modulation = settings.modulation_a;
      llr_shift  = settings.llr_shift_a;
    end else if ({1'b0, map_segment} < layer_b_end) begin
      layer      = 2'd1;
      modulation = settings.modulation_b;
      llr_shift  = settings.llr_shift_b;
    end else begin
      layer      = 2'd2;
      modulation = settings.modulation_c;
      llr_shift  = settings.llr_shift_c;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: carrier bundle
  // --------------------------------------------------------------------------

  logic accepted;
  logic data_pending;

  assign accepted = map_valid && carrier_accept && (settings.mode != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid      <= 1'b0;
      s3_first      <= 1'b0;
      s3_last       <= 1'b0;
      s3_first_data <= 1'b0;
      data_pending  <= 1'b0;
    end else begin
      s3_valid      <= accepted;
      s3_first      <= accepted && map_first;
      s3_last       <= accepted && map_last;
      s3_first_data <= accepted && emit && (carrier_class == CLASS_DATA) && (map_first || data_pending);
      if (map_valid) begin
        data_pending <= (map_first || data_pending) && !(accepted && (carrier_class == CLASS_DATA));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (map_valid) begin
      s3_k           <= map_k;
      s3_class       <= carrier_class;
      s3_y           <= map_data;
      s3_pilot       <= map_polarity ? {negate(map_data[23:12]), negate(map_data[11:0])} : map_data;
      s3_mode        <= settings.mode;
      s3_phase       <= phase;
      s3_bank_we     <= bank_we;
      s3_first_write <= first_write;
      s3_filter      <= filter;
      s3_emit        <= emit;
      s3_parity      <= symbol_parity;
      s3_layer       <= layer;
      s3_segment     <= map_segment;
      s3_modulation  <= (modulation == 2'd3) ? MOD_64QAM : modulation;
      s3_llr_shift   <= llr_shift;
      s3_ici_shift   <= settings.ici_shift;
    end
  end

  // --------------------------------------------------------------------------
  // Class power, (yI^2 + yQ^2) >> 8
  // --------------------------------------------------------------------------

  // Each square is split at bit 6 into three 6x6 products, registered, and
  // the six terms of both squares are added in the next stage. The power
  // leaves with the map stage and symbol control registers it on arrival.
  logic signed [5:0]  high_i;
  logic signed [5:0]  high_q;
  logic signed [6:0]  low_i;
  logic signed [6:0]  low_q;
  logic signed [11:0] power_hh_i;
  logic signed [11:0] power_hh_q;
  logic signed [12:0] power_hl_i;
  logic signed [12:0] power_hl_q;
  logic [11:0]        power_ll_i;
  logic [11:0]        power_ll_q;

  assign high_i = s1_data[11:6];
  assign high_q = s1_data[23:18];
  assign low_i  = {1'b0, s1_data[5:0]};
  assign low_q  = {1'b0, s1_data[17:12]};

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      power_hh_i <= 12'(high_i * high_i);
      power_hh_q <= 12'(high_q * high_q);
      power_hl_i <= 13'(high_i * low_i);
      power_hl_q <= 13'(high_q * low_q);
      power_ll_i <= 12'(s1_data[5:0] * s1_data[5:0]);
      power_ll_q <= 12'(s1_data[17:12] * s1_data[17:12]);
    end
  end

  always_ff @(posedge clk) begin
    if (count_valid) begin
      class_power <= 16'(({power_hh_i, 12'd0}
                         + {power_hh_q, 12'd0}
                         + {{4{power_hl_i[12]}}, power_hl_i, 7'd0}
                         + {{4{power_hl_q[12]}}, power_hl_q, 7'd0}
                         + {12'd0, power_ll_i}
                         + {12'd0, power_ll_q}) >> 8);
    end
  end

endmodule
