// ============================================================================
// mbist_faults_tb.sv
// March controller against coupling faults in two banks
// ============================================================================

`timescale 1ns / 1ps

module mbist_faults_tb;

  localparam int WORDS = 512;

  logic clk         = 1'b0;
  logic rst         = 1'b1;
  logic mbist_start = 1'b0;

  always #4.1665 clk = ~clk;

  // March controller, one pilot and one work bank port
  logic       mbist_busy;
  logic       mbist_done;
  logic       mbist_fail;
  logic       bist_enable;
  logic       bist_write;
  logic       bist_read;
  logic [8:0] bist_address;
  logic       bist_data;
  logic       bist_check;
  logic       bist_expect;
  logic       pilot_mismatch;
  logic       work_mismatch;

  ceq_mbist u_mbist (
    .clk            (clk),
    .rst            (rst),
    .mbist_start    (mbist_start),
    .between_bursts (1'b1),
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
    .bist_mismatch  ({1'b0, work_mismatch, 7'd0, pilot_mismatch})
  );

  logic [31:0] pilot_rdata;
  logic [63:0] work_rdata;

  ceq_bank_port #(.WIDTH(32)) u_pilot (
    .clk           (clk),
    .rst           (rst),
    .c0_req        (1'b0),
    .c0_we         (1'b0),
    .c0_addr       (9'd0),
    .c0_wdata      (32'd0),
    .c1_req        (1'b0),
    .c1_addr       (9'd0),
    .c2_req        (1'b0),
    .c2_we         (1'b0),
    .c2_addr       (9'd0),
    .c2_wdata      (32'd0),
    .c2_wmask      (1'b0),
    .c2_gnt        (),
    .rdata         (pilot_rdata),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (pilot_mismatch)
  );

  // Work bank on mismatch bit 8, as work bank 0 is in the top level
  ceq_bank_port #(.WIDTH(64)) u_work (
    .clk           (clk),
    .rst           (rst),
    .c0_req        (1'b0),
    .c0_we         (1'b0),
    .c0_addr       (9'd0),
    .c0_wdata      (64'd0),
    .c1_req        (1'b0),
    .c1_addr       (9'd0),
    .c2_req        (1'b0),
    .c2_we         (1'b0),
    .c2_addr       (9'd0),
    .c2_wdata      (64'd0),
    .c2_wmask      (2'b00),
    .c2_gnt        (),
    .rdata         (work_rdata),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (work_mismatch)
  );

  // Idempotent coupling fault: a write that takes the aggressor word through
  // one transition, falling (ones to zeros) or rising (zeros to ones), forces
  // the victim word to all ones or all zeros. The cases couple in both
  // directions in two senses. The aggressor falls or rises, and it lies
  // below the victim (victim 511) or above it (victim 0). March C- detects
  // every such fault, whatever the two addresses.
  localparam bit PILOT   = 1'b0;
  localparam bit WORK    = 1'b1;
  localparam bit FALLING = 1'b0;
  localparam bit RISING  = 1'b1;
  localparam bit ZEROS   = 1'b0;
  localparam bit ONES    = 1'b1;

  bit          fault_on   = 1'b0;
  bit          fault_bank = PILOT;
  bit          transition = FALLING;
  bit          forced     = ONES;
  int          aggressor  = 0;
  int          victim     = 0;
  int          plants     = 0;
  logic [31:0] pilot_before;
  logic [63:0] work_before;

  // The macro models write with nonblocking assignments, so the value
  // sampled here precedes the write of the same edge
  always @(posedge clk) begin
    pilot_before <= u_pilot.g_pilot.sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[aggressor];
    work_before  <= u_work.g_work.sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[aggressor];
  end

  always @(negedge clk) begin
    if (fault_on && fault_bank == PILOT && pilot_before == {32{!transition}}
        && u_pilot.g_pilot.sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[aggressor] == {32{transition}}) begin
      u_pilot.g_pilot.sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[victim] = {32{forced}};
      plants++;
    end
    if (fault_on && fault_bank == WORK && work_before == {64{!transition}}
        && u_work.g_work.sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[aggressor] == {64{transition}}) begin
      u_work.g_work.sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[victim] = {64{forced}};
      plants++;
    end
  end

  task automatic fault_kind(input bit bank, input bit edge_kind, input bit value);
    fault_bank = bank;
    transition = edge_kind;
    forced     = value;
  endtask

  // Names are indexed rather than chosen by a conditional, which Verilator
  // pads to the longer string
  function automatic string case_name(input bit with_fault);
    string bank_names[2]       = '{"pilot", "work"};
    string transition_names[2] = '{"falling", "rising"};
    string value_names[2]      = '{"zeros", "ones"};
    if (!with_fault) return "no fault";
    return $sformatf("%s bank, aggressor %0d %s, victim %0d to %s",
                     bank_names[fault_bank], aggressor, transition_names[transition],
                     victim, value_names[forced]);
  endfunction

  // One march
  int failures = 0;
  int checks   = 0;

  task automatic march(input bit with_fault, input int from, input int to);
    int cycles;
    fault_on  = with_fault;
    aggressor = from;
    victim    = to;
    plants    = 0;
    @(negedge clk);
    mbist_start = 1'b1;
    repeat (6) @(negedge clk);
    mbist_start = 1'b0;
    cycles = 0;
    while (!mbist_done && cycles < 20000) begin
      @(negedge clk);
      cycles++;
    end
    checks++;
    if (!mbist_done) begin
      failures++;
      $display("MBIST FAULTS FAIL: %s: mbist_done not high after %0d cycles", case_name(with_fault), cycles);
    end else if (with_fault && plants == 0) begin
      failures++;
      $display("MBIST FAULTS FAIL: %s: the aggressor never made the transition", case_name(with_fault));
    end else if (mbist_fail != with_fault) begin
      failures++;
      $display("MBIST FAULTS FAIL: %s: mbist_fail %0d, expected %0d", case_name(with_fault), mbist_fail, with_fault);
    end else begin
      $display("MBIST FAULTS: %s: mbist_fail %0d as expected", case_name(with_fault), mbist_fail);
    end
    fault_on = 1'b0;
    repeat (8) @(negedge clk);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    march(1'b0, 0, 0);

    // Victims above and below the aggressor, at both ends of the array
    fault_kind(PILOT, FALLING, ONES);
    march(1'b1, 0, 1);
    march(1'b1, 0, 255);
    march(1'b1, 0, 510);
    march(1'b1, 0, WORDS - 1);
    march(1'b1, WORDS - 1, 0);
    march(1'b1, 200, 100);
    march(1'b1, 100, 200);
    march(1'b1, WORDS - 2, WORDS - 1);
    march(1'b1, 1, 0);

    // Victims 511 and 0 for every fault kind in both banks. The pilot bank's
    // falling aggressor with victim set to ones is covered above.
    for (int bank = 0; bank < 2; bank++) begin
      for (int edge_kind = 0; edge_kind < 2; edge_kind++) begin
        for (int value = 0; value < 2; value++) begin
          if (bank == PILOT && edge_kind == FALLING && value == ONES) continue;
          fault_kind(bank[0], edge_kind[0], value[0]);
          march(1'b1, 0, WORDS - 1);
          march(1'b1, WORDS - 2, WORDS - 1);
          march(1'b1, WORDS - 1, 0);
          march(1'b1, 1, 0);
        end
      end
    end

    march(1'b0, 0, 0);

    if (failures == 0) $display("MBIST FAULTS PASS: %0d marches", checks);
    else $display("MBIST FAULTS FAIL: %0d of %0d marches", failures, checks);
    $finish;
  end

endmodule
