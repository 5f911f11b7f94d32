# ============================================================================
# ceq_mbist.patch
# ECO 1: the march's last read raises mbist_fail
# ============================================================================

--- a/rtl/ceq_mbist.sv
+++ b/rtl/ceq_mbist.sv
@@ -60,6 +60,7 @@
   logic       two_operations;
   logic       read_value;
   logic       element_end;
+  logic       last_mismatch;
 
   assign descending     = element == 3'd3 || element == 3'd4;
   assign two_operations = element != 3'd0 && element != LAST_ELEMENT;
@@ -94,7 +95,7 @@
         tail <= tail - 2'd1;
         if (tail == 2'd1) begin
           mbist_done <= 1'b1;
-          mbist_fail <= found;
+          mbist_fail <= found | last_mismatch;
         end
       end
     end
@@ -147,6 +148,11 @@
   assign bist_check  = check_pipe[1];
   assign bist_expect = expect_pipe[1];
 
+  // The compare flags of the march's last read arrive in the cycle that
+  // takes the result, one cycle before found can hold them, so they reach
+  // mbist_fail directly.
+  assign last_mismatch = check_pipe[2] & (|bist_mismatch);
+
   always_ff @(posedge clk) begin
     if (pending && between_bursts) begin
       found <= 1'b0;
