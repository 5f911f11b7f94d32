// ============================================================================
// bareilly_ceq_tb.sv
// Self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module bareilly_ceq_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LATENCY          = 48;
  localparam int LATE_MARGIN      = 16;
  localparam int MAX_SYMBOLS      = 1024;
  localparam int MAX_BEATS        = 1 << 20;
  localparam int MAX_EXPECTED     = 1 << 20;
  localparam int BUS_TIMEOUT      = 64;
  localparam int TRANSFORM_WAIT   = 12000;
  localparam int TRANSFORM_QUIET  = 8600;
  localparam int TRANSFORM_BUDGET = 8605;
  localparam int STATUS_MARGIN    = 64;
  localparam int MAX_SNAPSHOTS    = 256;

  // Register indices
  localparam int REG_ID         = 0;
  localparam int REG_CTRL       = 1;
  localparam int REG_LAYER_A    = 2;
  localparam int REG_LAYER_B    = 3;
  localparam int REG_LAYER_C    = 4;
  localparam int REG_ESTIMATION = 5;
  localparam int REG_STATUS     = 6;
  localparam int REG_TAPS_A     = 7;
  localparam int REG_TAPS_B     = 8;
  localparam int REG_SYMBOLS    = 9;
  localparam int REG_IR_CYCLES  = 10;
  localparam int REGISTER_COUNT = 11;

  localparam logic [11:0] REGISTER_ADDRESS [REGISTER_COUNT] = '{
    12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014,
    12'h018, 12'h01C, 12'h020, 12'h024, 12'h028
  };

  localparam logic [31:0] REGISTER_RESET [REGISTER_COUNT] = '{
    32'h4345_5101, 32'h0000_0003, 32'h0000_032D, 32'h0000_0320, 32'h0000_0320, 32'h0040_0008,
    32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000
  };

  localparam logic [31:0] REGISTER_WRITABLE [REGISTER_COUNT] = '{
    32'h0000_0000, 32'h0000_007F, 32'h0000_073F, 32'h0000_073F, 32'h0000_0730, 32'hFFFF_001F,
    32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000
  };

  localparam logic [31:0] REGISTER_DEFINED [REGISTER_COUNT] = '{
    32'hFFFF_FFFF, 32'h0000_007F, 32'h0000_073F, 32'h0000_073F, 32'h0000_0730, 32'hFFFF_001F,
    32'h0007_030F, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'h0000_FFFF, 32'h0000_FFFF
  };

  // Segment number at each segment position, from the lowest frequency
  localparam int SEGMENT_AT_POSITION [13] = '{11, 9, 7, 5, 3, 1, 0, 2, 4, 6, 8, 10, 12};

  // TMCC and AC offsets of the standard's synchronous segments, one
  // 108-carrier column each, in frequency order
  localparam int AC_FIRST [13]      = '{10, 53, 61, 11, 20, 74, 35, 76, 4, 40, 8, 7, 98};
  localparam int AC_SECOND [13]     = '{28, 83, 100, 101, 40, 100, 79, 97, 89, 89, 64, 89, 101};
  localparam int TMCC_POSITION [13] = '{70, 25, 17, 86, 44, 47, 49, 31, 83, 61, 85, 101, 23};

  // STATUS fields
  localparam int STATUS_LOCKED         = 0;
  localparam int STATUS_EMITTING       = 3;
  localparam int STATUS_CONTRACT_ERROR = 8;
  localparam int STATUS_PHASE_LOST     = 9;
  localparam int STATUS_MBIST_DONE     = 16;
  localparam int STATUS_MBIST_FAIL     = 17;
  localparam int STATUS_MBIST_BUSY     = 18;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        clk                = 1'b0;
  logic        rst_n              = 1'b0;
  logic        s_carrier_a_tvalid = 1'b0;
  logic [23:0] s_carrier_a_tdata  = '0;
  logic        s_carrier_a_tuser  = 1'b0;
  logic        s_carrier_b_tvalid = 1'b0;
  logic [23:0] s_carrier_b_tdata  = '0;
  logic        s_carrier_b_tuser  = 1'b0;
  logic        m_llr_tvalid;
  logic [39:0] m_llr_tdata;
  logic        m_llr_tuser;
  logic        axil_clk           = 1'b0;
  logic        axil_rst_n         = 1'b0;
  logic        s_axil_awvalid     = 1'b0;
  logic        s_axil_awready;
  logic [11:0] s_axil_awaddr      = '0;
  logic [2:0]  s_axil_awprot      = '0;
  logic        s_axil_wvalid      = 1'b0;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata       = '0;
  logic [3:0]  s_axil_wstrb       = '0;
  logic        s_axil_bvalid;
  logic        s_axil_bready      = 1'b0;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid     = 1'b0;
  logic        s_axil_arready;
  logic [11:0] s_axil_araddr      = '0;
  logic [2:0]  s_axil_arprot      = '0;
  logic        s_axil_rvalid;
  logic        s_axil_rready      = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        test_clk           = 1'b0;
  logic        test_rst_n         = 1'b0;
  logic        test_mode          = 1'b0;
  logic [1:0]  test_group         = 2'd0;
  logic        scan_en            = 1'b0;
  logic [7:0]  scan_in            = '0;
  logic [7:0]  scan_out;
  logic        mbist_start        = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;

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
    .s_axil_awprot      (s_axil_awprot),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arprot      (s_axil_arprot),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .test_clk           (test_clk),
    .test_rst_n         (test_rst_n),
    .test_mode          (test_mode),
    .test_group         (test_group),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .mbist_start        (mbist_start),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string       test_name     = "workload";
  string       vector_name   = "mode1";
  real         clock_period  = 8.333;
  real         axil_skew     = 0.0;
  int unsigned random_state  = 32'h2545_F491;
  int          printed_failures = 40;
  int          failure_limit    = 500;
  bit          plusargs_done = 1'b0;

  task automatic read_plusargs();
    int seed;
    int skew_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("vectors=%s", vector_name));
    void'($value$plusargs("printed_failures=%d", printed_failures));
    void'($value$plusargs("failure_limit=%d", failure_limit));
    void'($value$plusargs("period_ns=%f", clock_period));
    if ($value$plusargs("axil_skew_ps=%d", skew_ps)) axil_skew = real'(skew_ps) / 1000.0;
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    if (axil_skew > 0.4 || axil_skew < -0.4) axil_skew = 0.0;
    plusargs_done = 1'b1;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  bit          core_clock_run  = 1'b1;
  bit          test_clock_run  = 1'b1;
  int unsigned edge_count      = 0;
  int unsigned axil_edge_count = 0;
  int unsigned test_edge_count = 0;

  // Reset pins at the latest rising edges, newest in bit 0
  logic [7:0]  core_reset_samples = '0;
  logic [7:0]  axil_reset_samples = '0;
  logic [7:0]  test_reset_samples = '0;

  function automatic void set_axil_clock(logic level);
    if (level && !axil_clk) begin
      axil_edge_count++;
      axil_reset_samples = {axil_reset_samples[6:0], axil_rst_n};
    end
    axil_clk = level;
  endfunction

  task automatic delayed_axil_edge(real delay, logic level);
    #(delay);
    set_axil_clock(level);
  endtask

  // axil_clk rises on every odd rising edge of clk, optionally skewed
  initial begin : core_clock
    real half;
    wait (plusargs_done);
    half = clock_period / 2.0;
    forever begin
      #(half);
      if (core_clock_run) begin
        edge_count++;
        core_reset_samples = {core_reset_samples[6:0], rst_n};
        clk = 1'b1;
        if (axil_skew == 0.0) set_axil_clock(edge_count[0]);
        else if (axil_skew > 0.0) begin
          fork
            delayed_axil_edge(axil_skew, edge_count[0]);
          join_none
        end
      end
      #(half);
      clk = 1'b0;
      if (core_clock_run && axil_skew < 0.0) begin
        fork
          delayed_axil_edge(half + axil_skew, !edge_count[0]);
        join_none
      end
    end
  end

  initial begin : test_clock
    wait (plusargs_done);
    #(1.3);
    forever begin
      #(5.0);
      if (test_clock_run) begin
        test_edge_count++;
        test_reset_samples = {test_reset_samples[6:0], test_rst_n};
        test_clk = 1'b1;
      end
      #(5.0);
      test_clk = 1'b0;
    end
  end

  // Outputs after the latest edge are held in reset when the pin was sampled
  // low at the two edges before it. The edge on which a reset ends is left
  // out, because a ready driven from the synchronizer may rise just before it.
  // The first two edges have no such samples, and the synchronizer of a
  // random start holds any level until the reset takes effect at edge 3.
  function automatic bit core_reset_active();
    return edge_count >= 3 && core_reset_samples[2:1] == 2'b00;
  endfunction

  function automatic bit axil_reset_active();
    return axil_edge_count >= 3 && axil_reset_samples[2:1] == 2'b00;
  endfunction

  task automatic wait_edges(int count);
    repeat (count) @(negedge clk);
  endtask

  // Returns at the falling edge after rising edge `target`
  task automatic wait_until_edge(int unsigned target);
    while (edge_count < target) @(negedge clk);
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // Handshake delay, none half of the time
  function automatic int random_wait();
    if (random_below(2) == 0) return 0;
    return random_below(4);
  endfunction

  // ==========================================================================
  // Results
  // ==========================================================================

  int failure_count = 0;
  int check_count   = 0;

  function automatic void fail(string message);
    if (failure_count >= failure_limit) return;
    failure_count++;
    if (failure_count <= printed_failures)
      $display("BENCH FAIL %s: edge %0d: %s", test_name, edge_count, message);
    if (failure_count >= failure_limit) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, failure_count);
      $finish;
    end
  endfunction

  function automatic void check(bit condition, string message);
    check_count++;
    if (!condition) fail(message);
  endfunction

  function automatic void note(string message);
    $display("BENCH NOTE %s: %s", test_name, message);
  endfunction

  task automatic finish_run();
    $display("BENCH %s: %0d checks, %0d beats compared, %0d failures, %0d cycles",
             test_name, check_count, compared_beats, failure_count, edge_count);
    if (failure_count == 0 && check_count > 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d of %0d checks failed", test_name, failure_count, check_count);
    $finish;
  endtask

  // ==========================================================================
  // Vector sets
  // ==========================================================================

  logic [31:0] symbol_words   [MAX_SYMBOLS * 8];
  logic [47:0] beat_words     [MAX_BEATS];
  logic [63:0] expected_words [MAX_EXPECTED];
  logic [79:0] taps_words     [MAX_SNAPSHOTS];
  logic [7:0]  sent_words     [MAX_EXPECTED];
  int          symbol_total;
  int          beat_total;
  int          expected_total;
  int          sent_total;
  int          beat_first     [MAX_SYMBOLS + 1];
  int          expected_first [MAX_SYMBOLS + 1];
  int          emitting_first;
  int          taps_total;
  bit          vectors_clean;

  function automatic int carriers_of(logic [1:0] mode);
    case (mode)
      2'd1:    return 1405;
      2'd2:    return 2809;
      default: return 5617;
    endcase
  endfunction

  function automatic int segment_width_of(logic [1:0] mode);
    case (mode)
      2'd1:    return 108;
      2'd2:    return 216;
      default: return 432;
    endcase
  endfunction

  function automatic int data_carriers_of(logic [1:0] mode);
    case (mode)
      2'd1:    return 1248;
      2'd2:    return 2496;
      default: return 4992;
    endcase
  endfunction

  typedef enum int {
    CARRIER_DATA,
    CARRIER_SP,
    CARRIER_CP,
    CARRIER_CONTROL
  } carrier_kind_t;

  function automatic string kind_name(carrier_kind_t kind);
    case (kind)
      CARRIER_DATA: return "data";
      CARRIER_SP:   return "scattered pilot";
      CARRIER_CP:   return "continual pilot";
      default:      return "TMCC or AC";
    endcase
  endfunction

  function automatic carrier_kind_t carrier_kind(int k, logic [1:0] mode, logic [1:0] phase);
    int column;
    int offset;
    if (k % 12 == 3 * int'(phase)) return CARRIER_SP;
    if (k == carriers_of(mode) - 1) return CARRIER_CP;
    column = (k / 108) % 13;
    offset = k % 108;
    if (offset == AC_FIRST[column] || offset == AC_SECOND[column] || offset == TMCC_POSITION[column])
      return CARRIER_CONTROL;
    return CARRIER_DATA;
  endfunction

  function automatic int segment_of(int k, logic [1:0] mode);
    int position;
    position = k / segment_width_of(mode);
    if (position > 12) position = 12;
    return SEGMENT_AT_POSITION[position];
  endfunction

  function automatic int symbol_count(int symbol);
    return int'(symbol_words[symbol * 8]);
  endfunction

  // Idle cycles beyond the two-cycle carrier spacing
  function automatic int symbol_idle(int symbol);
    return int'(symbol_words[symbol * 8 + 1]);
  endfunction

  function automatic logic [31:0] symbol_setting(int symbol, int index);
    return symbol_words[symbol * 8 + 2 + index];
  endfunction

  function automatic bit symbol_has_user(int symbol);
    return symbol_words[symbol * 8 + 7][0];
  endfunction

  function automatic int expected_symbol(int index);
    return int'(expected_words[index][63:54]);
  endfunction

  function automatic int expected_carrier(int index);
    return int'(expected_words[index][53:41]);
  endfunction

  function automatic int snapshot_symbol(int index);
    return int'(taps_words[index][79:64]);
  endfunction

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_vectors(string name);
    string base;
    int    index;
    int    symbol;
    base = {"tests/cases/", name};
    if (!file_exists({base, ".sym.hex"}) || !file_exists({base, ".in.hex"}) || !file_exists({base, ".out.hex"})) begin
      fail($sformatf("vector set %s is missing", base));
      finish_run();
    end
    foreach (symbol_words[i]) symbol_words[i] = '0;
    foreach (expected_words[i]) expected_words[i] = '0;
    $readmemh({base, ".sym.hex"}, symbol_words);
    $readmemh({base, ".in.hex"}, beat_words);
    $readmemh({base, ".out.hex"}, expected_words);
    foreach (taps_words[i]) taps_words[i] = '1;
    if (file_exists({base, ".taps.hex"})) $readmemh({base, ".taps.hex"}, taps_words);
    foreach (sent_words[i]) sent_words[i] = '1;
    if (file_exists({base, ".bits.hex"})) $readmemh({base, ".bits.hex"}, sent_words);

    // Symbols
    symbol_total = 0;
    beat_total = 0;
    vectors_clean = 1'b1;
    while (symbol_total < MAX_SYMBOLS && symbol_count(symbol_total) != 0) begin
      beat_first[symbol_total] = beat_total;
      beat_total += symbol_count(symbol_total);
      if (symbol_count(symbol_total) != carriers_of(symbol_setting(symbol_total, 0)[1:0])) vectors_clean = 1'b0;
      if (symbol_setting(symbol_total, 0)[1:0] == 2'd0 || !symbol_has_user(symbol_total)) vectors_clean = 1'b0;
      symbol_total++;
    end
    beat_first[symbol_total] = beat_total;
    taps_total = 0;
    while (taps_total < MAX_SNAPSHOTS && taps_words[taps_total] != '1) taps_total++;
    sent_total = 0;
    while (sent_total < MAX_EXPECTED && sent_words[sent_total] != '1) sent_total++;
    if (symbol_total == 0 || beat_total > MAX_BEATS) begin
      fail($sformatf("vector set %s: %0d symbols, %0d carriers", name, symbol_total, beat_total));
      finish_run();
    end

    // Expected beats, in carrier order and terminated
    expected_total = 0;
    while (expected_total < MAX_EXPECTED && expected_words[expected_total] != '1) expected_total++;
    if (expected_total == MAX_EXPECTED) begin
      fail($sformatf("%s.out.hex has no terminator", base));
      finish_run();
    end
    for (index = 1; index < expected_total; index++) begin
      if (expected_symbol(index) < expected_symbol(index - 1) ||
          (expected_symbol(index) == expected_symbol(index - 1) && expected_carrier(index) <= expected_carrier(index - 1))) begin
        fail($sformatf("%s.out.hex entry %0d out of order", base, index));
        finish_run();
      end
    end
    index = 0;
    for (symbol = 0; symbol <= symbol_total; symbol++) begin
      while (index < expected_total && expected_symbol(index) < symbol) index++;
      expected_first[symbol] = index;
    end
    if (expected_total > 0 && expected_symbol(expected_total - 1) >= symbol_total) begin
      fail($sformatf("%s.out.hex names a symbol beyond the last", base));
      finish_run();
    end
    for (index = 0; index < taps_total; index++) begin
      if (snapshot_symbol(index) >= symbol_total || (index > 0 && snapshot_symbol(index) <= snapshot_symbol(index - 1))) begin
        fail($sformatf("%s.taps.hex entry %0d names symbol %0d", base, index, snapshot_symbol(index)));
        finish_run();
      end
    end
    emitting_first = symbol_total;
    if (expected_total > 0) emitting_first = expected_symbol(0);
    $display("BENCH %s: vector set %s, %0d symbols, %0d carriers, %0d LLR beats, first emitting symbol %0d",
             test_name, name, symbol_total, beat_total, expected_total, emitting_first);
  endtask

  function automatic bit symbol_emits(int symbol);
    return expected_first[symbol + 1] > expected_first[symbol];
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  bit          bus_on_test_clock  = 1'b0;
  bit          bus_busy           = 1'b0;
  bit          bus_abort          = 1'b0;
  bit          bus_monitor_on     = 1'b1;
  int unsigned bus_tick_count     = 0;
  int unsigned last_response_edge = 0;
  int unsigned first_offer_edge   = 0;

  wire bus_clock = bus_on_test_clock ? test_clk : axil_clk;

  // Master drives and samples in the middle of the bus clock's high phase
  task automatic bus_tick();
    @(posedge bus_clock);
    if (bus_on_test_clock) #(2.5);
    else #(clock_period / 2.0);
    bus_tick_count++;
  endtask

  function automatic int unsigned bus_edge();
    return bus_on_test_clock ? test_edge_count : axil_edge_count;
  endfunction

  task automatic bus_claim();
    while (bus_busy) bus_tick();
    bus_busy = 1'b1;
  endtask

  task automatic bus_release();
    bus_busy = 1'b0;
  endtask

  task automatic bus_idle();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
  endtask

  // Write: waits in ticks before awvalid, wvalid and bready
  task automatic bus_write_timed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                 input int address_wait, input int data_wait, input int response_wait,
                                 input bit quiet, output bit completed);
    bit          address_taken;
    bit          data_taken;
    bit          address_fire;
    bit          data_fire;
    bit          response_fire;
    bit          response_seen;
    logic [1:0]  response;
    int          ticks;
    completed     = 1'b0;
    address_taken = 1'b0;
    data_taken    = 1'b0;
    address_fire  = 1'b0;
    data_fire     = 1'b0;
    response_fire = 1'b0;
    response_seen = 1'b0;
    response      = '0;
    ticks         = 0;
    s_axil_awaddr = address;
    s_axil_awprot = 3'(random_word());
    s_axil_wdata  = data;
    s_axil_wstrb  = strobes;
    forever begin
      bus_tick();
      if (address_fire) address_taken = 1'b1;
      if (data_fire) data_taken = 1'b1;
      if (response_fire) begin
        completed = 1'b1;
        break;
      end
      if (bus_abort) break;
      if (ticks > BUS_TIMEOUT) begin
        if (!quiet) fail($sformatf("write to 0x%03h: no handshake within %0d bus cycles", address, BUS_TIMEOUT));
        break;
      end
      if (ticks == 0) first_offer_edge = bus_edge();
      s_axil_awvalid = !address_taken && ticks >= address_wait;
      s_axil_wvalid  = !data_taken && ticks >= data_wait;
      s_axil_bready  = ticks >= response_wait;
      #(0.001);
      address_fire = s_axil_awvalid && s_axil_awready;
      data_fire    = s_axil_wvalid && s_axil_wready;
      if (s_axil_bvalid) begin
        if (!quiet && !(address_taken && data_taken))
          fail($sformatf("write to 0x%03h: bvalid before address and data were taken", address));
        if (!response_seen) begin
          response_seen      = 1'b1;
          response           = s_axil_bresp;
          last_response_edge = edge_count;
          if (!quiet) check(s_axil_bresp == 2'b00, $sformatf("write to 0x%03h: bresp %0d", address, s_axil_bresp));
        end else if (!quiet && s_axil_bresp != response) begin
          fail($sformatf("write to 0x%03h: bresp changed while bvalid was high", address));
        end
      end else if (response_seen && !quiet) begin
        fail($sformatf("write to 0x%03h: bvalid fell before bready", address));
      end
      response_fire = s_axil_bready && s_axil_bvalid;
      ticks++;
    end
    bus_idle();
  endtask

  // Read: waits in ticks before arvalid and rready
  task automatic bus_read_timed(input logic [11:0] address, input int address_wait, input int data_wait,
                                input bit quiet, output logic [31:0] data, output bit completed);
    bit          address_taken;
    bit          address_fire;
    bit          data_fire;
    bit          data_seen;
    logic [31:0] held_data;
    logic [1:0]  held_response;
    int          ticks;
    completed     = 1'b0;
    address_taken = 1'b0;
    address_fire  = 1'b0;
    data_fire     = 1'b0;
    data_seen     = 1'b0;
    held_data     = '0;
    held_response = '0;
    data          = '0;
    ticks         = 0;
    s_axil_arprot = 3'(random_word());
    forever begin
      bus_tick();
      if (address_fire) address_taken = 1'b1;
      if (data_fire) begin
        completed = 1'b1;
        break;
      end
      if (bus_abort) break;
      if (ticks > BUS_TIMEOUT) begin
        if (!quiet) fail($sformatf("read of 0x%03h: no handshake within %0d bus cycles", address, BUS_TIMEOUT));
        break;
      end
      if (ticks == 0) first_offer_edge = bus_edge();
      s_axil_arvalid = !address_taken && ticks >= address_wait;
      s_axil_rready  = ticks >= data_wait;
      // Any address while arvalid is low, so that only the handshake cycle counts
      s_axil_araddr  = s_axil_arvalid ? address : 12'(random_word());
      #(0.001);
      address_fire = s_axil_arvalid && s_axil_arready;
      if (s_axil_rvalid) begin
        if (!quiet && !address_taken) fail($sformatf("read of 0x%03h: rvalid before the address was taken", address));
        if (!data_seen) begin
          data_seen     = 1'b1;
          held_data     = s_axil_rdata;
          held_response = s_axil_rresp;
          if (!quiet) check(s_axil_rresp == 2'b00, $sformatf("read of 0x%03h: rresp %0d", address, s_axil_rresp));
        end else if (!quiet && (s_axil_rdata != held_data || s_axil_rresp != held_response)) begin
          fail($sformatf("read of 0x%03h: rdata changed while rvalid was high", address));
        end
        data = s_axil_rdata;
      end else if (data_seen && !quiet) begin
        fail($sformatf("read of 0x%03h: rvalid fell before rready", address));
      end
      data_fire = s_axil_rready && s_axil_rvalid;
      ticks++;
    end
    bus_idle();
  endtask

  // No response without a transfer
  initial begin : bus_monitor
    wait (plusargs_done);
    forever begin
      bus_tick();
      #(0.002);
      if (bus_monitor_on && !test_mode) begin
        if (axil_reset_active()) begin
          check_count++;
          if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)
            fail($sformatf("AXI4-Lite handshake signals high while axil_rst_n is in effect (aw %0d w %0d ar %0d b %0d r %0d)",
                           s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
        end else if (!bus_busy && axil_rst_n && axil_reset_samples[3:0] == 4'hF) begin
          if (s_axil_bvalid || s_axil_rvalid)
            fail($sformatf("bvalid %0d rvalid %0d with no transfer outstanding", s_axil_bvalid, s_axil_rvalid));
        end
      end
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [31:0] register_model [REGISTER_COUNT];

  function automatic string register_name(int index);
    case (index)
      REG_ID:         return "ID";
      REG_CTRL:       return "CTRL";
      REG_LAYER_A:    return "LAYER_A";
      REG_LAYER_B:    return "LAYER_B";
      REG_LAYER_C:    return "LAYER_C";
      REG_ESTIMATION: return "ESTIMATION";
      REG_STATUS:     return "STATUS";
      REG_TAPS_A:     return "TAPS_A";
      REG_TAPS_B:     return "TAPS_B";
      REG_SYMBOLS:    return "SYMBOLS";
      default:        return "IR_CYCLES";
    endcase
  endfunction

  function automatic int register_index(logic [11:0] address);
    for (int index = 0; index < REGISTER_COUNT; index++)
      if (REGISTER_ADDRESS[index] == {address[11:2], 2'b00}) return index;
    return -1;
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strobes);
    return {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
  endfunction

  function automatic void model_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes);
    int          index;
    logic [31:0] mask;
    index = register_index(address);
    if (index < 0 || REGISTER_WRITABLE[index] == 0) return;
    mask = strobe_mask(strobes) & REGISTER_WRITABLE[index];
    register_model[index] = (register_model[index] & ~mask) | (data & mask);
  endfunction

  function automatic void model_reset();
    for (int index = 0; index < REGISTER_COUNT; index++) register_model[index] = REGISTER_RESET[index];
  endfunction

  task automatic register_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes = 4'hF);
    bit completed;
    bus_claim();
    bus_write_timed(address, data, strobes, random_wait(), random_wait(), random_wait(), 1'b0, completed);
    bus_release();
    check(completed, $sformatf("write to 0x%03h did not complete", address));
    if (completed) model_write(address, data, strobes);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    bit completed;
    int index;
    bus_claim();
    bus_read_timed(address, random_wait(), random_wait(), 1'b0, data, completed);
    bus_release();
    check(completed, $sformatf("read of 0x%03h did not complete", address));
    index = register_index(address);
    if (completed && index >= 0)
      check((data & ~REGISTER_DEFINED[index]) == 0,
            $sformatf("%s reads 0x%08h, reserved bits set", register_name(index), data));
  endtask

  task automatic expect_register(input int index, input logic [31:0] expected, input logic [31:0] mask, input string situation);
    logic [31:0] data;
    register_read(REGISTER_ADDRESS[index], data);
    check((data & mask) == (expected & mask),
          $sformatf("%s: %s reads 0x%08h, expected 0x%08h (mask 0x%08h)", situation, register_name(index), data, expected, mask));
  endtask

  task automatic expect_model(input string situation);
    for (int index = REG_CTRL; index <= REG_ESTIMATION; index++)
      expect_register(index, register_model[index], '1, situation);
  endtask

  task automatic expect_reset_values(input string situation);
    for (int index = REG_ID; index <= REG_ESTIMATION; index++)
      expect_register(index, REGISTER_RESET[index], '1, situation);
  endtask

  task automatic read_status(output logic [31:0] status);
    register_read(REGISTER_ADDRESS[REG_STATUS], status);
  endtask

  // ==========================================================================
  // Symbol settings
  // ==========================================================================

  int          settings_symbol   = -1;
  bit          settings_complete = 1'b0;
  int unsigned settings_edge     = 0;

  task automatic write_settings(input int symbol, input int unsigned not_before = 0);
    int first;
    settings_symbol   = symbol;
    settings_complete = 1'b0;
    while (edge_count < not_before) @(negedge clk);
    first = random_below(5);
    for (int step = 0; step < 5; step++) begin
      int index;
      index = (first + step) % 5;
      register_write(REGISTER_ADDRESS[REG_CTRL + index], symbol_setting(symbol, index));
    end
    if (settings_symbol == symbol) begin
      settings_edge     = last_response_edge;
      settings_complete = 1'b1;
    end
  endtask

  // ==========================================================================
  // Carrier driver
  // ==========================================================================

  typedef struct packed {
    logic        valid_a;
    logic        valid_b;
    logic        user_a;
    logic        user_b;
    logic [23:0] data_a;
    logic [23:0] data_b;
  } carrier_beat_t;

  typedef enum int {
    BEATS_CHECKED,
    BEATS_IGNORED,
    BEATS_DROPPED
  } beat_policy_t;

  carrier_beat_t planned_beats [int unsigned];
  bit            idle_noise      = 1'b1;
  int unsigned   last_beat_edge  = 0;
  int unsigned   ignore_until    = 0;
  int            started_symbols = 0;
  int            play_symbol     = -1;
  int            play_carrier    = 0;
  bit            probe_enabled   = 1'b0;
  bit            play_from_start = 1'b0;
  int unsigned   symbol_end_edge [MAX_SYMBOLS];

  // Carriers are driven at the falling edge before the rising edge that samples them
  initial begin : carrier_port
    carrier_beat_t beat;
    wait (plusargs_done);
    forever begin
      @(negedge clk);
      if (planned_beats.exists(edge_count + 1)) begin
        beat = planned_beats[edge_count + 1];
        planned_beats.delete(edge_count + 1);
      end else begin
        beat = '0;
        if (idle_noise) begin
          beat.data_a = 24'(random_word());
          beat.data_b = 24'(random_word());
          beat.user_a = random_word() % 8 == 0;
          beat.user_b = random_word() % 8 == 0;
        end
      end
      s_carrier_a_tvalid = beat.valid_a;
      s_carrier_a_tuser  = beat.user_a;
      s_carrier_a_tdata  = beat.data_a;
      s_carrier_b_tvalid = beat.valid_b;
      s_carrier_b_tuser  = beat.user_b;
      s_carrier_b_tdata  = beat.data_b;
    end
  end

  // Planned at least two edges ahead, so the port process never races it
  task automatic plan_beat(input int unsigned target, input carrier_beat_t beat);
    while (edge_count + 2 < target) @(posedge clk);
    if (edge_count + 2 > target) fail($sformatf("testbench planned the carrier for edge %0d too late", target));
    planned_beats[target] = beat;
    if (beat.valid_a || beat.valid_b) last_beat_edge = target;
  endtask

  function automatic carrier_beat_t file_beat(int index, bit user);
    carrier_beat_t beat;
    beat.valid_a = 1'b1;
    beat.valid_b = 1'b1;
    beat.user_a  = user;
    beat.user_b  = user;
    beat.data_a  = beat_words[index][23:0];
    beat.data_b  = beat_words[index][47:24];
    return beat;
  endfunction

  // Expected beats, in carrier order
  typedef struct {
    int unsigned input_edge;
    logic [39:0] data;
    bit          first;
    int          symbol;
    int          carrier;
    int          index;
    bit          optional;
  } expected_beat_t;

  expected_beat_t expected_queue [$];

  function automatic void expect_beat(int index, int unsigned input_edge);
    expected_beat_t entry;
    entry.input_edge = input_edge;
    entry.data       = expected_words[index][39:0];
    entry.first      = expected_words[index][40];
    entry.symbol     = expected_symbol(index);
    entry.carrier    = expected_carrier(index);
    entry.index      = index;
    entry.optional   = 1'b0;
    expected_queue.push_back(entry);
  endfunction

  // Carriers of emitting symbols, held for the carrier map check
  typedef struct {
    int unsigned input_edge;
    int          symbol;
    int          carrier;
    logic [1:0]  mode;
    logic [1:0]  phase;
  } map_entry_t;

  bit         map_check_on = 1'b0;
  map_entry_t map_queue [$];
  int         map_carriers = 0;
  int         map_misses   = 0;

  // The symbol's phase is taken from its expected beats
  function automatic void expect_map(int symbol, int carrier, int unsigned input_edge);
    map_entry_t entry;
    entry.input_edge = input_edge;
    entry.symbol     = symbol;
    entry.carrier    = carrier;
    entry.mode       = symbol_setting(symbol, 0)[1:0];
    entry.phase      = expected_words[expected_first[symbol]][39:38];
    map_queue.push_back(entry);
  endfunction

  // Carriers already sampled may or may not leave
  function automatic void in_flight_optional();
    foreach (expected_queue[i]) expected_queue[i].optional = 1'b1;
  endfunction

  // Waits until two edges before the symbol's first carrier and checks its settings
  task automatic settle_settings(input int symbol, ref int unsigned target);
    while (edge_count + 2 < target) @(posedge clk);
    if (!(settings_symbol == symbol && settings_complete && settings_edge + 2 <= target)) begin
      fail($sformatf("settings of symbol %0d not written two cycles before its first carrier (edge %0d)", symbol, target));
      wait (settings_symbol == symbol && settings_complete);
      if (target < edge_count + 4) target = edge_count + 4;
    end
  endtask

  // Status in the middle of a symbol
  task automatic probe_symbol(input int symbol, input int started, input bit clean_start);
    logic [31:0] status;
    logic [31:0] symbols;
    logic [1:0]  phase;
    wait_edges(600);
    register_read(REGISTER_ADDRESS[REG_SYMBOLS], symbols);
    read_status(status);
    check(symbols[15:0] == 16'(started),
          $sformatf("symbol %0d: SYMBOLS reads %0d, %0d symbol starts since core reset", symbol, symbols[15:0], started));
    check(status[STATUS_CONTRACT_ERROR] == 1'b0, $sformatf("symbol %0d: CONTRACT_ERROR set on clean traffic", symbol));
    check(status[STATUS_PHASE_LOST] == 1'b0, $sformatf("symbol %0d: PHASE_LOST set on clean traffic", symbol));
    check(status[STATUS_EMITTING] == symbol_emits(symbol),
          $sformatf("symbol %0d: STATUS.EMITTING is %0d", symbol, status[STATUS_EMITTING]));
    if (symbol_emits(symbol)) begin
      phase = expected_words[expected_first[symbol]][39:38];
      check(status[STATUS_LOCKED] == 1'b1, $sformatf("symbol %0d emits LLRs but STATUS.LOCKED is 0", symbol));
      check(status[2:1] == phase, $sformatf("symbol %0d: STATUS.PHASE %0d, LLR beats carry phase %0d", symbol, status[2:1], phase));
    end else if (clean_start && symbol <= 3) begin
      check(status[STATUS_LOCKED] == 1'b0, $sformatf("symbol %0d: locked before four symbols closed", symbol));
    end
  endtask

  // Plays file symbols first..last; stops before carrier stop_carrier of stop_symbol
  task automatic play(input int first, input int last, input beat_policy_t policy,
                      input int stop_symbol = -1, input int stop_carrier = 0, input int unsigned first_target = 0);
    int unsigned   target;
    int            pointer;
    carrier_beat_t beat;
    bit            forced;
    if (!(settings_symbol == first && settings_complete)) write_settings(first);
    if (first_target != 0) target = first_target;
    else begin
      target = edge_count + 4 + symbol_idle(first);
      if (target < last_beat_edge + 2 + symbol_idle(first)) target = last_beat_edge + 2 + symbol_idle(first);
    end
    forced = 1'b0;
    for (int symbol = 0; symbol <= 3 && symbol < symbol_total; symbol++) forced |= symbol_setting(symbol, 0)[4];
    pointer = expected_first[first];
    for (int symbol = first; symbol <= last; symbol++) begin
      if (symbol != first) target = last_beat_edge + 2 + symbol_idle(symbol);
      settle_settings(symbol, target);
      for (int carrier = 0; carrier < symbol_count(symbol); carrier++) begin
        if (symbol == stop_symbol && carrier == stop_carrier) return;
        if (carrier == symbol_count(symbol) - 1) symbol_end_edge[symbol] = target;
        play_symbol  = symbol;
        play_carrier = carrier;
        beat = file_beat(beat_first[symbol] + carrier, carrier == 0 && symbol_has_user(symbol));
        plan_beat(target, beat);
        case (policy)
          BEATS_CHECKED: begin
            while (pointer < expected_total && (expected_symbol(pointer) < symbol ||
                   (expected_symbol(pointer) == symbol && expected_carrier(pointer) < carrier))) begin
              fail($sformatf("expected beat of symbol %0d carrier %0d was never driven",
                             expected_symbol(pointer), expected_carrier(pointer)));
              pointer++;
            end
            if (pointer < expected_total && expected_symbol(pointer) == symbol && expected_carrier(pointer) == carrier) begin
              expect_beat(pointer, target);
              pointer++;
            end
            if (map_check_on && symbol_emits(symbol)) expect_map(symbol, carrier, target);
          end
          BEATS_IGNORED: ignore_until = target + LATENCY + LATE_MARGIN;
          default: ;
        endcase
        if (carrier == 0 && beat.user_a) begin
          automatic int          next_symbol = symbol + 1;
          automatic int          this_symbol = symbol;
          automatic int          started     = started_symbols + 1;
          automatic int unsigned start_edge  = target;
          automatic bit          clean       = play_from_start && !forced;
          started_symbols++;
          if (next_symbol <= last) begin
            fork
              write_settings(next_symbol, start_edge);
            join_none
          end
          if (probe_enabled && policy == BEATS_CHECKED && symbol_count(symbol) > 800) begin
            fork
              probe_symbol(this_symbol, started, clean);
            join_none
          end
        end
        target += 2;
      end
    end
  endtask

  // Carriers of a symbol that the design must drop, up to the edge `stop_edge`
  task automatic play_dropped(input int symbol, input int carrier, input int unsigned stop_edge);
    int unsigned target;
    target = last_beat_edge + 2;
    while (target < stop_edge && carrier < symbol_count(symbol)) begin
      plan_beat(target, file_beat(beat_first[symbol] + carrier, 1'b0));
      carrier++;
      target += 2;
    end
  endtask

  task automatic drain();
    wait_until_edge(last_beat_edge + LATENCY + LATE_MARGIN + 2);
    check(expected_queue.size() == 0, $sformatf("%0d expected LLR beats still outstanding", expected_queue.size()));
  endtask

  // ==========================================================================
  // LLR checker
  // ==========================================================================

  bit          checker_on       = 1'b0;
  int          compared_beats   = 0;
  bit          sent_check_on    = 1'b0;
  int          sent_checked     = 0;
  int          sent_errors      = 0;
  int          latency_minimum  = 1 << 30;
  int          latency_maximum  = 0;
  int unsigned output_start [MAX_SYMBOLS];

  function automatic string beat_fields(logic [39:0] data, bit user);
    return $sformatf("0x%010h (llr %0d %0d %0d %0d %0d %0d, layer %0d, modulation %0d, segment %0d, phase %0d, tuser %0d)",
                     data, $signed(data[4:0]), $signed(data[9:5]), $signed(data[14:10]), $signed(data[19:15]),
                     $signed(data[24:20]), $signed(data[29:25]), data[31:30], data[33:32], data[37:34], data[39:38], user);
  endfunction

  // Hard decisions against the transmitted bits, over the nonzero LLRs of
  // the bits that the beat's modulation uses
  function automatic void count_bit_errors(int index);
    int         used;
    logic [4:0] llr;
    used = m_llr_tdata[33:32] == 2'd0 ? 2 : (m_llr_tdata[33:32] == 2'd1 ? 4 : 6);
    for (int bit_index = 0; bit_index < used; bit_index++) begin
      llr = m_llr_tdata[5 * bit_index +: 5];
      sent_checked++;
      if (llr != 5'd0 && llr[4] != sent_words[index][bit_index]) sent_errors++;
    end
  endfunction

  function automatic void compare_beat(expected_beat_t entry, int unsigned now);
    int latency;
    latency = int'(now - entry.input_edge);
    compared_beats++;
    check_count++;
    if (latency < latency_minimum) latency_minimum = latency;
    if (latency > latency_maximum) latency_maximum = latency;
    if (latency != LATENCY)
      fail($sformatf("symbol %0d carrier %0d: LLR beat %0d cycles after its carrier, expected %0d",
                     entry.symbol, entry.carrier, latency, LATENCY));
    if (m_llr_tdata != entry.data || m_llr_tuser != entry.first)
      fail($sformatf("symbol %0d carrier %0d: expected %s, got %s", entry.symbol, entry.carrier,
                     beat_fields(entry.data, entry.first), beat_fields(m_llr_tdata, m_llr_tuser)));
    if (entry.first && entry.symbol < MAX_SYMBOLS) output_start[entry.symbol] = now - 2 * entry.carrier;
    if (sent_check_on) count_bit_errors(entry.index);
  endfunction

  // A beat exactly LATENCY cycles after each data carrier of the standard,
  // and none after its pilot, TMCC and AC carriers
  function automatic void check_map(map_entry_t entry);
    carrier_kind_t kind;
    int            column;
    int            segment;
    kind    = carrier_kind(entry.carrier, entry.mode, entry.phase);
    column  = (entry.carrier / 108) % 13;
    segment = segment_of(entry.carrier, entry.mode);
    map_carriers++;
    check_count++;
    if (kind != CARRIER_DATA ? m_llr_tvalid : !m_llr_tvalid || m_llr_tdata[37:34] != 4'(segment)) map_misses++;
    if (kind == CARRIER_DATA && !m_llr_tvalid)
      fail($sformatf("carrier map: symbol %0d carrier %0d (column %0d, offset %0d, phase %0d) is a data carrier, no LLR beat %0d cycles later",
                     entry.symbol, entry.carrier, column, entry.carrier % 108, entry.phase, LATENCY));
    else if (kind != CARRIER_DATA && m_llr_tvalid)
      fail($sformatf("carrier map: symbol %0d carrier %0d (column %0d, offset %0d, phase %0d) is a %s carrier, LLR beat %s",
                     entry.symbol, entry.carrier, column, entry.carrier % 108, entry.phase, kind_name(kind),
                     beat_fields(m_llr_tdata, m_llr_tuser)));
    else if (m_llr_tvalid && m_llr_tdata[37:34] != 4'(segment))
      fail($sformatf("carrier map: symbol %0d carrier %0d: LLR beat carries segment %0d, segment number %0d at position %0d",
                     entry.symbol, entry.carrier, m_llr_tdata[37:34], segment, entry.carrier / segment_width_of(entry.mode)));
  endfunction

  // Zero LLRs among the bits of each beat's modulation
  bit zero_count_on = 1'b0;
  int llr_used      = 0;
  int llr_zero      = 0;

  function automatic void count_zero_llrs();
    int used;
    used = m_llr_tdata[33:32] == 2'd0 ? 2 : (m_llr_tdata[33:32] == 2'd1 ? 4 : 6);
    llr_used += used;
    for (int bit_index = 0; bit_index < used; bit_index++)
      if (m_llr_tdata[5 * bit_index +: 5] == 5'd0) llr_zero++;
  endfunction

  function automatic void check_llr_output();
    int unsigned now;
    now = edge_count;
    while (map_queue.size() > 0 && map_queue[0].input_edge + LATENCY <= now) begin
      if (map_queue[0].input_edge + LATENCY == now) check_map(map_queue[0]);
      void'(map_queue.pop_front());
    end
    if (zero_count_on && m_llr_tvalid) count_zero_llrs();
    if (!m_llr_tvalid && (m_llr_tdata != '0 || m_llr_tuser)) begin
      check_count++;
      fail($sformatf("m_llr_tvalid low with tdata 0x%010h tuser %0d", m_llr_tdata, m_llr_tuser));
    end
    if (core_reset_active()) begin
      check_count++;
      if (m_llr_tvalid || mbist_done || mbist_fail)
        fail($sformatf("core reset in effect: tvalid %0d mbist_done %0d mbist_fail %0d", m_llr_tvalid, mbist_done, mbist_fail));
    end
    while (expected_queue.size() > 0 && expected_queue[0].input_edge + LATENCY < now) begin
      if (expected_queue[0].optional) void'(expected_queue.pop_front());
      else if (expected_queue[0].input_edge + LATENCY + LATE_MARGIN < now) begin
        check_count++;
        fail($sformatf("symbol %0d carrier %0d: no LLR beat (expected %s)", expected_queue[0].symbol,
                       expected_queue[0].carrier, beat_fields(expected_queue[0].data, expected_queue[0].first)));
        void'(expected_queue.pop_front());
      end else break;
    end
    // A late beat is matched to its carrier, an early one is not
    if (m_llr_tvalid) begin
      if (expected_queue.size() > 0 && (expected_queue[0].input_edge + LATENCY == now ||
          (!expected_queue[0].optional && now > ignore_until && expected_queue[0].input_edge + LATENCY < now)))
        compare_beat(expected_queue.pop_front(), now);
      else if (now > ignore_until) begin
        check_count++;
        if (expected_queue.size() > 0)
          fail($sformatf("LLR beat %s with no data carrier %0d cycles earlier (next expected: symbol %0d carrier %0d in %0d cycles)",
                         beat_fields(m_llr_tdata, m_llr_tuser), LATENCY, expected_queue[0].symbol, expected_queue[0].carrier,
                         int'(expected_queue[0].input_edge + LATENCY - now)));
        else
          fail($sformatf("LLR beat %s with no data carrier %0d cycles earlier", beat_fields(m_llr_tdata, m_llr_tuser), LATENCY));
      end
    end
  endfunction

  initial begin : llr_checker
    wait (plusargs_done);
    forever begin
      @(negedge clk);
      if (checker_on) check_llr_output();
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Pin sampled low at edges low_edge to high_edge - 1
  task automatic core_reset_between(input int unsigned low_edge, input int unsigned high_edge);
    do @(negedge clk); while (edge_count + 1 < low_edge);
    if (edge_count + 1 != low_edge) fail($sformatf("testbench late for core reset at edge %0d", low_edge));
    rst_n = 1'b0;
    while (edge_count + 1 < high_edge) @(negedge clk);
    rst_n = 1'b1;
    started_symbols = 0;
  endtask

  // Returns the first axil_clk edge that samples the pin high
  task automatic axil_reset_pulse(input int cycles, output int unsigned release_edge);
    bus_tick();
    axil_rst_n = 1'b0;
    repeat (cycles) bus_tick();
    axil_rst_n   = 1'b1;
    release_edge = axil_edge_count + 1;
  endtask

  task automatic test_reset_pulse(input int cycles, output int unsigned release_edge);
    @(negedge test_clk);
    test_rst_n = 1'b0;
    repeat (cycles) @(negedge test_clk);
    test_rst_n   = 1'b1;
    release_edge = test_edge_count + 1;
  endtask

  // Returns in the bus cycle before the reset's ending edge, so that a transfer
  // started now is offered in the first cycle after the reset ends
  task automatic bus_before_end(input int unsigned release_edge);
    while (axil_edge_count < release_edge + 1) bus_tick();
    if (axil_edge_count != release_edge + 1) fail("testbench late for the access after axil_rst_n");
  endtask

  task automatic power_on_reset();
    rst_n      = 1'b0;
    axil_rst_n = 1'b0;
    test_rst_n = 1'b0;
    test_clock_run = 1'b1;
    wait_edges(24);
    @(negedge clk);
    rst_n      = 1'b1;
    axil_rst_n = 1'b1;
    test_rst_n = 1'b1;
    wait_edges(8);
    model_reset();
    started_symbols = 0;
    checker_on = 1'b1;
  endtask

  // ==========================================================================
  // Vector runs
  // ==========================================================================

  // TAPS_A and TAPS_B after the transform of each snapshot, read before the
  // next snapshot, at least 11,234 cycles later, can change them
  bit snapshot_done = 1'b0;

  task automatic snapshot_status(input string situation);
    logic [31:0] taps_a;
    logic [31:0] taps_b;
    for (int index = 0; index < taps_total; index++) begin
      automatic int          symbol   = snapshot_symbol(index);
      automatic logic [31:0] expect_a = taps_words[index][31:0];
      automatic logic [31:0] expect_b = taps_words[index][63:32];
      wait (play_symbol > symbol || (play_symbol == symbol && play_carrier == symbol_count(symbol) - 1));
      wait_until_edge(symbol_end_edge[symbol] + TRANSFORM_BUDGET + STATUS_MARGIN);
      register_read(REGISTER_ADDRESS[REG_TAPS_A], taps_a);
      register_read(REGISTER_ADDRESS[REG_TAPS_B], taps_b);
      check(taps_a == expect_a, $sformatf("%s: snapshot after symbol %0d: TAPS_A reads 0x%08h, expected 0x%08h",
                                          situation, symbol, taps_a, expect_a));
      check(taps_b == expect_b, $sformatf("%s: snapshot after symbol %0d: TAPS_B reads 0x%08h, expected 0x%08h",
                                          situation, symbol, taps_b, expect_b));
    end
    snapshot_done = 1'b1;
  endtask

  // Every symbol of the loaded set, checked, then the status it leaves.
  // A zero limit below 0 leaves the share of zero LLRs unchecked, and an
  // error limit below 0 the hard decisions.
  task automatic vector_pass(input string situation, input int zero_limit_percent = -1, input int error_limit = -1);
    logic [31:0] value;
    logic [31:0] taps_a;
    logic [31:0] taps_b;
    int          compared_before;
    int          map_before;
    int          misses_before;
    int          map_expected;
    compared_before = compared_beats;
    map_before      = map_carriers;
    misses_before   = map_misses;
    map_expected    = 0;
    for (int symbol = 0; symbol < symbol_total; symbol++) begin
      if (symbol_emits(symbol)) begin
        automatic logic [1:0] mode  = symbol_setting(symbol, 0)[1:0];
        automatic logic [1:0] phase = expected_words[expected_first[symbol]][39:38];
        automatic int         data  = 0;
        for (int k = 0; k < carriers_of(mode); k++) if (carrier_kind(k, mode, phase) == CARRIER_DATA) data++;
        check(data == data_carriers_of(mode),
              $sformatf("%s: carrier map gives %0d data carriers in symbol %0d, mode %0d has %0d",
                        situation, data, symbol, mode, data_carriers_of(mode)));
        map_expected += symbol_count(symbol);
      end
    end
    llr_used        = 0;
    llr_zero        = 0;
    settings_symbol = -1;
    play_symbol     = -1;
    snapshot_done   = 1'b0;
    probe_enabled   = 1'b1;
    play_from_start = 1'b1;
    map_check_on    = 1'b1;
    zero_count_on   = 1'b1;
    sent_checked    = 0;
    sent_errors     = 0;
    sent_check_on   = error_limit >= 0;
    fork
      snapshot_status(situation);
    join_none
    play(0, symbol_total - 1, BEATS_CHECKED);
    probe_enabled = 1'b0;
    drain();
    map_check_on  = 1'b0;
    zero_count_on = 1'b0;
    sent_check_on = 1'b0;
    check(compared_beats - compared_before == expected_total,
          $sformatf("%s: %0d of %0d LLR beats compared", situation, compared_beats - compared_before, expected_total));
    check(map_carriers - map_before == map_expected,
          $sformatf("%s: %0d of %0d carriers of emitting symbols checked against the carrier map",
                    situation, map_carriers - map_before, map_expected));
    $display("BENCH %s: %s: %0d carriers checked against the carrier map, %0d differ; %0d of %0d LLRs zero; %0d snapshots",
             test_name, situation, map_carriers - map_before, map_misses - misses_before, llr_zero, llr_used, taps_total);
    if (zero_limit_percent >= 0)
      check(llr_used > 0 && llr_zero * 100 <= zero_limit_percent * llr_used,
            $sformatf("%s: %0d of %0d LLRs are zero, more than %0d%%", situation, llr_zero, llr_used, zero_limit_percent));
    if (error_limit >= 0) begin
      $display("BENCH %s: %s: %0d of %0d LLRs disagree with the transmitted bits, limit %0d",
               test_name, situation, sent_errors, sent_checked, error_limit);
      check(sent_total == expected_total && sent_checked > 0,
            $sformatf("%s: %0d transmitted bit words for %0d LLR beats", situation, sent_total, expected_total));
      check(sent_errors <= error_limit,
            $sformatf("%s: %0d of %0d LLRs disagree with the transmitted bits, more than %0d",
                      situation, sent_errors, sent_checked, error_limit));
    end

    // Status after the transform of the last snapshot
    wait_until_edge(last_beat_edge + TRANSFORM_WAIT);
    check(snapshot_done, $sformatf("%s: TAPS of every snapshot not read before the end of the set", situation));
    expect_register(REG_SYMBOLS, 32'(started_symbols), 32'h0000_FFFF, situation);
    if (vectors_clean) begin
      read_status(value);
      check(value[STATUS_CONTRACT_ERROR] == 1'b0 && value[STATUS_PHASE_LOST] == 1'b0,
            $sformatf("%s: STATUS 0x%08h after clean traffic", situation, value));
    end
    if (taps_total > 0) begin
      register_read(REGISTER_ADDRESS[REG_TAPS_A], taps_a);
      register_read(REGISTER_ADDRESS[REG_TAPS_B], taps_b);
      check(taps_a == taps_words[taps_total - 1][31:0],
            $sformatf("%s: TAPS_A reads 0x%08h, expected 0x%08h", situation, taps_a, taps_words[taps_total - 1][31:0]));
      check(taps_b == taps_words[taps_total - 1][63:32],
            $sformatf("%s: TAPS_B reads 0x%08h, expected 0x%08h", situation, taps_b, taps_words[taps_total - 1][63:32]));
    end
  endtask

  // Power window of the workload. The transform of the second-last snapshot
  // runs inside the last symbol, so for its whole span mode-3 64QAM carriers
  // arrive back to back, LLRs leave and the engine is busy. The window runs
  // from the edge that samples the snapshot symbol's last carrier for
  // IR_CYCLES cycles, read before the next snapshot replaces it.
  real burst_start_ns = 0.0;
  real burst_end_ns   = 0.0;

  task automatic burst_window(input int symbol);
    logic [31:0] value;
    int unsigned start_edge;
    int unsigned read_edge;
    real         start_time;
    real         period;
    check(symbol_emits(symbol) && symbol_emits(symbol + 1) && symbol_idle(symbol + 1) == 0,
          $sformatf("power window: symbols %0d and %0d do not both emit back to back", symbol, symbol + 1));
    for (int index = 0; index < 3; index++)
      check(symbol_setting(symbol + 1, 0)[1:0] == 2'd3 && symbol_setting(symbol + 1, 1 + index)[5:4] >= 2'd2,
            $sformatf("power window: symbol %0d is not mode-3 64QAM in layer %0d", symbol + 1, index));
    wait (play_symbol == symbol && play_carrier == symbol_count(symbol) - 1);
    start_edge = symbol_end_edge[symbol];
    while (edge_count < start_edge) @(posedge clk);
    start_time = $realtime;
    while (edge_count < start_edge + TRANSFORM_BUDGET + 32) @(posedge clk);
    read_edge = edge_count;
    period    = ($realtime - start_time) / real'(read_edge - start_edge);
    register_read(REGISTER_ADDRESS[REG_IR_CYCLES], value);
    check(edge_count < start_edge + 2 * symbol_count(symbol + 1),
          "power window: IR_CYCLES read after the last carrier of the next symbol");
    check(value[15:0] >= 16'(TRANSFORM_QUIET) && value[15:0] <= 16'(TRANSFORM_BUDGET),
          $sformatf("power window: IR_CYCLES %0d under traffic, expected %0d to %0d",
                    value[15:0], TRANSFORM_QUIET, TRANSFORM_BUDGET));
    burst_start_ns = start_time;
    burst_end_ns   = start_time + period * real'(value[15:0]);
  endtask

  task automatic run_vectors(input string name, input bit workload, input int zero_limit_percent = -1);
    logic [31:0] value;
    int          symbol_cycles;
    int          pairs;
    load_vectors(name);
    test_clock_run = 1'b0;
    foreach (output_start[i]) output_start[i] = 0;
    if (workload) begin
      fork
        burst_window(symbol_total - 2);
      join_none
    end
    vector_pass($sformatf("vector set %s", name), zero_limit_percent, error_limit_of(name));

    if (workload) begin
      register_read(REGISTER_ADDRESS[REG_IR_CYCLES], value);
      check(value[15:0] != 0, "IR_CYCLES reads 0 after the workload");
      symbol_cycles = 0;
      pairs = 0;
      for (int symbol = 1; symbol < symbol_total; symbol++) begin
        if (output_start[symbol] != 0 && output_start[symbol - 1] != 0) begin
          pairs++;
          if (int'(output_start[symbol] - output_start[symbol - 1]) > symbol_cycles)
            symbol_cycles = int'(output_start[symbol] - output_start[symbol - 1]);
        end
      end
      check(pairs > 0, "workload has no two consecutive emitting symbols");
      check(burst_end_ns > burst_start_ns, "power window not measured");
      $display("FIGURE symbol_cycles %0d", symbol_cycles);
      $display("FIGURE ir_cycles %0d", value[15:0]);
      $display("FIGURE latency_cycles %0d", latency_maximum);
      $display("FIGURE latency_spread_cycles %0d", latency_maximum - latency_minimum);
      $display("FIGURE burst_start_ns %0d", longint'($ceil(burst_start_ns)));
      $display("FIGURE burst_end_ns %0d", longint'($floor(burst_end_ns)));
    end
  endtask

  // MODE 0 drops every carrier without a contract error and leaves the
  // phase logic in ACQUIRE, so the set replayed in its own mode acquires afresh
  task automatic stopped_mode(input int symbol, input int count);
    logic [31:0] status;
    int unsigned target;
    register_write(REGISTER_ADDRESS[REG_CTRL], symbol_setting(symbol, 0) & ~32'h3);
    settings_symbol = -1;
    target = last_beat_edge + 2 + 64;
    if (target < edge_count + 8) target = edge_count + 8;
    for (int repeat_index = 0; repeat_index < count; repeat_index++) begin
      for (int carrier = 0; carrier < symbol_count(symbol); carrier++) begin
        plan_beat(target, file_beat(beat_first[symbol] + carrier, carrier == 0));
        if (carrier == 0) started_symbols++;
        target += 2;
      end
    end
    drain();
    read_status(status);
    check(status[STATUS_LOCKED] == 1'b0 && status[STATUS_EMITTING] == 1'b0,
          $sformatf("MODE 0: STATUS 0x%08h, expected unlocked and not emitting", status));
    check(status[STATUS_CONTRACT_ERROR] == 1'b0 && status[STATUS_PHASE_LOST] == 1'b0,
          $sformatf("MODE 0: STATUS 0x%08h, carriers dropped with an error flag", status));
    expect_register(REG_SYMBOLS, 32'(started_symbols), 32'h0000_FFFF, "after symbols in MODE 0");
  endtask

  // Layers, MODE 0 and a replay, then the forced phase from a core reset
  task automatic run_layers();
    run_vectors("layers", 1'b0);
    stopped_mode(symbol_total - 1, 2);
    vector_pass("layers replayed after MODE 0");
    next_set_after_reset("forced");
  endtask

  task automatic next_set_after_reset(input string name, input int zero_limit_percent = -1);
    core_reset_between(edge_count + 3, edge_count + 11);
    wait_edges(4);
    run_vectors(name, 1'b0, zero_limit_percent);
  endtask

  // Mode 1, a weak signal with branch A in a fade, TMCC and AC carriers at
  // the standard's positions, and branch B with noise alone, each from a
  // core reset
  task automatic run_mode1();
    run_vectors("mode1", 1'b0);
    next_set_after_reset("faded");
    next_set_after_reset("carrier_map");
    next_set_after_reset("noise_b30");
  endtask

  // Mode 2, new forced phases in the symbols after snapshots, then branch A
  // with noise alone in mode 1
  task automatic run_mode2();
    run_vectors("mode2", 1'b0);
    next_set_after_reset("forced_change");
    next_set_after_reset("noise_a14");
  endtask

  // A branch without signal gives the live branch's result (specification,
  // section 7). Alone, the live branch's ICI floor sets its code, so g is
  // about 2^(e + 7) and an LLR is about psi / 2^(LLR_SHIFT - 1). At
  // LLR_SHIFT 6 a zero needs |psi| below 16, where a 64QAM point without
  // error has at least u = 59, so only carriers whose noise and estimate
  // error move them three quarters of the way to a decision boundary give
  // zeros, under 4% in the model at INTERP_TAPS 4 and 30 dB. If the silent
  // branch set the common exponent, the live weight would shift to 0 and
  // leave g = 0, so nearly every LLR would be 0. The limit lies between.
  localparam int SILENT_ZERO_PERCENT = 10;

  function automatic int zero_limit_of(string name);
    if (name == "silent_a" || name == "noise_a" || name == "silent_b") return SILENT_ZERO_PERCENT;
    return -1;
  endfunction

  // A branch of noise alone, 8 to 30 LSB per component, beside a clean one.
  // Where its rounded power is nonzero and its noise code lies 8 or more
  // exponents below the live branch's ICI floor, a weight shifted to the
  // common exponent before the multiply would be 0, and the beat would carry
  // the noise branch's bits. Errors remain where the noise code lies so far
  // below the branch's real noise that it takes a real share, and in mode 1
  // from the widest filter in the four symbols that emit before the first
  // chosen filter applies (about 115 with the noise branch silent). Each
  // limit lies about halfway between the model's counts with the products
  // aligned after the multiply and with the weights shifted before it, given
  // beside it in that order.
  function automatic int error_limit_of(string name);
    case (name)
      "noise_b15": return 200;  // 79, 327
      "noise_a14": return 200;  // 120, 291
      "noise_a8":  return 70;   // 32, 114
      "noise_b30": return 180;  // 128, 231
      default:     return -1;
    endcase
  endfunction

  task automatic run_farpath();
    run_vectors("farpath", 1'b0);
    next_set_after_reset("silent_a", SILENT_ZERO_PERCENT);
    next_set_after_reset("silent_b", SILENT_ZERO_PERCENT);
    next_set_after_reset("noise_a8");
  endtask

  task automatic run_reacquire();
    run_vectors("reacquire", 1'b0);
    next_set_after_reset("noise_a", SILENT_ZERO_PERCENT);
    next_set_after_reset("noise_b15");
  endtask

  // Echoes, then taps one LSB either side of the tap threshold from a core reset
  task automatic run_echo12();
    run_vectors("echo12", 1'b0);
    next_set_after_reset("threshold");
  endtask

  // ==========================================================================
  // Registers run
  // ==========================================================================

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] pattern [REGISTER_COUNT];
    int          coincident;
    test_clock_run = 1'b0;

    // Reset values
    for (int index = 0; index < REGISTER_COUNT; index++)
      expect_register(index, REGISTER_RESET[index], '1, "after reset");

    // All ones and all zeros
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      if (index == REG_STATUS) continue;
      register_write(REGISTER_ADDRESS[index], '1);
      expect_register(index, REGISTER_WRITABLE[index] != 0 ? REGISTER_WRITABLE[index] : REGISTER_RESET[index], '1, "all ones written");
      register_write(REGISTER_ADDRESS[index], '0);
      expect_register(index, REGISTER_WRITABLE[index] != 0 ? 32'h0 : REGISTER_RESET[index], '1, "all zeros written");
    end
    register_write(REGISTER_ADDRESS[REG_STATUS], '1);
    expect_register(REG_STATUS, 32'h0, '1, "all ones written to STATUS");

    // Byte strobes
    for (int index = REG_CTRL; index <= REG_ESTIMATION; index++) begin
      for (int lane = 0; lane < 4; lane++) begin
        register_write(REGISTER_ADDRESS[index], '0);
        register_write(REGISTER_ADDRESS[index], '1, 4'(1 << lane));
        expect_register(index, REGISTER_WRITABLE[index] & strobe_mask(4'(1 << lane)), '1,
                        $sformatf("all ones with strobe %04b", 4'(1 << lane)));
        register_write(REGISTER_ADDRESS[index], '0, 4'h0);
        expect_register(index, REGISTER_WRITABLE[index] & strobe_mask(4'(1 << lane)), '1, "write with no strobes");
      end
      register_write(REGISTER_ADDRESS[index], REGISTER_RESET[index]);
    end

    // Low address bits are ignored
    for (int offset = 1; offset < 4; offset++) begin
      register_read(REGISTER_ADDRESS[REG_ID] + 12'(offset), value);
      check(value == REGISTER_RESET[REG_ID], $sformatf("ID at byte offset %0d reads 0x%08h", offset, value));
      register_write(REGISTER_ADDRESS[REG_LAYER_C] + 12'(offset), 32'(offset) << 8);
      expect_register(REG_LAYER_C, 32'(offset) << 8, '1, $sformatf("LAYER_C written at byte offset %0d", offset));
    end

    // Unmapped addresses read 0 and ignore writes
    for (int index = REG_CTRL; index <= REG_ESTIMATION; index++) begin
      pattern[index] = random_word() & REGISTER_WRITABLE[index];
      register_write(REGISTER_ADDRESS[index], pattern[index]);
    end
    for (int address = 'h02C; address <= 'hFFC; address += 4) begin
      register_read(12'(address), value);
      check(value == 0, $sformatf("unmapped address 0x%03h reads 0x%08h", address, value));
      register_write(12'(address), '1);
    end
    for (int index = REG_CTRL; index <= REG_ESTIMATION; index++)
      expect_register(index, pattern[index], '1, "after writes to every unmapped address");
    expect_register(REG_ID, REGISTER_RESET[REG_ID], '1, "after writes to every unmapped address");
    expect_register(REG_SYMBOLS, 32'h0, '1, "after writes to every unmapped address");

    // A read and a write whose address handshakes meet return the old value
    coincident = 0;
    for (int attempt = 0; attempt < 24; attempt++) begin
      int          index;
      int          read_wait;
      int          data_wait;
      int          relation;
      logic [31:0] written;
      index     = REG_CTRL + attempt % 5;
      read_wait = (attempt / 5) % 3;
      data_wait = attempt % 3;
      register_read(REGISTER_ADDRESS[index], old_value);
      written = ~old_value & REGISTER_WRITABLE[index];
      bus_write_and_read(REGISTER_ADDRESS[index], written, data_wait, read_wait, value, relation);
      case (relation)
        0: begin
          coincident++;
          check(value == old_value, $sformatf("%s: read meeting a write returned 0x%08h, expected the old 0x%08h",
                                           register_name(index), value, old_value));
        end
        1: check(value == old_value, $sformatf("%s: read ahead of a write returned 0x%08h, expected 0x%08h",
                                            register_name(index), value, old_value));
        2: check(value == written, $sformatf("%s: read after the write response returned 0x%08h, expected 0x%08h",
                                             register_name(index), value, written));
        default: check(value == old_value || value == written,
                       $sformatf("%s: read during a write returned 0x%08h", register_name(index), value));
      endcase
      expect_register(index, written, '1, "after a write with a concurrent read");
    end
    check(coincident > 0, "no read and write address handshakes met in one cycle");

    // A read waiting for rready keeps its data while a write changes the register
    for (int index = REG_CTRL; index <= REG_ESTIMATION; index++) begin
      logic [31:0] written;
      bit          read_done;
      bit          write_done;
      register_read(REGISTER_ADDRESS[index], old_value);
      written = ~old_value & REGISTER_WRITABLE[index];
      bus_claim();
      fork
        bus_read_timed(REGISTER_ADDRESS[index], 0, 14, 1'b0, value, read_done);
        begin
          repeat (3) bus_tick();
          bus_write_timed(REGISTER_ADDRESS[index], written, 4'hF, 0, 0, 0, 1'b0, write_done);
        end
      join
      bus_idle();
      bus_release();
      check(read_done && write_done, $sformatf("%s: stalled read and write did not complete", register_name(index)));
      if (write_done) model_write(REGISTER_ADDRESS[index], written, 4'hF);
      check(value == old_value, $sformatf("%s: read stalled across a write returned 0x%08h, expected 0x%08h",
                                          register_name(index), value, old_value));
      expect_register(index, written, '1, "after a write during a stalled read");
    end
    $display("BENCH %s: %0d of 24 concurrent transfers had both address handshakes in one cycle", test_name, coincident);
  endtask

  // Write and read of one address, offered together; relation 0 when the address
  // handshakes met, 1 when the read was first, 2 when the read followed bvalid, 3 otherwise
  task automatic bus_write_and_read(input logic [11:0] address, input logic [31:0] data, input int data_wait,
                                    input int read_wait, output logic [31:0] read_data, output int relation);
    bit write_address_fire;
    bit data_fire;
    bit response_fire;
    bit read_address_fire;
    bit read_data_fire;
    bit write_address_taken;
    bit data_taken;
    bit read_address_taken;
    bit write_done;
    bit read_done;
    int write_address_tick;
    int read_address_tick;
    int response_tick;
    int ticks;
    bus_claim();
    write_address_fire  = 1'b0;
    data_fire           = 1'b0;
    response_fire       = 1'b0;
    read_address_fire   = 1'b0;
    read_data_fire      = 1'b0;
    write_address_taken = 1'b0;
    data_taken          = 1'b0;
    read_address_taken  = 1'b0;
    write_done          = 1'b0;
    read_done           = 1'b0;
    write_address_tick  = -1;
    read_address_tick   = -1;
    response_tick       = -1;
    read_data           = '0;
    ticks               = 0;
    s_axil_awaddr = address;
    s_axil_araddr = address;
    s_axil_wdata  = data;
    s_axil_wstrb  = 4'hF;
    while (!(write_done && read_done) && ticks <= BUS_TIMEOUT) begin
      bus_tick();
      if (write_address_fire) write_address_taken = 1'b1;
      if (data_fire) data_taken = 1'b1;
      if (read_address_fire) read_address_taken = 1'b1;
      if (response_fire) write_done = 1'b1;
      if (read_data_fire) read_done = 1'b1;
      s_axil_awvalid = !write_address_taken;
      s_axil_wvalid  = !data_taken && ticks >= data_wait;
      s_axil_bready  = !write_done;
      s_axil_arvalid = !read_address_taken && ticks >= read_wait;
      s_axil_rready  = !read_done;
      #(0.001);
      write_address_fire = s_axil_awvalid && s_axil_awready;
      data_fire          = s_axil_wvalid && s_axil_wready;
      read_address_fire  = s_axil_arvalid && s_axil_arready;
      if (write_address_fire) write_address_tick = ticks;
      if (read_address_fire) read_address_tick = ticks;
      if (s_axil_bvalid && response_tick < 0) response_tick = ticks;
      response_fire  = s_axil_bready && s_axil_bvalid;
      read_data_fire = s_axil_rready && s_axil_rvalid;
      if (read_data_fire) begin
        read_data = s_axil_rdata;
        check(s_axil_rresp == 2'b00, "concurrent read: rresp not OKAY");
      end
      if (response_fire) check(s_axil_bresp == 2'b00, "concurrent write: bresp not OKAY");
      ticks++;
    end
    bus_idle();
    bus_release();
    check(write_done && read_done, $sformatf("concurrent write and read of 0x%03h did not complete", address));
    if (write_done) model_write(address, data, 4'hF);
    if (read_address_tick == write_address_tick) relation = 0;
    else if (read_address_tick < write_address_tick) relation = 1;
    else if (response_tick >= 0 && read_address_tick >= response_tick) relation = 2;
    else relation = 3;
  endtask

  // ==========================================================================
  // Resets run
  // ==========================================================================

  bit random_traffic_run = 1'b0;

  task automatic random_traffic();
    int unsigned   target;
    carrier_beat_t beat;
    target = edge_count + 4;
    if (target < last_beat_edge + 2) target = last_beat_edge + 2;
    while (random_traffic_run) begin
      int count;
      count = 1 + random_below(3000);
      for (int carrier = 0; carrier < count && random_traffic_run; carrier++) begin
        beat.valid_a = 1'b1;
        beat.valid_b = random_below(400) != 0;
        beat.user_a  = carrier == 0;
        beat.user_b  = (carrier == 0) ^ (random_below(500) == 0);
        beat.data_a  = 24'(random_word());
        beat.data_b  = 24'(random_word());
        plan_beat(target, beat);
        ignore_until = target + LATENCY + LATE_MARGIN;
        target += random_below(200) == 0 ? 1 + random_below(4) : 2;
      end
      target += 2 + random_below(40);
    end
  endtask

  task automatic random_registers();
    while (random_traffic_run) begin
      int index;
      index = REG_CTRL + random_below(6);
      register_write(REGISTER_ADDRESS[index], random_word(), 4'(random_word()));
      wait_edges(random_below(400));
      if (random_below(8) == 0) begin
        mbist_start = 1'b1;
        wait_edges(4);
        mbist_start = 1'b0;
      end
    end
  endtask

  // Random traffic, registers and BIST requests for a while
  task automatic random_start(input int cycles);
    random_traffic_run = 1'b1;
    fork
      random_traffic();
      random_registers();
      begin
        wait_edges(cycles);
        random_traffic_run = 1'b0;
      end
    join
  endtask

  // Core reset in mid-traffic, then the next symbol in the first cycle after it ends
  task automatic core_reset_in_traffic(input int axil_symbol, input int test_symbol);
    int          stop_carrier;
    int unsigned low_edge;
    int unsigned high_edge;
    stop_carrier = symbol_count(emitting_first) / 2;
    fork
      begin
        wait (play_symbol == 0);
        wait (play_symbol == emitting_first && play_carrier >= 100);
        wait (settings_complete);
        write_settings(0);
      end
    join_none
    probe_enabled   = 1'b1;
    play_from_start = 1'b1;
    play(0, emitting_first, BEATS_CHECKED, emitting_first, stop_carrier);
    probe_enabled = 1'b0;
    check(settings_symbol == 0 && settings_complete, "settings of symbol 0 not written before the core reset");
    check(compared_beats > 0, "no LLR beats compared before the core reset");
    low_edge  = last_beat_edge + 2;
    high_edge = low_edge + 64;
    fork
      core_reset_between(low_edge, high_edge);
      play_dropped(emitting_first, stop_carrier, high_edge);
      begin
        wait_until_edge(low_edge - 1);
        in_flight_optional();
        wait_until_edge(low_edge + 4);
        expect_register(REG_SYMBOLS, 32'h0, '1, "during core reset");
        expect_register(REG_STATUS, 32'h0, '1, "during core reset");
        expect_register(REG_CTRL, register_model[REG_CTRL], '1, "during core reset");
        check(edge_count < high_edge, "register reads during the core reset took too long");
      end
    join
    fork
      axil_reset_in_traffic(axil_symbol);
      test_reset_in_traffic(test_symbol);
    join_none
    play(0, symbol_total - 1, BEATS_CHECKED, -1, 0, high_edge + 3);
  endtask

  task automatic axil_reset_in_traffic(input int symbol);
    int unsigned release_edge;
    logic [31:0] data;
    bit          completed;
    wait (play_symbol == symbol && play_carrier >= 200);
    wait (settings_symbol == symbol + 1 && settings_complete);
    bus_claim();
    axil_reset_pulse(4, release_edge);
    bus_before_end(release_edge);
    bus_read_timed(REGISTER_ADDRESS[REG_LAYER_A], 0, 0, 1'b0, data, completed);
    check(completed && data == REGISTER_RESET[REG_LAYER_A],
          $sformatf("read offered in the first cycle after axil_rst_n: completed %0d, LAYER_A 0x%08h", completed, data));
    check(first_offer_edge == release_edge + 2, "testbench offered the read after the first cycle");
    bus_release();
    model_reset();
    expect_reset_values("after axil_rst_n in mid-traffic");
    expect_register(REG_STATUS, 32'h1, 32'h1, "after axil_rst_n in mid-traffic");
    write_settings(symbol + 1);
  endtask

  task automatic test_reset_in_traffic(input int symbol);
    int unsigned release_edge;
    wait (play_symbol == symbol && play_carrier >= 200);
    test_reset_pulse(4, release_edge);
    while (test_edge_count < release_edge + 2) @(negedge test_clk);
    expect_model("after test_rst_n in mid-traffic");
    expect_register(REG_STATUS, 32'h1, 32'h1, "after test_rst_n in mid-traffic");
  endtask

  // Resets at their minimum lengths from a random state: 1 core, 2 register, 4 test
  task automatic resets_from_random(input logic [2:0] which);
    int unsigned low_edge;
    int unsigned axil_release;
    int unsigned test_release;
    bit          completed;
    random_start(4000);
    low_edge = edge_count + 2;
    bus_claim();
    fork
      if (which[0]) core_reset_between(low_edge, low_edge + 8);
      if (which[1]) axil_reset_pulse(4, axil_release);
      if (which[2]) test_reset_pulse(4, test_release);
    join
    if (which[1]) begin
      bus_before_end(axil_release);
      bus_write_timed(REGISTER_ADDRESS[REG_LAYER_B], 32'h0000_0512, 4'hF, 0, 0, 0, 1'b0, completed);
      check(completed, "write offered in the first cycle after axil_rst_n did not complete");
      model_reset();
      if (completed) model_write(REGISTER_ADDRESS[REG_LAYER_B], 32'h0000_0512, 4'hF);
    end
    bus_release();
    wait_edges(LATENCY + LATE_MARGIN + 8);
    expect_model($sformatf("resets %03b at minimum length from a random state", which));
    if (which[0]) begin
      expect_register(REG_STATUS, 32'h0, '1, "after core reset from a random state");
      expect_register(REG_SYMBOLS, 32'h0, '1, "after core reset from a random state");
      check(!mbist_done && !mbist_fail, "mbist_done or mbist_fail high after core reset");
      play_from_start = 1'b1;
      play(0, symbol_total - 1, BEATS_CHECKED);
      drain();
      expect_register(REG_SYMBOLS, 32'(started_symbols), 32'h0000_FFFF, "after re-acquisition");
    end
  endtask

  // axil_rst_n pulsed at each cycle of a write and of a read
  task automatic axil_reset_in_transfer(input bit write, input int offset);
    int unsigned release_edge;
    logic [31:0] data;
    bit          completed;
    register_write(REGISTER_ADDRESS[REG_CTRL], 32'h0000_0025);
    bus_claim();
    fork
      if (write) bus_write_timed(REGISTER_ADDRESS[REG_LAYER_B], 32'h0000_0413, 4'hF, 0, 1, 2, 1'b1, completed);
      else bus_read_timed(REGISTER_ADDRESS[REG_CTRL], 0, 2, 1'b1, data, completed);
      begin
        repeat (offset) bus_tick();
        fork
          begin
            bus_tick();
            bus_abort = 1'b1;
          end
        join_none
        axil_reset_pulse(4, release_edge);
      end
    join
    bus_abort = 1'b0;
    if (!write && completed)
      check(data == 32'h0000_0025 || data == REGISTER_RESET[REG_CTRL],
            $sformatf("read cut by axil_rst_n at cycle %0d returned 0x%08h", offset, data));
    bus_before_end(release_edge);
    bus_write_timed(REGISTER_ADDRESS[REG_LAYER_C], 32'h0000_0210, 4'hF, 0, 0, 0, 1'b0, completed);
    check(completed, $sformatf("write after axil_rst_n at cycle %0d of a %s did not complete", offset, write ? "write" : "read"));
    bus_release();
    model_reset();
    if (completed) model_write(REGISTER_ADDRESS[REG_LAYER_C], 32'h0000_0210, 4'hF);
    expect_model($sformatf("axil_rst_n at cycle %0d of a %s", offset, write ? "write" : "read"));
  endtask

  // rst_n pulsed at each cycle of a register write and of a SYMBOLS read
  task automatic core_reset_in_transfer(input bit write, input int offset, input int symbols_before);
    logic [31:0] data;
    bit          completed;
    int unsigned low_edge;
    bus_claim();
    bus_tick();
    low_edge = edge_count + 2 + offset;
    fork
      if (write) bus_write_timed(REGISTER_ADDRESS[REG_ESTIMATION], 32'h0031_0007 + offset, 4'hF, 0, 0, 1, 1'b0, completed);
      else bus_read_timed(REGISTER_ADDRESS[REG_SYMBOLS], 0, 1, 1'b0, data, completed);
      core_reset_between(low_edge, low_edge + 8);
    join
    bus_release();
    check(completed, $sformatf("%s with rst_n at cycle %0d did not complete", write ? "write" : "read", offset));
    if (write && completed) model_write(REGISTER_ADDRESS[REG_ESTIMATION], 32'h0031_0007 + offset, 4'hF);
    if (!write && completed)
      check(data == 32'(symbols_before) || data == 0, $sformatf("SYMBOLS read across rst_n returned %0d", data));
    expect_model($sformatf("rst_n at cycle %0d of a %s", offset, write ? "write" : "read"));
  endtask

  task automatic run_resets();
    int axil_symbol;
    int test_symbol;
    load_vectors(vector_name);
    check(emitting_first < symbol_total, "vector set has no emitting symbol");

    // Each reset alone in mid-traffic
    axil_symbol = symbol_total - 2 > emitting_first ? symbol_total - 2 : emitting_first;
    test_symbol = symbol_total - 1;
    core_reset_in_traffic(axil_symbol, test_symbol);
    drain();
    expect_register(REG_SYMBOLS, 32'(started_symbols), 32'h0000_FFFF, "after traffic with resets");
    expect_register(REG_STATUS, 32'h1, 32'h0000_0301, "after traffic with resets");

    // Minimum lengths, alone and together, from random states
    resets_from_random(3'b001);
    resets_from_random(3'b010);
    resets_from_random(3'b100);
    resets_from_random(3'b111);

    // Resets inside transfers
    for (int offset = 0; offset < 8; offset++) axil_reset_in_transfer(1'b1, offset);
    for (int offset = 0; offset < 7; offset++) axil_reset_in_transfer(1'b0, offset);
    for (int offset = 0; offset < 12; offset++) core_reset_in_transfer(1'b1, offset, started_symbols);
    for (int offset = 0; offset < 12; offset++) core_reset_in_transfer(1'b0, offset, started_symbols);
  endtask

  // ==========================================================================
  // Contract run
  // ==========================================================================

  typedef enum int {
    ERROR_VALID_SKEW,
    ERROR_USER_SKEW,
    ERROR_TOO_FAST,
    ERROR_GAP,
    ERROR_SHORT,
    ERROR_LONG,
    ERROR_OVERLONG
  } contract_error_t;

  function automatic string error_name(contract_error_t kind);
    case (kind)
      ERROR_VALID_SKEW: return "tvalid out of step";
      ERROR_USER_SKEW:  return "tuser out of step";
      ERROR_TOO_FAST:   return "beats too fast";
      ERROR_GAP:        return "gap inside a symbol";
      ERROR_SHORT:      return "short symbol";
      ERROR_LONG:       return "long symbol";
      default:          return "over-long burst";
    endcase
  endfunction

  task automatic expect_contract_error(input string situation);
    logic [31:0] status;
    read_status(status);
    check(status[STATUS_CONTRACT_ERROR] == 1'b1, $sformatf("%s: CONTRACT_ERROR not set (STATUS 0x%08h)", situation, status));
    check(status[STATUS_LOCKED] == 1'b0, $sformatf("%s: still locked after the error", situation));
    register_write(REGISTER_ADDRESS[REG_STATUS], ~(32'h1 << STATUS_CONTRACT_ERROR));
    read_status(status);
    check(status[STATUS_CONTRACT_ERROR] == 1'b1, $sformatf("%s: CONTRACT_ERROR cleared by writing 0 to it", situation));
    register_write(REGISTER_ADDRESS[REG_STATUS], 32'h1 << STATUS_CONTRACT_ERROR);
    read_status(status);
    check(status[STATUS_CONTRACT_ERROR] == 1'b0, $sformatf("%s: CONTRACT_ERROR not cleared by W1C", situation));
  endtask

  task automatic inject_error(input contract_error_t kind, input int symbol, input int carrier);
    carrier_beat_t beat;
    int unsigned   target;
    target = last_beat_edge;
    in_flight_optional();
    beat = file_beat(beat_first[symbol] + carrier, 1'b0);
    case (kind)
      ERROR_VALID_SKEW: begin
        beat.valid_b = 1'b0;
        plan_beat(target + 2, beat);
      end
      ERROR_USER_SKEW: begin
        beat.user_a = 1'b1;
        plan_beat(target + 2, beat);
      end
      ERROR_TOO_FAST: plan_beat(target + 1, beat);
      ERROR_GAP: plan_beat(target + 4, beat);
      default: begin
        beat = file_beat(beat_first[symbol] + symbol_count(symbol) - 1, 1'b0);
        plan_beat(target + 2, beat);
      end
    endcase
    play_dropped(symbol, carrier + 1, last_beat_edge + (kind == ERROR_OVERLONG ? 6 * symbol_count(symbol) : 128));
    if (kind == ERROR_OVERLONG) begin
      int unsigned stop_edge;
      stop_edge = last_beat_edge + 4 * symbol_count(symbol);
      while (last_beat_edge + 2 < stop_edge) plan_beat(last_beat_edge + 2, file_beat(beat_first[symbol] + random_below(symbol_count(symbol)), 1'b0));
    end
  endtask

  task automatic run_contract();
    int          stop_carrier;
    int          last;
    logic [31:0] status;
    load_vectors(vector_name);
    check(emitting_first + 1 < symbol_total, "vector set needs two emitting symbols");
    last         = symbol_total - 1;
    stop_carrier = symbol_count(emitting_first) / 2;
    play_from_start = 1'b1;
    probe_enabled   = 1'b1;
    for (int kind = ERROR_VALID_SKEW; kind <= ERROR_OVERLONG; kind++) begin
      contract_error_t error;
      error = contract_error_t'(kind);
      if (error == ERROR_SHORT) begin
        // the early tuser is the first carrier of the replay
        fork
          begin
            wait (play_symbol == 0);
            wait (play_symbol == emitting_first && play_carrier >= 100);
            wait (settings_complete);
            write_settings(0);
          end
        join_none
        play(0, emitting_first, BEATS_CHECKED, emitting_first, stop_carrier);
        in_flight_optional();
        fork
          begin
            wait (play_symbol == 0 && play_carrier >= 100);
            expect_contract_error(error_name(error));
          end
        join_none
        play(0, emitting_first, BEATS_CHECKED, emitting_first, stop_carrier, last_beat_edge + 2);

        // the replay stops inside a symbol, which is a gap
        in_flight_optional();
        drain();
        expect_contract_error("gap after the replay");
        continue;
      end
      if (error == ERROR_LONG || error == ERROR_OVERLONG) begin
        play(0, emitting_first, BEATS_CHECKED);
        inject_error(error, emitting_first, symbol_count(emitting_first) - 1);
      end else begin
        play(0, emitting_first, BEATS_CHECKED, emitting_first, stop_carrier);
        inject_error(error, emitting_first, stop_carrier);
      end
      drain();
      expect_contract_error(error_name(error));
    end
    play(0, last, BEATS_CHECKED);
    drain();
    read_status(status);
    check(status[STATUS_CONTRACT_ERROR] == 1'b0 && status[STATUS_LOCKED] == 1'b1,
          $sformatf("STATUS 0x%08h after the final clean pass", status));
    probe_enabled = 1'b0;
    phase_lost();
  endtask

  // A skipped stretch of symbols moves the pilot phase by two
  task automatic phase_lost();
    logic [31:0] status;
    int          start;
    int          last;
    bit          seen;
    last  = symbol_total - 1;
    start = last - 4;
    while (start >= 0 && ((last + 1 - start) % 4 + 4) % 4 != 2) start--;
    if (start < 0) begin
      fail("vector set too short for the phase-lost case");
      return;
    end
    seen = 1'b0;
    for (int symbol = start; symbol <= start + 5 && symbol <= last; symbol++) begin
      play(symbol, symbol, BEATS_IGNORED);
      read_status(status);
      if (status[STATUS_PHASE_LOST]) seen = 1'b1;
    end
    check(seen, "PHASE_LOST not set after the pilot phase moved by two symbols");
    register_write(REGISTER_ADDRESS[REG_STATUS], 32'h1 << STATUS_PHASE_LOST);
    read_status(status);
    check(status[STATUS_PHASE_LOST] == 1'b0, "PHASE_LOST not cleared by W1C");
  endtask

  // ==========================================================================
  // Memory BIST run
  // ==========================================================================

  int unsigned mbist_request_edge = 0;

  // Request offset from the snapshot symbol's last carrier. The march starts
  // four cycles after the request, so its fourth element begins while branch A
  // reads its first group of pass 4.
  localparam int OVERLAP_OFFSET = 3599;

  task automatic mbist_request();
    #(1.234);
    mbist_request_edge = edge_count;
    mbist_start = 1'b1;
    wait_edges(6);
    #(0.777);
    mbist_start = 1'b0;
  endtask

  task automatic wait_mbist_done(input string situation);
    int          cycles;
    logic [31:0] status;
    cycles = 0;
    while (!mbist_done && cycles < 200000) begin
      @(negedge clk);
      cycles++;
    end
    check(mbist_done, $sformatf("%s: mbist_done not high within %0d cycles", situation, cycles));
    // March C- makes ten single-port accesses to each of 512 words
    check(edge_count - mbist_request_edge >= 10 * 512,
          $sformatf("%s: mbist_done %0d cycles after the request, a march needs at least %0d",
                    situation, edge_count - mbist_request_edge, 10 * 512));
    check(!mbist_fail, $sformatf("%s: mbist_fail high", situation));
    wait_edges(4);
    read_status(status);
    check(status[STATUS_MBIST_DONE] && !status[STATUS_MBIST_FAIL] && !status[STATUS_MBIST_BUSY],
          $sformatf("%s: STATUS 0x%08h after the march", situation, status));
    check(!status[STATUS_LOCKED], $sformatf("%s: still locked after the march", situation));
    $display("BENCH %s: %s took %0d cycles", test_name, situation, cycles);
  endtask

  // Burst from a fresh acquisition that ends with the snapshot after symbol
  // a + 4, then a march requested while the engine works on it
  task automatic march_over_snapshot(input int offset, output logic [31:0] taps_a, output logic [31:0] taps_b);
    int          snapshot_symbol;
    logic [31:0] cycles;
    snapshot_symbol = emitting_first - 4;
    settings_symbol = -1;
    play(0, snapshot_symbol, BEATS_CHECKED);
    drain();
    wait_until_edge(symbol_end_edge[snapshot_symbol] + offset);
    mbist_request();
    wait_mbist_done($sformatf("request %0d cycles after the snapshot", offset));
    wait_until_edge(symbol_end_edge[snapshot_symbol] + TRANSFORM_WAIT);
    register_read(REGISTER_ADDRESS[REG_TAPS_A], taps_a);
    register_read(REGISTER_ADDRESS[REG_TAPS_B], taps_b);
    register_read(REGISTER_ADDRESS[REG_IR_CYCLES], cycles);
    check(cycles[15:0] == 16'(TRANSFORM_QUIET),
          $sformatf("request %0d cycles after the snapshot: IR_CYCLES %0d, expected %0d",
                    offset, cycles[15:0], TRANSFORM_QUIET));
  endtask

  task automatic run_mbist();
    logic [31:0] status;
    int          busy_seen;
    int          done_low;
    logic [31:0] first_a;
    logic [31:0] first_b;
    logic [31:0] second_a;
    logic [31:0] second_b;
    load_vectors(vector_name);
    check(emitting_first < symbol_total, "vector set has no emitting symbol");
    check(emitting_first >= 8, $sformatf("first emitting symbol %0d leaves no snapshot symbol a + 4", emitting_first));
    play_from_start = 1'b1;

    // Request in mid-burst: the symbol finishes, then the march runs
    fork
      begin
        wait (play_symbol == 0);
        wait (play_symbol == emitting_first && play_carrier >= 200);
        mbist_request();
        repeat (4) begin
          wait_edges(200);
          if (play_symbol == emitting_first && play_carrier < symbol_count(emitting_first) - 200) begin
            read_status(status);
            check(!status[STATUS_MBIST_BUSY] && !mbist_done,
                  $sformatf("memory BIST started inside a symbol (STATUS 0x%08h)", status));
          end
        end
      end
    join_none
    play(0, emitting_first, BEATS_CHECKED);
    busy_seen = 0;
    for (int poll = 0; poll < 8 && busy_seen == 0; poll++) begin
      read_status(status);
      if (status[STATUS_MBIST_BUSY]) busy_seen = 1;
    end
    check(busy_seen == 1, "MBIST_BUSY not seen after the burst ended");
    play(emitting_first + 1, emitting_first + 1, BEATS_DROPPED);
    drain();
    wait_mbist_done("request in mid-burst");

    // Request between bursts
    done_low = 0;
    fork
      mbist_request();
      begin
        for (int cycle = 0; cycle < 40 && done_low == 0; cycle++) begin
          @(negedge clk);
          if (!mbist_done) done_low = 1;
        end
      end
    join
    check(done_low == 1, "mbist_done not cleared by the next request");
    wait_mbist_done("request between bursts");

    // Re-acquisition
    check(mbist_done, "mbist_done did not hold");
    play(0, symbol_total - 1, BEATS_CHECKED);
    drain();
    check(mbist_done && !mbist_fail, "mbist_done did not hold through traffic");
    core_reset_between(edge_count + 3, edge_count + 11);
    wait_edges(4);
    check(!mbist_done && !mbist_fail, "mbist_done not cleared by the core reset");
    expect_register(REG_STATUS, 32'h0, '1, "after the core reset");

    // March over a busy transform engine, then the same five cycles later
    march_over_snapshot(OVERLAP_OFFSET, first_a, first_b);
    march_over_snapshot(OVERLAP_OFFSET + 5, second_a, second_b);
    $display("BENCH %s: TAPS_A 0x%08h TAPS_B 0x%08h, then TAPS_A 0x%08h TAPS_B 0x%08h with the march five cycles later",
             test_name, first_a, first_b, second_a, second_b);
    check(second_b == first_a,
          $sformatf("TAPS_B 0x%08h with the request %0d cycles after the snapshot, TAPS_A 0x%08h with it %0d cycles after",
                    second_b, OVERLAP_OFFSET + 5, first_a, OVERLAP_OFFSET));
  endtask

  // ==========================================================================
  // Test clock run
  // ==========================================================================

  wire  [15:0] group_three = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid,
                              m_llr_tvalid, m_llr_tuser, mbist_done, mbist_fail, s_axil_bresp,
                              ^s_axil_rdata, ^s_axil_rresp, ^m_llr_tdata, 2'b00};

  // Edge residues, modulo 4, at which outputs changed
  task automatic watch_shift(input int edges, output logic [3:0] group_residues, output logic [3:0] scan_residues [8],
                             output int changes);
    logic [15:0] previous_group;
    logic [7:0]  previous_scan;
    group_residues = '0;
    foreach (scan_residues[i]) scan_residues[i] = '0;
    changes = 0;
    previous_group = group_three;
    previous_scan  = scan_out;
    repeat (edges) begin
      @(posedge test_clk);
      #(4.0);
      if (group_three != previous_group) begin
        group_residues[test_edge_count % 4] = 1'b1;
        changes++;
      end
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (scan_out[bit_index] != previous_scan[bit_index]) begin
          scan_residues[bit_index][test_edge_count % 4] = 1'b1;
          changes++;
        end
      end
      previous_group = group_three;
      previous_scan  = scan_out;
      scan_in = 8'(random_word());
    end
  endtask

  function automatic int ones(logic [3:0] value);
    return int'(value[0]) + int'(value[1]) + int'(value[2]) + int'(value[3]);
  endfunction

  // One rising test_clk edge of capture for `group`, with the branch's carrier
  // valid driven 1 ns before or after that edge; group 3 is selected again after
  task automatic capture_valid(input int group, input bit valid, input bit late);
    @(negedge test_clk);
    #(1.0);
    s_carrier_a_tuser = 1'b0;
    s_carrier_b_tuser = 1'b0;
    test_group = 2'(group);
    if (!late) begin
      if (group == 0) s_carrier_a_tvalid = valid;
      else s_carrier_b_tvalid = valid;
    end
    @(posedge test_clk);
    #(1.0);
    if (group == 0) s_carrier_a_tvalid = valid;
    else s_carrier_b_tvalid = valid;
    @(negedge test_clk);
    #(1.0);
    test_group = 2'd3;
    s_carrier_a_tvalid = 1'b0;
    s_carrier_b_tvalid = 1'b0;
    repeat (2) @(negedge test_clk);
  endtask

  task automatic run_testclk();
    logic [15:0]  frozen;
    logic [3:0]   group_residues;
    logic [3:0]   scan_residues [8];
    int           changes;
    int unsigned  release_edge;
    bit           completed;

    // Functional first
    register_write(REGISTER_ADDRESS[REG_CTRL], 32'h0000_0021);
    expect_register(REG_CTRL, 32'h0000_0021, '1, "functional mode");

    // Capture of group 3 on test_clk, with the functional clocks stopped
    @(negedge test_clk);
    test_group = 2'd3;
    scan_en    = 1'b0;
    test_mode  = 1'b1;
    bus_monitor_on = 1'b0;
    wait_edges(4);
    core_clock_run    = 1'b0;
    bus_on_test_clock = 1'b1;
    test_reset_pulse(4, release_edge);
    repeat (4) @(negedge test_clk);
    model_reset();
    expect_reset_values("test mode after test_rst_n");
    register_write(REGISTER_ADDRESS[REG_CTRL], 32'h0000_0056);
    register_write(REGISTER_ADDRESS[REG_LAYER_A], 32'h0000_0415);
    expect_model("group 3 capture on test_clk");

    // Groups 0 and 1 take a carrier valid on the rising test_clk edge only
    for (int group = 0; group < 2; group++) begin
      capture_valid(0, 1'b0, 1'b0);
      capture_valid(1, 1'b0, 1'b0);
      register_write(REGISTER_ADDRESS[REG_STATUS], 32'h1 << STATUS_CONTRACT_ERROR);
      expect_register(REG_STATUS, 32'h0, 32'h1 << STATUS_CONTRACT_ERROR, "both branches idle in capture");
      capture_valid(group, 1'b1, 1'b1);
      expect_register(REG_STATUS, 32'h0, 32'h1 << STATUS_CONTRACT_ERROR,
                      $sformatf("valid driven after the rising edge of a group %0d capture", group));
      capture_valid(group, 1'b1, 1'b0);
      expect_register(REG_STATUS, 32'h1 << STATUS_CONTRACT_ERROR, 32'h1 << STATUS_CONTRACT_ERROR,
                      $sformatf("valid driven before the rising edge of a group %0d capture", group));
    end
    capture_valid(0, 1'b0, 1'b0);
    capture_valid(1, 1'b0, 1'b0);
    register_write(REGISTER_ADDRESS[REG_STATUS], 32'h1 << STATUS_CONTRACT_ERROR);

    // Another group: the register file holds
    for (int group = 0; group < 3; group++) begin
      @(negedge test_clk);
      test_group = 2'(group);
      repeat (2) @(negedge test_clk);
      frozen = group_three;
      bus_claim();
      fork
        bus_write_timed(REGISTER_ADDRESS[REG_CTRL], 32'h0000_0011, 4'hF, 0, 0, 0, 1'b1, completed);
        repeat (40) begin
          @(negedge test_clk);
          check(group_three == frozen, $sformatf("group 3 outputs changed while group %0d was captured", group));
        end
      join
      bus_idle();
      bus_release();
      repeat (2) @(negedge test_clk);
      test_group = 2'd3;
      repeat (2) @(negedge test_clk);
      expect_model($sformatf("after capture of group %0d", group));
    end

    // Shift: group 3 outputs change on one edge in four
    @(negedge test_clk);
    scan_en = 1'b1;
    // The register file sees its inputs on one edge in four, so requests are
    // held for eight edges each instead of following the handshakes.
    bus_claim();
    fork
      repeat (375) begin
        @(negedge test_clk);
        s_axil_awaddr  = REGISTER_ADDRESS[REG_LAYER_B];
        s_axil_araddr  = REGISTER_ADDRESS[REG_LAYER_B];
        s_axil_wdata   = random_word();
        s_axil_wstrb   = 4'hF;
        s_axil_arvalid = 1'b1;
        s_axil_rready  = 1'b1;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        s_axil_bready  = 1'b0;
        repeat (8) @(negedge test_clk);
        s_axil_arvalid = 1'b0;
        s_axil_rready  = 1'b0;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid  = 1'b1;
        s_axil_bready  = 1'b1;
        repeat (7) @(negedge test_clk);
      end
      watch_shift(6000, group_residues, scan_residues, changes);
    join
    bus_idle();
    bus_release();
    check(ones(group_residues) <= 1, $sformatf("group 3 outputs changed on test_clk edges of residues %04b", group_residues));
    for (int bit_index = 0; bit_index < 8; bit_index++)
      check(ones(scan_residues[bit_index]) <= 1,
            $sformatf("scan_out[%0d] changed on test_clk edges of residues %04b", bit_index, scan_residues[bit_index]));
    check(changes >= 2, $sformatf("only %0d output changes seen in shift", changes));
    $display("BENCH %s: shift residues: group 3 ports %04b, scan_out %04b %04b %04b %04b %04b %04b %04b %04b, %0d changes",
             test_name, group_residues, scan_residues[0], scan_residues[1], scan_residues[2], scan_residues[3],
             scan_residues[4], scan_residues[5], scan_residues[6], scan_residues[7], changes);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : watchdog
    real limit;
    wait (plusargs_done);
    case (test_name)
      "workload", "echo12": limit = 800000.0;
      "resets", "contract": limit = 1500000.0;
      default:              limit = 600000.0;
    endcase
    #(limit * clock_period);
    fail($sformatf("watchdog: run not finished after %0.0f core cycles", limit));
    finish_run();
  end

  initial begin : main
    read_plusargs();
    $display("BENCH %s: clk period %0.3f ns, axil_clk skew %0.3f ns", test_name, clock_period, axil_skew);
    power_on_reset();
    case (test_name)
      "workload": begin
        idle_noise = 1'b0;
        run_vectors("workload", 1'b1);
      end
      "mode1":     run_mode1();
      "mode2":     run_mode2();
      "echo12":    run_echo12();
      "farpath":   run_farpath();
      "reacquire": run_reacquire();
      "vectors":   run_vectors(vector_name, 1'b0, zero_limit_of(vector_name));
      "layers":    run_layers();
      "resets":    run_resets();
      "contract":  run_contract();
      "registers": run_registers();
      "mbist":     run_mbist();
      "testclk":   run_testclk();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
