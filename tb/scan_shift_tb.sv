// ============================================================================
// scan_shift_tb.sv
// Gate-level scan shift and capture check
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CHAINS = 8;
  localparam int GROUPS = 4;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic       test_clk   = 1'b0;
  logic       test_rst_n = 1'b0;
  logic       test_mode  = 1'b1;
  logic [1:0] test_group = 2'd0;
  logic       scan_en    = 1'b0;
  logic [7:0] scan_in    = 8'd0;
  wire  [7:0] scan_out;

  wire        m_llr_tvalid;
  wire [39:0] m_llr_tdata;
  wire        m_llr_tuser;
  wire        s_axil_awready;
  wire        s_axil_wready;
  wire        s_axil_bvalid;
  wire [1:0]  s_axil_bresp;
  wire        s_axil_arready;
  wire        s_axil_rvalid;
  wire [31:0] s_axil_rdata;
  wire [1:0]  s_axil_rresp;
  wire        mbist_done;
  wire        mbist_fail;

  bareilly_ceq dut (
    .clk                (1'b0),
    .rst_n              (1'b1),
    .s_carrier_a_tvalid (1'b0),
    .s_carrier_a_tdata  (24'd0),
    .s_carrier_a_tuser  (1'b0),
    .s_carrier_b_tvalid (1'b0),
    .s_carrier_b_tdata  (24'd0),
    .s_carrier_b_tuser  (1'b0),
    .m_llr_tvalid       (m_llr_tvalid),
    .m_llr_tdata        (m_llr_tdata),
    .m_llr_tuser        (m_llr_tuser),
    .axil_clk           (1'b0),
    .axil_rst_n         (1'b1),
    .s_axil_awvalid     (1'b0),
    .s_axil_awready     (s_axil_awready),
    .s_axil_awaddr      (12'd0),
    .s_axil_awprot      (3'd0),
    .s_axil_wvalid      (1'b0),
    .s_axil_wready      (s_axil_wready),
    .s_axil_wdata       (32'd0),
    .s_axil_wstrb       (4'd0),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (1'b0),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_arvalid     (1'b0),
    .s_axil_arready     (s_axil_arready),
    .s_axil_araddr      (12'd0),
    .s_axil_arprot      (3'd0),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (1'b0),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .test_clk           (test_clk),
    .test_rst_n         (test_rst_n),
    .test_mode          (test_mode),
    .test_group         (test_group),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .mbist_start        (1'b0),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail)
  );

  // ==========================================================================
  // Clock edges at every scan flop
  // ==========================================================================

  int unsigned edges    [FLOPS];
  int unsigned baseline [FLOPS];

  for (genvar i = 0; i < FLOPS; i++) begin : g_flop
    always @(posedge flop_clock[i]) begin
      edges[i] = edges[i] + 1;
    end
  end

  // ==========================================================================
  // Patterns and checks
  // ==========================================================================

  bit          activity;
  int unsigned pulses [GROUPS];
  int          phase;
  int          errors;
  int          longest;
  int          shortest;

  // Activity runs shift 0011 repeated, so that every other pulse of a group
  // toggles each of its flops and half of them switch at every pulse.
  function automatic bit pattern(int chain, int index);
    int unsigned x;
    if (activity) begin
      return index[1];
    end
    x = index * 32'h9E3779B1 + (chain + 1) * 32'h85EBCA77;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A2D39;
    x = x ^ (x >> 15);
    return x[0];
  endfunction

  function automatic string flop_name(int index);
    int chain = 0;
    int first = 0;
    while (index >= first + CHAIN_LENGTH[chain]) begin
      first += CHAIN_LENGTH[chain];
      chain++;
    end
    return $sformatf("chain %0d position %0d", chain, index - first + 1);
  endfunction

  task automatic report(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  task automatic clear_edges();
    for (int i = 0; i < FLOPS; i++) begin
      baseline[i] = edges[i];
    end
  endtask

  // One test-clock period, inputs changed 1 ns after the falling edge
  task automatic period();
    #4 test_clk = 1'b1;
    #5 test_clk = 1'b0;
    #1;
  endtask

  // After n pulses of its group a chain of length L shows bit n - L of its
  // pattern, and every flop has seen exactly the pulses of its own group.
  task automatic check_shift();
    for (int i = 0; i < FLOPS; i++) begin
      if (edges[i] - baseline[i] != pulses[FLOP_GROUP[i]]) begin
        report($sformatf("%s (group %0d) saw %0d clock edges, its group pulsed %0d times",
                         flop_name(i), FLOP_GROUP[i], edges[i] - baseline[i], pulses[FLOP_GROUP[i]]));
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      int n = pulses[CHAIN_GROUP[c]];
      if (n >= CHAIN_LENGTH[c] && scan_out[c] !== pattern(c, n - CHAIN_LENGTH[c])) begin
        report($sformatf("scan_out[%0d] is %b after %0d pulses of group %0d, bit %0d was %b",
                         c, scan_out[c], n, CHAIN_GROUP[c], n - CHAIN_LENGTH[c],
                         pattern(c, n - CHAIN_LENGTH[c])));
      end
    end
  endtask

  task automatic shift_edge();
    for (int c = 0; c < CHAINS; c++) begin
      if (CHAIN_GROUP[c] == phase) begin
        scan_in[c] = pattern(c, pulses[phase]);
      end
    end
    period();
    pulses[phase]++;
    phase = (phase + 1) % GROUPS;
    check_shift();
  endtask

  // The test constraints cut hold from the test reset synchronizer to the
  // groups, which holds only while its output stays high through every
  // shift and capture pulse.
  bit test_reset_released;
  always @(posedge test_clk) begin
    if (test_reset_released && dut.\u_clock_reset.test_rst_n_synced  !== 1'b1) begin
      report("test reset synchronizer output is not high during a pattern");
    end
  end

  // ==========================================================================
  // Shift-group map
  // ==========================================================================

  // The hand-off map names each scan flop with its group, chain and
  // position. After n pulses of its group, the flop at position p holds bit
  // n - p of its chain's pattern, which tells every position apart within a
  // few pulses.
  int map_group    [FLOPS];
  int map_chain    [FLOPS];
  int map_position [FLOPS];
  bit map_listed   [FLOPS];
  int map_rows;
  int map_chains;

  task automatic read_map(string path);
    int    file;
    string line;
    string name;
    int    commas [$];
    int    index [string];
    bit    taken [int];
    int    chain, group, length, first, last, position;
    int    order [GROUPS];
    bit    ordered = 0;

    for (int i = 0; i < FLOPS; i++) begin
      index[FLOP_NAME[i]] = i;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      report($sformatf("cannot open the shift-group map %s", path));
      return;
    end
    while ($fgets(line, file) != 0) begin
      while (line.len() > 0 && (line.getc(line.len() - 1) == "\n" || line.getc(line.len() - 1) == "\r")) begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.len() == 0 || line == "instance,group,chain,position") begin
        continue;
      end

      // Header lines
      if (line.getc(0) == "#") begin
        if ($sscanf(line, "# chain %d: group %d, %d flops, scan_in[%d] to scan_out[%d]",
                    chain, group, length, first, last) == 5) begin
          map_chains++;
          if (chain < 0 || chain >= CHAINS || group != CHAIN_GROUP[chain] || length != CHAIN_LENGTH[chain]
              || first != chain || last != chain) begin
            report($sformatf("map header '%s' differs from chain %0d: group %0d, %0d flops",
                             line, chain, CHAIN_GROUP[chain], CHAIN_LENGTH[chain]));
          end
        end else if ($sscanf(line, "# pulse order: %d %d %d %d", order[0], order[1], order[2], order[3]) == 4) begin
          ordered = 1;
          for (int g = 0; g < GROUPS; g++) begin
            if (order[g] != g) begin
              report($sformatf("map gives pulse order %0d %0d %0d %0d, the shift pulses 0 1 2 3",
                               order[0], order[1], order[2], order[3]));
              break;
            end
          end
        end
        continue;
      end

      // Rows
      commas.delete();
      for (int i = 0; i < line.len(); i++) begin
        if (line.getc(i) == ",") begin
          commas.push_back(i);
        end
      end
      if (commas.size() < 3) begin
        report($sformatf("map row '%s' does not have four fields", line));
        continue;
      end
      name     = line.substr(0, commas[$ - 2] - 1);
      group    = line.substr(commas[$ - 2] + 1, commas[$ - 1] - 1).atoi();
      chain    = line.substr(commas[$ - 1] + 1, commas[$] - 1).atoi();
      position = line.substr(commas[$] + 1, line.len() - 1).atoi();
      map_rows++;
      if (!index.exists(name)) begin
        report($sformatf("map names %s, which is no scan flop of the netlist", name));
        continue;
      end
      if (map_listed[index[name]]) begin
        report($sformatf("map lists %s twice", name));
        continue;
      end
      if (chain < 0 || chain >= CHAINS || position < 1 || position > CHAIN_LENGTH[chain]
          || group != CHAIN_GROUP[chain] || taken.exists(chain * 65536 + position)) begin
        report($sformatf("map row '%s' gives no free position of a chain", line));
        continue;
      end
      taken[chain * 65536 + position] = 1;
      map_listed[index[name]]   = 1;
      map_group[index[name]]    = group;
      map_chain[index[name]]    = chain;
      map_position[index[name]] = position;
    end
    $fclose(file);

    if (!ordered) begin
      report("map gives no pulse order");
    end
    if (map_chains != CHAINS) begin
      report($sformatf("map describes %0d chains, the netlist has %0d", map_chains, CHAINS));
    end
    for (int i = 0; i < FLOPS; i++) begin
      if (!map_listed[i]) begin
        report($sformatf("map leaves out %s (%s)", FLOP_NAME[i], flop_name(i)));
      end
    end
  endtask

  task automatic check_map();
    for (int i = 0; i < FLOPS; i++) begin
      int n;
      if (!map_listed[i]) continue;
      n = pulses[map_group[i]];
      if (edges[i] - baseline[i] != n) begin
        report($sformatf("%s saw %0d clock edges, its map group %0d pulsed %0d times",
                         FLOP_NAME[i], edges[i] - baseline[i], map_group[i], n));
      end else if (n >= map_position[i] && flop_state[i] !== pattern(map_chain[i], n - map_position[i])) begin
        report($sformatf("%s holds %b after %0d pulses, chain %0d position %0d would hold %b",
                         FLOP_NAME[i], flop_state[i], n, map_chain[i], map_position[i],
                         pattern(map_chain[i], n - map_position[i])));
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  string vcd;
  string map_file;
  int    window;
  int    clocked;
  int    members;
  int    seen;

  initial begin
    $timeformat(-9, 0, " ns", 0);
    activity = $value$plusargs("vcd=%s", vcd);
    if (!$value$plusargs("window=%d", window)) begin
      window = 128;
    end
    longest  = 0;
    shortest = FLOPS;
    for (int c = 0; c < CHAINS; c++) begin
      longest  = CHAIN_LENGTH[c] > longest ? CHAIN_LENGTH[c] : longest;
      shortest = CHAIN_LENGTH[c] < shortest ? CHAIN_LENGTH[c] : shortest;
    end

    // Test reset
    repeat (4) period();
    test_rst_n = 1'b1;
    repeat (3) period();
    test_reset_released = 1'b1;

    // Shift
    scan_en = 1'b1;
    phase   = 0;
    clear_edges();
    if (activity) begin
      repeat (GROUPS * longest) shift_edge();
      $dumpfile(vcd);
      $dumpvars(1, dut);
      $display("VCD window from %0t, %0d test-clock periods", $time, window);
      repeat (window) shift_edge();
      $dumpflush;
      $display("VCD window ends at %0t", $time);
    end else begin
      repeat (2 * GROUPS * longest) shift_edge();
      $display("Shifted %0d pulses per group through chains of %0d to %0d flops",
               pulses[0], shortest, longest);
    end

    // Shift-group map, checked after each of eight more pulses a group
    if (!activity && $value$plusargs("map=%s", map_file)) begin
      read_map(map_file);
      repeat (GROUPS * 8) begin
        shift_edge();
        check_map();
      end
      $display("Shift-group map %s: %0d flops on %0d chains checked over 8 pulses a group",
               map_file, map_rows, map_chains);
    end

    // Capture, one group at a time
    if (!activity) begin
      scan_en = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        clocked    = 0;
        members    = 0;
        test_group = 2'(g);
        clear_edges();
        period();
        for (int i = 0; i < FLOPS; i++) begin
          seen = edges[i] - baseline[i];
          if (FLOP_GROUP[i] != g && seen != 0) begin
            report($sformatf("%s of group %0d saw %0d clock edges in capture of group %0d",
                             flop_name(i), FLOP_GROUP[i], seen, g));
          end else if (FLOP_GROUP[i] == g && (seen > 1 || (!FLOP_GATED[i] && seen != 1))) begin
            report($sformatf("%s saw %0d clock edges in capture of its group %0d", flop_name(i), seen, g));
          end
          if (FLOP_GROUP[i] == g) begin
            members++;
            clocked += seen;
          end
        end
        $display("Capture of group %0d clocked %0d of its %0d flops", g, clocked, members);
      end
    end

    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
