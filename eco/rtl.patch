# ============================================================================
# rtl.patch : stop with resume hysteresis in efg_issue_stop
# ============================================================================
--- a/rtl/efg_issue_stop.sv
+++ b/rtl/efg_issue_stop.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// efg_issue_stop.sv : issue stop from the output FIFO count
+// efg_issue_stop.sv : issue stop with resume hysteresis
 // ============================================================================
 
 module efg_issue_stop
@@ -11,10 +11,23 @@
   output logic       stop
 );
 
-  // Clock and reset are kept on the port list for the hysteresis revision.
+  localparam int RESUME_FREE = 8;
+
   logic [4:0] free_entries;
+  logic       stopped;
 
   assign free_entries = 5'(FIFO_DEPTH) - fifo_count;
-  assign stop = free_entries < 5'(STOP_FREE);
+
+  // The flop only remembers the stop, which stays combinational from the
+  // count, so a stop is never a cycle late.
+  assign stop = free_entries < 5'(STOP_FREE) || (stopped && free_entries < 5'(RESUME_FREE));
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stopped <= 1'b0;
+    end else begin
+      stopped <= stop;
+    end
+  end
 
 endmodule
