// ============================================================================
// xcheck_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module xcheck_tb;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  reg         clk                = 1'b0;
  reg         rst_n;
  reg         s_carrier_a_tvalid = 1'b0;
  reg  [23:0] s_carrier_a_tdata  = 24'd0;
  reg         s_carrier_a_tuser  = 1'b0;
  reg         s_carrier_b_tvalid = 1'b0;
  reg  [23:0] s_carrier_b_tdata  = 24'd0;
  reg         s_carrier_b_tuser  = 1'b0;
  wire        m_llr_tvalid;
  wire [39:0] m_llr_tdata;
  wire        m_llr_tuser;
  reg         axil_clk           = 1'b0;
  reg         axil_rst_n;
  reg         s_axil_awvalid     = 1'b0;
  wire        s_axil_awready;
  reg  [11:0] s_axil_awaddr      = 12'd0;
  reg         s_axil_wvalid      = 1'b0;
  wire        s_axil_wready;
  reg  [31:0] s_axil_wdata       = 32'd0;
  wire        s_axil_bvalid;
  reg         s_axil_bready      = 1'b0;
  wire [1:0]  s_axil_bresp;
  reg         s_axil_arvalid     = 1'b0;
  wire        s_axil_arready;
  reg  [11:0] s_axil_araddr      = 12'd0;
  wire        s_axil_rvalid;
  reg         s_axil_rready      = 1'b0;
  wire [31:0] s_axil_rdata;
  wire [1:0]  s_axil_rresp;
  reg         test_clk           = 1'b0;
  reg         test_rst_n;
  wire [7:0]  scan_out;
  reg         mbist_start        = 1'b0;
  wire        mbist_done;
  wire        mbist_fail;

  bareilly_ceq dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .s_carrier_a_tvalid (s_carrier_a_tvalid),
    .s_carrier_a_tdata  (s_carrier_a_tdata),
    .s_carrier_a_tuser  (s_carrier_a_tuser),
    .s_carrier_b_tvalid (s_carrier_b_tvalid),
    .s_carrier_b_tdata  (s_carrier_b_tdata),
    .s_carrier_b_tuser  (s_carrier_b_tuser),
    .m_llr_tvalid       (m_llr_tvalid),
    .m_llr_tdata        (m_llr_tdata),
    .m_llr_tuser        (m_llr_tuser),
    .axil_clk           (axil_clk),
    .axil_rst_n         (axil_rst_n),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awprot      (3'd0),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (4'hF),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arprot      (3'd0),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .test_clk           (test_clk),
    .test_rst_n         (test_rst_n),
    .test_mode          (1'b0),
    .test_group         (2'd0),
    .scan_en            (1'b0),
    .scan_in            (8'd0),
    .scan_out           (scan_out),
    .mbist_start        (mbist_start),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  integer edge_count = 0;

  always begin
    #4.1665;
    edge_count = edge_count + 1;
    clk = 1'b1;
    axil_clk = edge_count[0];
    #4.1665;
    clk = 1'b0;
  end

  always begin
    #5.0 test_clk = 1'b1;
    #5.0 test_clk = 1'b0;
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  wire [8:0] control = {m_llr_tvalid, m_llr_tuser, s_axil_awready, s_axil_wready, s_axil_arready,
                        s_axil_bvalid, s_axil_rvalid, mbist_done, mbist_fail};

  integer checked  = 0;
  integer unknowns = 0;

  // Resets have acted from the eighth edge of the reset on
  always @(negedge clk) begin
    if (edge_count >= 8) begin
      checked = checked + 1;
      if ($isunknown(control)) begin
        unknowns = unknowns + 1;
        if (unknowns <= 10)
          $display("XCHECK FAIL: edge %0d: control outputs %b (tvalid tuser awready wready arready bvalid rvalid mbist_done mbist_fail)",
                   edge_count, control);
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task axil_write(input [11:0] address, input [31:0] data);
    integer ticks;
    begin
      @(negedge clk);
      while (!axil_clk) @(negedge clk);
      s_axil_awaddr  = address;
      s_axil_wdata   = data;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid  = 1'b1;
      s_axil_bready  = 1'b1;
      ticks = 0;
      while (ticks < 64 && !(s_axil_bvalid === 1'b1)) begin
        @(posedge axil_clk);
        #1;
        if (s_axil_awready === 1'b1) s_axil_awvalid = 1'b0;
        if (s_axil_wready === 1'b1) s_axil_wvalid = 1'b0;
        ticks = ticks + 1;
      end
      @(posedge axil_clk);
      #1;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid  = 1'b0;
      s_axil_bready  = 1'b0;
    end
  endtask

  task axil_read(input [11:0] address);
    integer ticks;
    begin
      @(negedge clk);
      while (!axil_clk) @(negedge clk);
      s_axil_araddr  = address;
      s_axil_arvalid = 1'b1;
      s_axil_rready  = 1'b1;
      ticks = 0;
      while (ticks < 64 && !(s_axil_rvalid === 1'b1)) begin
        @(posedge axil_clk);
        #1;
        if (s_axil_arready === 1'b1) s_axil_arvalid = 1'b0;
        ticks = ticks + 1;
      end
      @(posedge axil_clk);
      #1;
      s_axil_arvalid = 1'b0;
      s_axil_rready  = 1'b0;
    end
  endtask

  integer carrier;
  integer seed = 7;

  initial begin
    // A bad run leaves the reset pins undriven
    if ($test$plusargs("bad_reset")) begin
      rst_n      = 1'bx;
      axil_rst_n = 1'bx;
      test_rst_n = 1'bx;
    end else begin
      rst_n      = 1'b0;
      axil_rst_n = 1'b0;
      test_rst_n = 1'b0;
    end
    while (edge_count < 24) @(negedge clk);
    if (!$test$plusargs("bad_reset")) begin
      rst_n      = 1'b1;
      axil_rst_n = 1'b1;
      test_rst_n = 1'b1;
    end
    while (edge_count < 40) @(negedge clk);

    // Registers, then the start of a symbol of random carriers
    axil_write(12'h004, 32'h0000_0009);
    axil_read(12'h000);
    axil_read(12'h018);
    for (carrier = 0; carrier < 96; carrier = carrier + 1) begin
      @(negedge clk);
      s_carrier_a_tvalid = 1'b1;
      s_carrier_b_tvalid = 1'b1;
      s_carrier_a_tuser  = carrier == 0;
      s_carrier_b_tuser  = carrier == 0;
      s_carrier_a_tdata  = $random(seed);
      s_carrier_b_tdata  = $random(seed);
      @(negedge clk);
      s_carrier_a_tvalid = 1'b0;
      s_carrier_b_tvalid = 1'b0;
    end
    axil_read(12'h018);
    mbist_start = 1'b1;
    repeat (8) @(negedge clk);
    mbist_start = 1'b0;
    repeat (100) @(negedge clk);

    $display("XCHECK: %0d cycles checked, %0d with an unknown control output", checked, unknowns);
    if (unknowns == 0 && checked > 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
