// ============================================================================
// bareilly_ceq.sv
// Channel estimator and demapper top level
// ============================================================================

module bareilly_ceq
  import ceq_pkg::*;
#(
  parameter int INTERP_TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // Carriers, branch A
  input  logic        s_carrier_a_tvalid,
  input  logic [23:0] s_carrier_a_tdata,
  input  logic        s_carrier_a_tuser,

  // Carriers, branch B
  input  logic        s_carrier_b_tvalid,
  input  logic [23:0] s_carrier_b_tdata,
  input  logic        s_carrier_b_tuser,

  // LLRs
  output logic        m_llr_tvalid,
  output logic [39:0] m_llr_tdata,
  output logic        m_llr_tuser,

  // Registers
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  input  logic [2:0]  s_axil_arprot,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  // Test
  input  logic        test_clk,
  input  logic        test_rst_n,
  input  logic        test_mode,
  input  logic [1:0]  test_group,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // Clock roots and resets
  logic                 clk_g0;
  logic                 clk_g1;
  logic                 clk_g2;
  logic                 clk_g3;
  logic                 axil_clk_g3;
  logic                 rst;
  logic                 axil_rst;

  // Settings and symbol control
  settings_t            shadow0;
  settings_t            shadow1;
  logic                 shadow_load;
  logic                 shadow_parity;
  logic                 symbol_parity;
  logic                 carrier_accept;
  logic [1:0]           start_phase;
  logic                 start_bank_we;
  logic                 start_first_write;
  logic                 start_emit;
  logic [1:0]           start_filter_a;
  logic [1:0]           start_filter_b;
  logic                 locked;
  logic [1:0]           phase;
  logic                 emitting;
  logic                 contract_error_set;
  logic                 phase_lost_set;
  logic [15:0]          symbols;

  // Branch A
  logic                 s1_a_valid;
  logic                 s1_a_first;
  logic [15:0]          class_power_a;
  logic                 s3_a_valid;
  logic                 s3_a_first;
  logic                 s3_a_last;
  logic [12:0]          s3_a_k;
  carrier_class_t       s3_a_class;
  logic [23:0]          s3_a_y;
  logic [23:0]          s3_a_pilot;
  logic [1:0]           s3_a_mode;
  logic [1:0]           s3_a_phase;
  logic                 s3_a_bank_we;
  logic                 s3_a_first_write;
  logic [1:0]           s3_a_filter;
  logic                 s3_a_emit;
  logic                 s3_a_first_data;
  logic                 s3_a_parity;
  logic [1:0]           s3_a_layer;
  logic [3:0]           s3_a_segment;
  logic [1:0]           s3_a_modulation;
  logic [2:0]           s3_a_llr_shift;
  logic [4:0]           s3_a_ici_shift;
  logic [3:0]           extract_a_req;
  logic                 extract_a_we;
  logic [8:0]           extract_a_addr;
  logic [31:0]          extract_a_wdata;
  logic [3:0]           extract_a_next;
  logic                 code_a_valid;
  logic                 code_a_first_word;
  logic [1:0]           code_a_phase;
  logic [7:0]           code_a;
  logic [3:0]           interp_a_req;
  logic [8:0]           interp_a_addr;
  logic [3:0][31:0]     bank_a_rdata;
  logic [3:0][23:0]     pilot_a_rdata;
  logic [3:0]           pilot_a_gnt;
  logic [3:0]           bank_a_mismatch;
  logic [23:0]          i29_h_a;
  logic [23:0]          i29_y_a;
  logic [7:0]           i29_code_a;

  // Branch B
  logic                 s1_b_valid;
  logic                 s1_b_first;
  logic [15:0]          class_power_b;
  logic                 s3_b_valid;
  logic                 s3_b_first;
  logic                 s3_b_last;
  logic [12:0]          s3_b_k;
  carrier_class_t       s3_b_class;
  logic [23:0]          s3_b_y;
  logic [23:0]          s3_b_pilot;
  logic [1:0]           s3_b_mode;
  logic [1:0]           s3_b_phase;
  logic                 s3_b_bank_we;
  logic                 s3_b_first_write;
  logic [1:0]           s3_b_filter;
  logic                 s3_b_emit;
  logic                 s3_b_first_data;
  logic                 s3_b_parity;
  logic [1:0]           s3_b_layer;
  logic [3:0]           s3_b_segment;
  logic [1:0]           s3_b_modulation;
  logic [2:0]           s3_b_llr_shift;
  logic [4:0]           s3_b_ici_shift;
  logic [3:0]           extract_b_req;
  logic                 extract_b_we;
  logic [8:0]           extract_b_addr;
  logic [31:0]          extract_b_wdata;
  logic [3:0]           extract_b_next;
  logic                 code_b_valid;
  logic                 code_b_first_word;
  logic [1:0]           code_b_phase;
  logic [7:0]           code_b;
  logic [3:0]           interp_b_req;
  logic [8:0]           interp_b_addr;
  logic [3:0][31:0]     bank_b_rdata;
  logic [3:0][23:0]     pilot_b_rdata;
  logic [3:0]           pilot_b_gnt;
  logic [3:0]           bank_b_mismatch;
  logic [23:0]          i29_h_b;
  logic [23:0]          i29_y_b;
  logic [7:0]           i29_code_b;

  // Transform engine
  logic                 snap_req;
  logic [1:0]           snap_mode;
  logic [1:0]           snap_guard;
  logic [15:0]          snap_threshold;
  logic [3:0]           pilot_req;
  logic [8:0]           pilot_addr;
  logic                 work_req_a;
  logic                 work_we_a;
  logic [8:0]           work_addr_a;
  logic [63:0]          work_wdata_a;
  logic [1:0]           work_wmask_a;
  logic [63:0]          work_rdata_a;
  logic                 work_gnt_a;
  logic                 work_req_b;
  logic                 work_we_b;
  logic [8:0]           work_addr_b;
  logic [63:0]          work_wdata_b;
  logic [1:0]           work_wmask_b;
  logic [63:0]          work_rdata_b;
  logic                 work_gnt_b;
  logic [1:0]           work_mismatch;
  logic                 tap_done;
  logic [1:0]           tap_filter_a;
  logic [1:0]           tap_filter_b;
  logic [23:0]          taps_a;
  logic [23:0]          taps_b;
  logic [15:0]          ir_cycles;

  // Interpolator A carries the control fields for both branches
  logic                 i29_valid;
  logic                 i29_first;
  logic [1:0]           i29_layer;
  logic [3:0]           i29_segment;
  logic [1:0]           i29_phase;
  logic [1:0]           i29_modulation;
  logic [2:0]           i29_llr_shift;
  logic [4:0]           i29_ici_shift;
  logic                 i29_b_valid;
  logic                 i29_b_first;
  logic [1:0]           i29_b_layer;
  logic [3:0]           i29_b_segment;
  logic [1:0]           i29_b_phase;
  logic [1:0]           i29_b_modulation;
  logic [2:0]           i29_b_llr_shift;
  logic [4:0]           i29_b_ici_shift;

  // Combiner to demapper
  logic                 c43_valid;
  logic                 c43_first;
  logic [1:0]           c43_layer;
  logic [3:0]           c43_segment;
  logic [1:0]           c43_phase;
  logic [1:0]           c43_modulation;
  logic [2:0]           c43_llr_shift;
  logic [11:0]          c43_x_real;
  logic [11:0]          c43_x_imag;
  logic [7:0]           c43_csi;
  logic [4:0]           c43_lz;
  logic [4:0]           c43_exponent;

  // Memory BIST
  logic                 between_bursts;
  logic                 mbist_busy;
  logic                 bist_enable;
  logic                 bist_write;
  logic                 bist_read;
  logic [8:0]           bist_address;
  logic                 bist_data;
  logic                 bist_check;
  logic                 bist_expect;

  logic                 unused_inputs;
  logic                 unused_outputs;

  // ---------------------------------------------------------------------------
  // Clocks, resets and test ports
  // ---------------------------------------------------------------------------

  ceq_clock_reset u_clock_reset (
    .clk         (clk),
    .axil_clk    (axil_clk),
    .test_clk    (test_clk),
    .rst_n       (rst_n),
    .axil_rst_n  (axil_rst_n),
    .test_rst_n  (test_rst_n),
    .test_mode   (test_mode),
    .test_group  (test_group),
    .scan_en     (scan_en),
    .clk_g0      (clk_g0),
    .clk_g1      (clk_g1),
    .clk_g2      (clk_g2),
    .clk_g3      (clk_g3),
    .axil_clk_g3 (axil_clk_g3),
    .rst         (rst),
    .axil_rst    (axil_rst)
  );

  // Scan chains are stitched after placement and replace this tie.
  assign scan_out = 8'd0;

  assign unused_inputs  = ^{scan_in, s_axil_awprot, s_axil_arprot, s_axil_awaddr[1:0], s_axil_araddr[1:0]};
  assign unused_outputs = ^{s3_a_k, s3_a_parity, s3_b_k, s3_b_parity, work_gnt_a, work_gnt_b,
                            i29_b_valid, i29_b_first, i29_b_layer, i29_b_segment, i29_b_phase,
                            i29_b_modulation, i29_b_llr_shift, i29_b_ici_shift};

  // ---------------------------------------------------------------------------
  // Group 3: registers, symbol control, back end and BIST
  // ---------------------------------------------------------------------------

  ceq_regs #(
    .LOAD_LAG (2)
  ) u_regs (
    .axil_clk           (axil_clk_g3),
    .axil_rst           (axil_rst),
    .clk                (clk_g3),
    .rst                (rst),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_awaddr      (s_axil_awaddr[11:2]),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_araddr      (s_axil_araddr[11:2]),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .shadow_load        (shadow_load),
    .shadow_parity      (shadow_parity),
    .shadow0            (shadow0),
    .shadow1            (shadow1),
    .locked             (locked),
    .phase              (phase),
    .emitting           (emitting),
    .contract_error_set (contract_error_set),
    .phase_lost_set     (phase_lost_set),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail),
    .mbist_busy         (mbist_busy),
    .taps_a             (taps_a),
    .taps_b             (taps_b),
    .symbols            (symbols),
    .ir_cycles          (ir_cycles)
  );

  ceq_symbol_ctrl u_symbol_ctrl (
    .clk                (clk_g3),
    .rst                (rst),
    .a_valid            (s1_a_valid),
    .a_first            (s1_a_first),
    .b_valid            (s1_b_valid),
    .b_first            (s1_b_first),
    .a_power            (class_power_a),
    .b_power            (class_power_b),
    .shadow0            (shadow0),
    .shadow1            (shadow1),
    .shadow_load        (shadow_load),
    .shadow_parity      (shadow_parity),
    .symbol_parity      (symbol_parity),
    .carrier_accept     (carrier_accept),
    .start_phase        (start_phase),
    .start_bank_we      (start_bank_we),
    .start_first_write  (start_first_write),
    .start_emit         (start_emit),
    .start_filter_a     (start_filter_a),
    .start_filter_b     (start_filter_b),
    .snap_req           (snap_req),
    .snap_mode          (snap_mode),
    .snap_guard         (snap_guard),
    .snap_threshold     (snap_threshold),
    .tap_done           (tap_done),
    .tap_filter_a       (tap_filter_a),
    .tap_filter_b       (tap_filter_b),
    .between_bursts     (between_bursts),
    .mbist_busy         (mbist_busy),
    .locked             (locked),
    .phase              (phase),
    .emitting           (emitting),
    .contract_error_set (contract_error_set),
    .phase_lost_set     (phase_lost_set),
    .symbols            (symbols)
  );

  ceq_combiner u_combiner (
    .clk            (clk_g3),
    .rst            (rst),
    .i29_valid      (i29_valid),
    .i29_first      (i29_first),
    .i29_layer      (i29_layer),
    .i29_segment    (i29_segment),
    .i29_phase      (i29_phase),
    .i29_modulation (i29_modulation),
    .i29_llr_shift  (i29_llr_shift),
    .i29_ici_shift  (i29_ici_shift),
    .i29_h_a        (i29_h_a),
    .i29_y_a        (i29_y_a),
    .i29_code_a     (i29_code_a),
    .i29_h_b        (i29_h_b),
    .i29_y_b        (i29_y_b),
    .i29_code_b     (i29_code_b),
    .c43_valid      (c43_valid),
    .c43_first      (c43_first),
    .c43_layer      (c43_layer),
    .c43_segment    (c43_segment),
    .c43_phase      (c43_phase),
    .c43_modulation (c43_modulation),
    .c43_llr_shift  (c43_llr_shift),
    .c43_x_real     (c43_x_real),
    .c43_x_imag     (c43_x_imag),
    .c43_csi        (c43_csi),
    .c43_lz         (c43_lz),
    .c43_exponent   (c43_exponent)
  );

  ceq_demapper u_demapper (
    .clk            (clk_g3),
    .rst            (rst),
    .c43_valid      (c43_valid),
    .c43_first      (c43_first),
    .c43_layer      (c43_layer),
    .c43_segment    (c43_segment),
    .c43_phase      (c43_phase),
    .c43_modulation (c43_modulation),
    .c43_llr_shift  (c43_llr_shift),
    .c43_x_real     (c43_x_real),
    .c43_x_imag     (c43_x_imag),
    .c43_csi        (c43_csi),
    .c43_lz         (c43_lz),
    .c43_exponent   (c43_exponent),
    .abandon        (contract_error_set),
    .m_llr_tvalid   (m_llr_tvalid),
    .m_llr_tdata    (m_llr_tdata),
    .m_llr_tuser    (m_llr_tuser)
  );

  ceq_mbist u_mbist (
    .clk            (clk_g3),
    .rst            (rst),
    .mbist_start    (mbist_start),
    .between_bursts (between_bursts),
    .mbist_busy     (mbist_busy),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .bist_enable    (bist_enable),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_mismatch  ({work_mismatch, bank_b_mismatch, bank_a_mismatch})
  );

  // ---------------------------------------------------------------------------
  // Group 0: branch A
  // ---------------------------------------------------------------------------

  ceq_carrier_in u_carrier_a (
    .clk               (clk_g0),
    .rst               (rst),
    .s_tvalid          (s_carrier_a_tvalid),
    .s_tdata           (s_carrier_a_tdata),
    .s_tuser           (s_carrier_a_tuser),
    .shadow0           (shadow0),
    .shadow1           (shadow1),
    .symbol_parity     (symbol_parity),
    .carrier_accept    (carrier_accept),
    .start_phase       (start_phase),
    .start_bank_we     (start_bank_we),
    .start_first_write (start_first_write),
    .start_emit        (start_emit),
    .start_filter      (start_filter_a),
    .s1_valid          (s1_a_valid),
    .s1_first          (s1_a_first),
    .class_power       (class_power_a),
    .s3_valid          (s3_a_valid),
    .s3_first          (s3_a_first),
    .s3_last           (s3_a_last),
    .s3_k              (s3_a_k),
    .s3_class          (s3_a_class),
    .s3_y              (s3_a_y),
    .s3_pilot          (s3_a_pilot),
    .s3_mode           (s3_a_mode),
    .s3_phase          (s3_a_phase),
    .s3_bank_we        (s3_a_bank_we),
    .s3_first_write    (s3_a_first_write),
    .s3_filter         (s3_a_filter),
    .s3_emit           (s3_a_emit),
    .s3_first_data     (s3_a_first_data),
    .s3_parity         (s3_a_parity),
    .s3_layer          (s3_a_layer),
    .s3_segment        (s3_a_segment),
    .s3_modulation     (s3_a_modulation),
    .s3_llr_shift      (s3_a_llr_shift),
    .s3_ici_shift      (s3_a_ici_shift)
  );

  ceq_pilot_extract u_pilot_a (
    .clk             (clk_g0),
    .rst             (rst),
    .s3_valid        (s3_a_valid),
    .s3_first        (s3_a_first),
    .s3_class        (s3_a_class),
    .s3_pilot        (s3_a_pilot),
    .s3_mode         (s3_a_mode),
    .s3_phase        (s3_a_phase),
    .s3_bank_we      (s3_a_bank_we),
    .s3_first_write  (s3_a_first_write),
    .c0_req          (extract_a_req),
    .c0_we           (extract_a_we),
    .c0_addr         (extract_a_addr),
    .c0_wdata        (extract_a_wdata),
    .bank_rdata      (bank_a_rdata),
    .c0_next         (extract_a_next),
    .code_valid      (code_a_valid),
    .code_first_word (code_a_first_word),
    .code_phase      (code_a_phase),
    .code            (code_a)
  );

  ceq_freq_interp #(
    .TAPS         (INTERP_TAPS),
    .PASS_CONTROL (1'b1)
  ) u_interp_a (
    .clk             (clk_g0),
    .rst             (rst),
    .s3_valid        (s3_a_valid),
    .s3_first        (s3_a_first),
    .s3_last         (s3_a_last),
    .s3_class        (s3_a_class),
    .s3_y            (s3_a_y),
    .s3_pilot        (s3_a_pilot),
    .s3_mode         (s3_a_mode),
    .s3_phase        (s3_a_phase),
    .s3_filter       (s3_a_filter),
    .s3_emit         (s3_a_emit),
    .s3_first_data   (s3_a_first_data),
    .s3_layer        (s3_a_layer),
    .s3_segment      (s3_a_segment),
    .s3_modulation   (s3_a_modulation),
    .s3_llr_shift    (s3_a_llr_shift),
    .s3_ici_shift    (s3_a_ici_shift),
    .c1_req          (interp_a_req),
    .c1_addr         (interp_a_addr),
    .bank_rdata      (bank_a_rdata),
    .c0_next         (extract_a_next),
    .code_valid      (code_a_valid),
    .code_first_word (code_a_first_word),
    .code_phase      (code_a_phase),
    .code            (code_a),
    .i29_h           (i29_h_a),
    .i29_y           (i29_y_a),
    .i29_code        (i29_code_a),
    .i29_valid       (i29_valid),
    .i29_first       (i29_first),
    .i29_layer       (i29_layer),
    .i29_segment     (i29_segment),
    .i29_phase       (i29_phase),
    .i29_modulation  (i29_modulation),
    .i29_llr_shift   (i29_llr_shift),
    .i29_ici_shift   (i29_ici_shift)
  );

  ceq_bank_port #(
    .WIDTH (32)
  ) u_bank_port_a0 (
    .clk           (clk_g0),
    .rst           (rst),
    .c0_req        (extract_a_req[0]),
    .c0_we         (extract_a_we),
    .c0_addr       (extract_a_addr),
    .c0_wdata      (extract_a_wdata),
    .c1_req        (interp_a_req[0]),
    .c1_addr       (interp_a_addr),
    .c2_req        (pilot_req[0]),
    .c2_we         (1'b0),
    .c2_addr       (pilot_addr),
    .c2_wdata      (32'd0),
    .c2_wmask      (1'b1),
    .c2_gnt        (pilot_a_gnt[0]),
    .rdata         (bank_a_rdata[0]),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bank_a_mismatch[0])
  );

  ceq_bank_port #(
    .WIDTH (32)
  ) u_bank_port_a1 (
    .clk           (clk_g0),
    .rst           (rst),
    .c0_req        (extract_a_req[1]),
    .c0_we         (extract_a_we),
    .c0_addr       (extract_a_addr),
    .c0_wdata      (extract_a_wdata),
    .c1_req        (interp_a_req[1]),
    .c1_addr       (interp_a_addr),
    .c2_req        (pilot_req[1]),
    .c2_we         (1'b0),
    .c2_addr       (pilot_addr),
    .c2_wdata      (32'd0),
    .c2_wmask      (1'b1),
    .c2_gnt        (pilot_a_gnt[1]),
    .rdata         (bank_a_rdata[1]),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bank_a_mismatch[1])
  );

  ceq_bank_port #(
    .WIDTH (32)
  ) u_bank_port_a2 (
    .clk           (clk_g0),
    .rst           (rst),
    .c0_req        (extract_a_req[2]),
    .c0_we         (extract_a_we),
    .c0_addr       (extract_a_addr),
    .c0_wdata      (extract_a_wdata),
    .c1_req        (interp_a_req[2]),
    .c1_addr       (interp_a_addr),
    .c2_req        (pilot_req[2]),
    .c2_we         (1'b0),
    .c2_addr       (pilot_addr),
    .c2_wdata      (32'd0),
    .c2_wmask      (1'b1),
    .c2_gnt        (pilot_a_gnt[2]),
    .rdata         (bank_a_rdata[2]),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bank_a_mismatch[2])
  );

  ceq_bank_port #(
    .WIDTH (32)
  ) u_bank_port_a3 (
    .clk           (clk_g0),
    .rst           (rst),
    .c0_req        (extract_a_req[3]),
    .c0_we         (extract_a_we),
    .c0_addr       (extract_a_addr),
    .c0_wdata      (extract_a_wdata),
    .c1_req        (interp_a_req[3]),
    .c1_addr       (interp_a_addr),
    .c2_req        (pilot_req[3]),
    .c2_we         (1'b0),
    .c2_addr       (pilot_addr),
    .c2_wdata      (32'd0),
    .c2_wmask      (1'b1),
    .c2_gnt        (pilot_a_gnt[3]),
    .rdata         (bank_a_rdata[3]),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bank_a_mismatch[3])
  );

  // The engine reads I and Q only, the change-power code stays behind.
  for (genvar p = 0; p < 4; p++) begin : g_pilot_a
    assign pilot_a_rdata[p] = bank_a_rdata[p][23:0];
  end

  // ---------------------------------------------------------------------------
  // Group 1: branch B
  // ---------------------------------------------------------------------------

  ceq_carrier_in u_carrier_b (
    .clk               (clk_g1),
    .rst               (rst),
    .s_tvalid          (s_carrier_b_tvalid),
    .s_tdata           (s_carrier_b_tdata),
    .s_tuser           (s_carrier_b_tuser),
    .shadow0           (shadow0),
    .shadow1           (shadow1),
    .symbol_parity     (symbol_parity),
    .carrier_accept    (carrier_accept),
    .start_phase       (start_phase),
    .start_bank_we     (start_bank_we),
    .start_first_write (start_first_write),
    .start_emit        (start_emit),
    .start_filter      (start_filter_b),
    .s1_valid          (s1_b_valid),
    .s1_first          (s1_b_first),
    .class_power       (class_power_b),
    .s3_valid          (s3_b_valid),
    .s3_first          (s3_b_first),
    .s3_last           (s3_b_last),
    .s3_k              (s3_b_k),
    .s3_class          (s3_b_class),
    .s3_y              (s3_b_y),
    .s3_pilot          (s3_b_pilot),
    .s3_mode           (s3_b_mode),
    .s3_phase          (s3_b_phase),
    .s3_bank_we        (s3_b_bank_we),
    .s3_first_write    (s3_b_first_write),
    .s3_filter         (s3_b_filter),
    .s3_emit           (s3_b_emit),
    .s3_first_data     (s3_b_first_data),
    .s3_parity         (s3_b_parity),
    .s3_layer          (s3_b_layer),
    .s3_segment        (s3_b_segment),
    .s3_modulation     (s3_b_modulation),
    .s3_llr_shift      (s3_b_llr_shift),
    .s3_ici_shift      (s3_b_ici_shift)
  );

  ceq_pilot_extract u_pilot_b (
    .clk             (clk_g1),
    .rst             (rst),
    .s3_valid        (s3_b_valid),
    .s3_first        (s3_b_first),
    .s3_class        (s3_b_class),
    .s3_pilot        (s3_b_pilot),
    .s3_mode         (s3_b_mode),
    .s3_phase        (s3_b_phase),
    .s3_bank_we      (s3_b_bank_we),
    .s3_first_write  (s3_b_first_write),
    .c0_req          (extract_b_req),
    .c0_we           (extract_b_we),
    .c0_addr         (extract_b_addr),
    .c0_wdata        (extract_b_wdata),
    .bank_rdata      (bank_b_rdata),
    .c0_next         (extract_b_next),
    .code_valid      (code_b_valid),
    .code_first_word (code_b_first_word),
    .code_phase      (code_b_phase),
    .code            (code_b)
  );

  ceq_freq_interp #(
    .TAPS         (INTERP_TAPS),
    .PASS_CONTROL (1'b0)
  ) u_interp_b (
    .clk             (clk_g1),
    .rst             (rst),
    .s3_valid        (s3_b_valid),
    .s3_first        (s3_b_first),
    .s3_last         (s3_b_last),
    .s3_class        (s3_b_class),
    .s3_y            (s3_b_y),
    .s3_pilot        (s3_b_pilot),
    .s3_mode         (s3_b_mode),
    .s3_phase        (s3_b_phase),
    .s3_filter       (s3_b_filter),
    .s3_emit         (s3_b_emit),
    .s3_first_data   (s3_b_first_data),
    .s3_layer        (s3_b_layer),
    .s3_segment      (s3_b_segment),
    .s3_modulation   (s3_b_modulation),
    .s3_llr_shift    (s3_b_llr_shift),
    .s3_ici_shift    (s3_b_ici_shift),
    .c1_req          (interp_b_req),
    .c1_addr         (interp_b_addr),
    .bank_rdata      (bank_b_rdata),
    .c0_next         (extract_b_next),
    .code_valid      (code_b_valid),
    .code_first_word (code_b_first_word),
    .code_phase      (code_b_phase),
    .code            (code_b),
    .i29_h           (i29_h_b),
    .i29_y           (i29_y_b),
    .i29_code        (i29_code_b),
    .i29_valid       (i29_b_valid),
    .i29_first       (i29_b_first),
    .i29_layer       (i29_b_layer),
    .i29_segment     (i29_b_segment),
    .i29_phase       (i29_b_phase),
    .i29_modulation  (i29_b_modulation),
    .i29_llr_shift   (i29_b_llr_shift),
    .i29_ici_shift   (i29_b_ici_shift)
  );

  ceq_bank_port #(
    .WIDTH (32)
  ) u_bank_port_b0 (
    .clk           (clk_g1),
    .rst           (rst),
    .c0_req        (extract_b_req[0]),
    .c0_we         (extract_b_we),
    .c0_addr       (extract_b_addr),
    .c0_wdata      (extract_b_wdata),
    .c1_req        (interp_b_req[0]),
    .c1_addr       (interp_b_addr),
    .c2_req        (pilot_req[0]),
    .c2_we         (1'b0),
    .c2_addr       (pilot_addr),
    .c2_wdata      (32'd0),
    .c2_wmask      (1'b1),
    .c2_gnt        (pilot_b_gnt[0]),
    .rdata         (bank_b_rdata[0]),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bank_b_mismatch[0])
  );

  ceq_bank_port #(
    .WIDTH (32)
  ) u_bank_port_b1 (
    .clk           (clk_g1),
    .rst           (rst),
    .c0_req        (extract_b_req[1]),
    .c0_we         (extract_b_we),
    .c0_addr       (extract_b_addr),
    .c0_wdata      (extract_b_wdata),
    .c1_req        (interp_b_req[1]),
    .c1_addr       (interp_b_addr),
    .c2_req        (pilot_req[1]),
    .c2_we         (1'b0),
    .c2_addr       (pilot_addr),
    .c2_wdata      (32'd0),
    .c2_wmask      (1'b1),
    .c2_gnt        (pilot_b_gnt[1]),
    .rdata         (bank_b_rdata[1]),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bank_b_mismatch[1])
  );

  ceq_bank_port #(
    .WIDTH (32)
  ) u_bank_port_b2 (
    .clk           (clk_g1),
    .rst           (rst),
    .c0_req        (extract_b_req[2]),
    .c0_we         (extract_b_we),
    .c0_addr       (extract_b_addr),
    .c0_wdata      (extract_b_wdata),
    .c1_req        (interp_b_req[2]),
    .c1_addr       (interp_b_addr),
    .c2_req        (pilot_req[2]),
    .c2_we         (1'b0),
    .c2_addr       (pilot_addr),
    .c2_wdata      (32'd0),
    .c2_wmask      (1'b1),
    .c2_gnt        (pilot_b_gnt[2]),
    .rdata         (bank_b_rdata[2]),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bank_b_mismatch[2])
  );

  ceq_bank_port #(
    .WIDTH (32)
  ) u_bank_port_b3 (
    .clk           (clk_g1),
    .rst           (rst),
    .c0_req        (extract_b_req[3]),
    .c0_we         (extract_b_we),
    .c0_addr       (extract_b_addr),
    .c0_wdata      (extract_b_wdata),
    .c1_req        (interp_b_req[3]),
    .c1_addr       (interp_b_addr),
    .c2_req        (pilot_req[3]),
    .c2_we         (1'b0),
    .c2_addr       (pilot_addr),
    .c2_wdata      (32'd0),
    .c2_wmask      (1'b1),
    .c2_gnt        (pilot_b_gnt[3]),
    .rdata         (bank_b_rdata[3]),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bank_b_mismatch[3])
  );

  // The engine reads I and Q only, the change-power code stays behind.
  for (genvar p = 0; p < 4; p++) begin : g_pilot_b
    assign pilot_b_rdata[p] = bank_b_rdata[p][23:0];
  end

  // ---------------------------------------------------------------------------
  // Group 2: transform engine and work banks
  // ---------------------------------------------------------------------------

  ceq_transform u_transform (
    .clk             (clk_g2),
    .rst             (rst),
    .snap_req        (snap_req),
    .snap_mode       (snap_mode),
    .snap_guard      (snap_guard),
    .snap_threshold  (snap_threshold),
    .pilot_req       (pilot_req),
    .pilot_addr      (pilot_addr),
    .pilot_gnt_a     (pilot_a_gnt),
    .pilot_gnt_b     (pilot_b_gnt),
    .pilot_rdata_a   (pilot_a_rdata),
    .pilot_rdata_b   (pilot_b_rdata),
    .work_req_a      (work_req_a),
    .work_we_a       (work_we_a),
    .work_addr_a     (work_addr_a),
    .work_wdata_a    (work_wdata_a),
    .work_wmask_a    (work_wmask_a),
    .work_rdata_a    (work_rdata_a),
    .work_req_b      (work_req_b),
    .work_we_b       (work_we_b),
    .work_addr_b     (work_addr_b),
    .work_wdata_b    (work_wdata_b),
    .work_wmask_b    (work_wmask_b),
    .work_rdata_b    (work_rdata_b),
    .tap_done        (tap_done),
    .tap_filter_a    (tap_filter_a),
    .tap_filter_b    (tap_filter_b),
    .taps_a          (taps_a),
    .taps_b          (taps_b),
    .ir_cycles       (ir_cycles)
  );

  ceq_bank_port #(
    .WIDTH (64)
  ) u_bank_port_w0 (
    .clk           (clk_g2),
    .rst           (rst),
    .c0_req        (1'b0),
    .c0_we         (1'b0),
    .c0_addr       (9'd0),
    .c0_wdata      (64'd0),
    .c1_req        (1'b0),
    .c1_addr       (9'd0),
    .c2_req        (work_req_a),
    .c2_we         (work_we_a),
    .c2_addr       (work_addr_a),
    .c2_wdata      (work_wdata_a),
    .c2_wmask      (work_wmask_a),
    .c2_gnt        (work_gnt_a),
    .rdata         (work_rdata_a),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (work_mismatch[0])
  );

  ceq_bank_port #(
    .WIDTH (64)
  ) u_bank_port_w1 (
    .clk           (clk_g2),
    .rst           (rst),
    .c0_req        (1'b0),
    .c0_we         (1'b0),
    .c0_addr       (9'd0),
    .c0_wdata      (64'd0),
    .c1_req        (1'b0),
    .c1_addr       (9'd0),
    .c2_req        (work_req_b),
    .c2_we         (work_we_b),
    .c2_addr       (work_addr_b),
    .c2_wdata      (work_wdata_b),
    .c2_wmask      (work_wmask_b),
    .c2_gnt        (work_gnt_b),
    .rdata         (work_rdata_b),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (work_mismatch[1])
  );

endmodule
