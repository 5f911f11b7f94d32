# ============================================================================
# mbist_faults.patch
# ECO 1: fault cases in both bank types, no miss
# ============================================================================

--- a/tests/mbist/known_misses
+++ b/tests/mbist/known_misses
@@ -1,5 +1,3 @@
-# Fault cases that the release RTL misses, one a line, as the testbench
-# names them. mbist_fail is taken one cycle before the compare flag of the
-# march's last read (r0 of word 511) reaches it, so a fault that only that
-# read shows is not reported.
-aggressor 0, victim 511
+# Fault cases that the RTL misses, one a line, as the testbench names them.
+# There is no known miss. The march's last read (r0 of word 511) raises
+# mbist_fail, so every planted fault must be reported.
--- a/tests/mbist/mbist_faults_tb.sv
+++ b/tests/mbist/mbist_faults_tb.sv
@@ -1,6 +1,6 @@
 // ============================================================================
 // mbist_faults_tb.sv
-// March controller against coupling faults in one pilot bank
+// March controller against coupling faults in two banks
 // ============================================================================
 
 `timescale 1ns / 1ps
@@ -15,7 +15,7 @@
 
   always #4.1665 clk = ~clk;
 
-  // March controller and one pilot bank port
+  // March controller, one pilot and one work bank port
   logic       mbist_busy;
   logic       mbist_done;
   logic       mbist_fail;
@@ -26,7 +26,8 @@
   logic       bist_data;
   logic       bist_check;
   logic       bist_expect;
-  logic       bank_mismatch;
+  logic       pilot_mismatch;
+  logic       work_mismatch;
 
   ceq_mbist u_mbist (
     .clk            (clk),
@@ -43,12 +44,13 @@
     .bist_data      (bist_data),
     .bist_check     (bist_check),
     .bist_expect    (bist_expect),
-    .bist_mismatch  ({9'd0, bank_mismatch})
+    .bist_mismatch  ({1'b0, work_mismatch, 7'd0, pilot_mismatch})
   );
 
-  logic [31:0] rdata;
+  logic [31:0] pilot_rdata;
+  logic [63:0] work_rdata;
 
-  ceq_bank_port #(.WIDTH(32)) u_bank (
+  ceq_bank_port #(.WIDTH(32)) u_pilot (
     .clk           (clk),
     .rst           (rst),
     .c0_req        (1'b0),
@@ -63,7 +65,7 @@
     .c2_wdata      (32'd0),
     .c2_wmask      (1'b0),
     .c2_gnt        (),
-    .rdata         (rdata),
+    .rdata         (pilot_rdata),
     .bist_enable   (bist_enable),
     .bist_write    (bist_write),
     .bist_read     (bist_read),
@@ -71,28 +73,97 @@
     .bist_data     (bist_data),
     .bist_check    (bist_check),
     .bist_expect   (bist_expect),
-    .bist_mismatch (bank_mismatch)
+    .bist_mismatch (pilot_mismatch)
   );
 
-  // Idempotent coupling fault: a write that takes the aggressor word from
-  // ones to zeros sets the victim word to ones. March C- detects every such
-  // fault, whatever the two addresses.
-  bit          fault_on  = 1'b0;
-  int          aggressor = 0;
-  int          victim    = 0;
-  logic [31:0] aggressor_before;
+  // Work bank on mismatch bit 8, as work bank 0 is in the top level
+  ceq_bank_port #(.WIDTH(64)) u_work (
+    .clk           (clk),
+    .rst           (rst),
+    .c0_req        (1'b0),
+    .c0_we         (1'b0),
+    .c0_addr       (9'd0),
+    .c0_wdata      (64'd0),
+    .c1_req        (1'b0),
+    .c1_addr       (9'd0),
+    .c2_req        (1'b0),
+    .c2_we         (1'b0),
+    .c2_addr       (9'd0),
+    .c2_wdata      (64'd0),
+    .c2_wmask      (2'b00),
+    .c2_gnt        (),
+    .rdata         (work_rdata),
+    .bist_enable   (bist_enable),
+    .bist_write    (bist_write),
+    .bist_read     (bist_read),
+    .bist_address  (bist_address),
+    .bist_data     (bist_data),
+    .bist_check    (bist_check),
+    .bist_expect   (bist_expect),
+    .bist_mismatch (work_mismatch)
+  );
+
+  // Idempotent coupling fault: a write that takes the aggressor word through
+  // one transition, falling (ones to zeros) or rising (zeros to ones), forces
+  // the victim word to all ones or all zeros. The cases couple in both
+  // directions in two senses. The aggressor falls or rises, and it lies
+  // below the victim (victim 511) or above it (victim 0). March C- detects
+  // every such fault, whatever the two addresses.
+  localparam bit PILOT   = 1'b0;
+  localparam bit WORK    = 1'b1;
+  localparam bit FALLING = 1'b0;
+  localparam bit RISING  = 1'b1;
+  localparam bit ZEROS   = 1'b0;
+  localparam bit ONES    = 1'b1;
+
+  bit          fault_on   = 1'b0;
+  bit          fault_bank = PILOT;
+  bit          transition = FALLING;
+  bit          forced     = ONES;
+  int          aggressor  = 0;
+  int          victim     = 0;
+  int          plants     = 0;
+  logic [31:0] pilot_before;
+  logic [63:0] work_before;
 
+  // The macro models write with nonblocking assignments, so the value
+  // sampled here precedes the write of the same edge
   always @(posedge clk) begin
-    aggressor_before <= u_bank.g_pilot.sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[aggressor];
+    pilot_before <= u_pilot.g_pilot.sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[aggressor];
+    work_before  <= u_work.g_work.sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[aggressor];
   end
 
   always @(negedge clk) begin
-    if (fault_on && aggressor_before == '1
-        && u_bank.g_pilot.sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[aggressor] == '0) begin
-      u_bank.g_pilot.sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[victim] = '1;
+    if (fault_on && fault_bank == PILOT && pilot_before == {32{!transition}}
+        && u_pilot.g_pilot.sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[aggressor] == {32{transition}}) begin
+      u_pilot.g_pilot.sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[victim] = {32{forced}};
+      plants++;
+    end
+    if (fault_on && fault_bank == WORK && work_before == {64{!transition}}
+        && u_work.g_work.sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[aggressor] == {64{transition}}) begin
+      u_work.g_work.sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[victim] = {64{forced}};
+      plants++;
     end
   end
 
+  task automatic fault_kind(input bit bank, input bit edge_kind, input bit value);
+    fault_bank = bank;
+    transition = edge_kind;
+    forced     = value;
+  endtask
+
+  // Names are indexed rather than chosen by a conditional, which Verilator
+  // pads to the longer string
+  function automatic string case_name(input bit with_fault);
+    string bank_names[2]       = '{"pilot", "work"};
+    string transition_names[2] = '{"falling", "rising"};
+    string value_names[2]      = '{"zeros", "ones"};
+    if (!with_fault) return "no fault";
+    return $sformatf("%s bank, aggressor %0d %s, victim %0d to %s",
+                     bank_names[fault_bank], aggressor, transition_names[transition],
+                     victim, value_names[forced]);
+  endfunction
+
   // One march
   int failures = 0;
   int checks   = 0;
@@ -102,6 +173,7 @@
     fault_on  = with_fault;
     aggressor = from;
     victim    = to;
+    plants    = 0;
     @(negedge clk);
     mbist_start = 1'b1;
     repeat (6) @(negedge clk);
@@ -114,15 +186,15 @@
     checks++;
     if (!mbist_done) begin
       failures++;
-      $display("MBIST FAULTS FAIL: %s: mbist_done not high after %0d cycles",
-               with_fault ? $sformatf("aggressor %0d, victim %0d", from, to) : "no fault", cycles);
+      $display("MBIST FAULTS FAIL: %s: mbist_done not high after %0d cycles", case_name(with_fault), cycles);
+    end else if (with_fault && plants == 0) begin
+      failures++;
+      $display("MBIST FAULTS FAIL: %s: the aggressor never made the transition", case_name(with_fault));
     end else if (mbist_fail != with_fault) begin
       failures++;
-      $display("MBIST FAULTS FAIL: %s: mbist_fail %0d, expected %0d",
-               with_fault ? $sformatf("aggressor %0d, victim %0d", from, to) : "no fault", mbist_fail, with_fault);
+      $display("MBIST FAULTS FAIL: %s: mbist_fail %0d, expected %0d", case_name(with_fault), mbist_fail, with_fault);
     end else begin
-      $display("MBIST FAULTS: %s: mbist_fail %0d as expected",
-               with_fault ? $sformatf("aggressor %0d, victim %0d", from, to) : "no fault", mbist_fail);
+      $display("MBIST FAULTS: %s: mbist_fail %0d as expected", case_name(with_fault), mbist_fail);
     end
     fault_on = 1'b0;
     repeat (8) @(negedge clk);
@@ -136,6 +208,7 @@
     march(1'b0, 0, 0);
 
     // Victims above and below the aggressor, at both ends of the array
+    fault_kind(PILOT, FALLING, ONES);
     march(1'b1, 0, 1);
     march(1'b1, 0, 255);
     march(1'b1, 0, 510);
@@ -143,6 +216,23 @@
     march(1'b1, WORDS - 1, 0);
     march(1'b1, 200, 100);
     march(1'b1, 100, 200);
+    march(1'b1, WORDS - 2, WORDS - 1);
+    march(1'b1, 1, 0);
+
+    // Victims 511 and 0 for every fault kind in both banks. The pilot bank's
+    // falling aggressor with victim set to ones is covered above.
+    for (int bank = 0; bank < 2; bank++) begin
+      for (int edge_kind = 0; edge_kind < 2; edge_kind++) begin
+        for (int value = 0; value < 2; value++) begin
+          if (bank == PILOT && edge_kind == FALLING && value == ONES) continue;
+          fault_kind(bank[0], edge_kind[0], value[0]);
+          march(1'b1, 0, WORDS - 1);
+          march(1'b1, WORDS - 2, WORDS - 1);
+          march(1'b1, WORDS - 1, 0);
+          march(1'b1, 1, 0);
+        end
+      end
+    end
 
     march(1'b0, 0, 0);
 
--- a/tests/mbist/run.sh
+++ b/tests/mbist/run.sh
@@ -12,10 +12,20 @@
 work=build/mbist
 mkdir -p "$work"
 
+# Controller source, from the project root, so that the fault cases can be
+# run against another release of the controller
+controller=${MBIST_CONTROLLER:-rtl/ceq_mbist.sv}
+if [ ! -f "$controller" ]; then
+  echo "MBIST FAULTS: controller $controller not found"
+  exit 1
+fi
+echo "MBIST FAULTS: controller $controller"
+
 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module mbist_faults_tb \
   --Mdir "$work/obj" -o mbist_faults_tb -j 4 \
-  rtl/ceq_sync.sv rtl/ceq_mbist.sv rtl/ceq_sram_512x32.sv rtl/ceq_bank_port.sv \
-  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
+  rtl/ceq_sync.sv "$controller" rtl/ceq_sram_512x32.sv rtl/ceq_sram_512x64.sv rtl/ceq_bank_port.sv \
+  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
+  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
   tests/mbist/mbist_faults_tb.sv > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "MBIST FAULTS: build failed"; exit 1; }
 
 "$work/obj/mbist_faults_tb" > "$work/run.log" 2>&1 || true
@@ -27,8 +37,9 @@
   echo "MBIST FAULTS: no result line"
   exit 1
 fi
-seen=$(grep "^MBIST FAULTS FAIL: [a-z]" "$work/run.log" | sed 's/^MBIST FAULTS FAIL: \([^:]*\):.*/\1/' | sort)
-listed=$(grep -v '^#' tests/mbist/known_misses | sed '/^$/d' | sort)
+# A grep that matches nothing is not an error here, since both lists may be empty
+seen=$({ grep "^MBIST FAULTS FAIL: [a-z]" "$work/run.log" || true; } | sed 's/^MBIST FAULTS FAIL: \([^:]*\):.*/\1/' | sort)
+listed=$({ grep -v '^#' tests/mbist/known_misses || true; } | sed '/^$/d' | sort)
 if [ "$seen" != "$listed" ]; then
   echo "MBIST FAULTS: misses differ from tests/mbist/known_misses"
   diff <(echo "$listed") <(echo "$seen") || true
