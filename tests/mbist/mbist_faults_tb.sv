// ============================================================================
// mbist_faults_tb.sv
// March controller against coupling faults in one pilot bank
// ============================================================================

`timescale 1ns / 1ps

module mbist_faults_tb;

  localparam int WORDS = 512;

  logic clk         = 1'b0;
  logic rst         = 1'b1;
  logic mbist_start = 1'b0;

  always #4.1665 clk = ~clk;

  // March controller and one pilot bank port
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
  logic       bank_mismatch;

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
    .bist_mismatch  ({9'd0, bank_mismatch})
  );

  logic [31:0] rdata;

  ceq_bank_port #(.WIDTH(32)) u_bank (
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
    .rdata         (rdata),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bank_mismatch)
  );

  // Idempotent coupling fault: a write that takes the aggressor word from
  // ones to zeros sets the victim word to ones. March C- detects every such
  // fault, whatever the two addresses.
  bit          fault_on  = 1'b0;
  int          aggressor = 0;
  int          victim    = 0;
  logic [31:0] aggressor_before;

  always @(posedge clk) begin
    aggressor_before <= u_bank.g_pilot.sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[aggressor];
  end

  always @(negedge clk) begin
    if (fault_on && aggressor_before == '1
        && u_bank.g_pilot.sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[aggressor] == '0) begin
      u_bank.g_pilot.sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[victim] = '1;
    end
  end

  // One march
  int failures = 0;
  int checks   = 0;

  task automatic march(input bit with_fault, input int from, input int to);
    int cycles;
    fault_on  = with_fault;
    aggressor = from;
    victim    = to;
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
      $display("MBIST FAULTS FAIL: %s: mbist_done not high after %0d cycles",
               with_fault ? $sformatf("aggressor %0d, victim %0d", from, to) : "no fault", cycles);
    end else if (mbist_fail != with_fault) begin
      failures++;
      $display("MBIST FAULTS FAIL: %s: mbist_fail %0d, expected %0d",
               with_fault ? $sformatf("aggressor %0d, victim %0d", from, to) : "no fault", mbist_fail, with_fault);
    end else begin
      $display("MBIST FAULTS: %s: mbist_fail %0d as expected",
               with_fault ? $sformatf("aggressor %0d, victim %0d", from, to) : "no fault", mbist_fail);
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
    march(1'b1, 0, 1);
    march(1'b1, 0, 255);
    march(1'b1, 0, 510);
    march(1'b1, 0, WORDS - 1);
    march(1'b1, WORDS - 1, 0);
    march(1'b1, 200, 100);
    march(1'b1, 100, 200);

    march(1'b0, 0, 0);

    if (failures == 0) $display("MBIST FAULTS PASS: %0d marches", checks);
    else $display("MBIST FAULTS FAIL: %0d of %0d marches", failures, checks);
    $finish;
  end

endmodule
