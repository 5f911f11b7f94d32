// ============================================================================
// ceq_regs.sv
// AXI4-Lite register file and shadow settings
// ============================================================================

module ceq_regs
  import ceq_pkg::*;
#(
  parameter int LOAD_LAG = 2
) (
  input  logic        axil_clk,
  input  logic        axil_rst,
  input  logic        clk,
  input  logic        rst,

  // AXI4-Lite slave
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:2] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:2] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  // Shadow sets
  input  logic        shadow_load,
  input  logic        shadow_parity,
  output settings_t   shadow0,
  output settings_t   shadow1,

  // Status
  input  logic        locked,
  input  logic [1:0]  phase,
  input  logic        emitting,
  input  logic        contract_error_set,
  input  logic        phase_lost_set,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic        mbist_busy,
  input  logic [23:0] taps_a,
  input  logic [23:0] taps_b,
  input  logic [15:0] symbols,
  input  logic [15:0] ir_cycles
);

  // Word addresses
  localparam logic [11:2] ADDR_ID         = 10'h000;
  localparam logic [11:2] ADDR_CTRL       = 10'h001;
  localparam logic [11:2] ADDR_LAYER_A    = 10'h002;
  localparam logic [11:2] ADDR_LAYER_B    = 10'h003;
  localparam logic [11:2] ADDR_LAYER_C    = 10'h004;
  localparam logic [11:2] ADDR_ESTIMATION = 10'h005;
  localparam logic [11:2] ADDR_STATUS     = 10'h006;
  localparam logic [11:2] ADDR_TAPS_A     = 10'h007;
  localparam logic [11:2] ADDR_TAPS_B     = 10'h008;
  localparam logic [11:2] ADDR_SYMBOLS    = 10'h009;
  localparam logic [11:2] ADDR_IR_CYCLES  = 10'h00A;

  localparam logic [31:0] ID_VALUE = 32'h4345_5101;

  logic        aw_full;
  logic        w_full;
  logic        write_now;
  logic        response_valid;
  logic        read_valid;
  logic [11:2] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        ar_full;
  logic [11:2] read_address;
  logic [31:0] read_value;
  settings_t   settings;
  logic        clear_contract_error;
  logic        clear_phase_lost;
  logic        clear_contract_error_seen;
  logic        clear_phase_lost_seen;
  logic        contract_error;
  logic        phase_lost;
  settings_t   settings_copy [LOAD_LAG];
  logic        unused_write_bits;

  // ---------------------------------------------------------------------------
  // Write channels
  // ---------------------------------------------------------------------------

  // Handshake outputs drop as soon as the synchronized reset is asserted, so
  // that no transfer completes on the edge that clears the channel state.
  assign s_axil_awready = ~axil_rst & ~aw_full & ~response_valid;
  assign s_axil_wready  = ~axil_rst & ~w_full & ~response_valid;
  assign s_axil_bvalid  = ~axil_rst & response_valid;
  assign s_axil_bresp   = 2'b00;
  assign write_now      = aw_full & w_full;

  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      aw_full        <= 1'b0;
      w_full         <= 1'b0;
      response_valid <= 1'b0;
    end else if (write_now) begin
      aw_full        <= 1'b0;
      w_full         <= 1'b0;
      response_valid <= 1'b1;
    end else begin
      if (s_axil_awvalid && s_axil_awready) begin
        aw_full <= 1'b1;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        w_full <= 1'b1;
      end
      if (s_axil_bready) begin
        response_valid <= 1'b0;
      end
    end
  end

  assign unused_write_bits = ^{write_data[15:11], write_data[7]};

  always_ff @(posedge axil_clk) begin
    if (s_axil_awvalid && s_axil_awready) begin
      write_address <= s_axil_awaddr;
    end
    if (s_axil_wvalid && s_axil_wready) begin
      write_data   <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      settings.mode          <= 2'd3;
      settings.guard         <= 2'd0;
      settings.phase_force   <= 1'b0;
      settings.phase_value   <= 2'd0;
      settings.segments_a    <= 4'd13;
      settings.modulation_a  <= MOD_64QAM;
      settings.llr_shift_a   <= 3'd3;
      settings.segments_b    <= 4'd0;
      settings.modulation_b  <= MOD_64QAM;
      settings.llr_shift_b   <= 3'd3;
      settings.modulation_c  <= MOD_64QAM;
      settings.llr_shift_c   <= 3'd3;
      settings.ici_shift     <= 5'd8;
      settings.tap_threshold <= 16'h0040;
    end else if (write_now) begin
      case (write_address)
        ADDR_CTRL: begin
          if (write_strobe[0]) begin
            settings.mode        <= write_data[1:0];
            settings.guard       <= write_data[3:2];
            settings.phase_force <= write_data[4];
            settings.phase_value <= write_data[6:5];
          end
        end
        ADDR_LAYER_A: begin
          if (write_strobe[0]) begin
            settings.segments_a   <= write_data[3:0];
            settings.modulation_a <= write_data[5:4];
          end
          if (write_strobe[1]) begin
            settings.llr_shift_a <= write_data[10:8];
          end
        end
        ADDR_LAYER_B: begin
          if (write_strobe[0]) begin
            settings.segments_b   <= write_data[3:0];
            settings.modulation_b <= write_data[5:4];
          end
          if (write_strobe[1]) begin
            settings.llr_shift_b <= write_data[10:8];
          end
        end
        ADDR_LAYER_C: begin
          if (write_strobe[0]) begin
            settings.modulation_c <= write_data[5:4];
          end
          if (write_strobe[1]) begin
            settings.llr_shift_c <= write_data[10:8];
          end
        end
        ADDR_ESTIMATION: begin
          if (write_strobe[0]) begin
            settings.ici_shift <= write_data[4:0];
          end
          if (write_strobe[2]) begin
            settings.tap_threshold[7:0] <= write_data[23:16];
          end
          if (write_strobe[3]) begin
            settings.tap_threshold[15:8] <= write_data[31:24];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // W1C requests, one axil_clk cycle long
  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      clear_contract_error <= 1'b0;
      clear_phase_lost     <= 1'b0;
    end else begin
      clear_contract_error <= write_now & (write_address == ADDR_STATUS) & write_strobe[1] & write_data[8];
      clear_phase_lost     <= write_now & (write_address == ADDR_STATUS) & write_strobe[1] & write_data[9];
    end
  end

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------

  assign s_axil_arready = ~axil_rst & ~ar_full & ~read_valid;
  assign s_axil_rvalid  = ~axil_rst & read_valid;
  assign s_axil_rresp   = 2'b00;

  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      ar_full    <= 1'b0;
      read_valid <= 1'b0;
    end else if (ar_full) begin
      ar_full    <= 1'b0;
      read_valid <= 1'b1;
    end else begin
      if (s_axil_arvalid && s_axil_arready) begin
        ar_full <= 1'b1;
      end
      if (s_axil_rready) begin
        read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (s_axil_arvalid && s_axil_arready) begin
      read_address <= s_axil_araddr;
    end
    if (ar_full) begin
      s_axil_rdata <= read_value;
    end
  end

  // Status bits come straight from the clk domain, because the two clocks
  // are related.
  always_comb begin
    read_value = 32'd0;
    case (read_address)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_CTRL: begin
        read_value[1:0] = settings.mode;
        read_value[3:2] = settings.guard;
        read_value[4]   = settings.phase_force;
        read_value[6:5] = settings.phase_value;
      end
      ADDR_LAYER_A: begin
        read_value[3:0]  = settings.segments_a;
        read_value[5:4]  = settings.modulation_a;
        read_value[10:8] = settings.llr_shift_a;
      end
      ADDR_LAYER_B: begin
        read_value[3:0]  = settings.segments_b;
        read_value[5:4]  = settings.modulation_b;
        read_value[10:8] = settings.llr_shift_b;
      end
      ADDR_LAYER_C: begin
        read_value[5:4]  = settings.modulation_c;
        read_value[10:8] = settings.llr_shift_c;
      end
      ADDR_ESTIMATION: begin
        read_value[4:0]   = settings.ici_shift;
        read_value[31:16] = settings.tap_threshold;
      end
      ADDR_STATUS: begin
        read_value[0]   = locked;
        read_value[2:1] = phase;
        read_value[3]   = emitting;
        read_value[8]   = contract_error;
        read_value[9]   = phase_lost;
        read_value[16]  = mbist_done;
        read_value[17]  = mbist_fail;
        read_value[18]  = mbist_busy;
      end
      ADDR_TAPS_A: begin
        read_value[23:0] = taps_a;
      end
      ADDR_TAPS_B: begin
        read_value[23:0] = taps_b;
      end
      ADDR_SYMBOLS: begin
        read_value[15:0] = symbols;
      end
      ADDR_IR_CYCLES: begin
        read_value[15:0] = ir_cycles;
      end
      default: begin
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Sticky status
  // ---------------------------------------------------------------------------

  // A clear request spans two clk cycles, so only its first cycle clears.
  // A set in either cycle then survives.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_contract_error_seen <= 1'b0;
      clear_phase_lost_seen     <= 1'b0;
      contract_error            <= 1'b0;
      phase_lost                <= 1'b0;
    end else begin
      clear_contract_error_seen <= clear_contract_error;
      clear_phase_lost_seen     <= clear_phase_lost;
      if (contract_error_set) begin
        contract_error <= 1'b1;
      end else if (clear_contract_error && !clear_contract_error_seen) begin
        contract_error <= 1'b0;
      end
      if (phase_lost_set) begin
        phase_lost <= 1'b1;
      end else if (clear_phase_lost && !clear_phase_lost_seen) begin
        phase_lost <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Shadow sets
  // ---------------------------------------------------------------------------

  // The copies delay the settings by the time symbol control takes to
  // signal a symbol start, so a symbol gets the values held at the edge that
  // sampled its first carrier (LOAD_LAG edges before shadow_load is taken).
  always_ff @(posedge clk) begin
    settings_copy[0] <= settings;
    for (int i = 1; i < LOAD_LAG; i++) begin
      settings_copy[i] <= settings_copy[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (shadow_load && !shadow_parity) begin
      shadow0 <= settings_copy[LOAD_LAG - 1];
    end
    if (shadow_load && shadow_parity) begin
      shadow1 <= settings_copy[LOAD_LAG - 1];
    end
  end

endmodule
