--- a/rtl/wpq_ring_node.sv
+++ b/rtl/wpq_ring_node.sv
@@ -54,6 +54,9 @@
   logic [7:0] tx_data;
   logic       tx_start;
 
+  logic       out_valid;
+  logic [7:0] out_data;
+
   // ==========================================================================
   // Synchronizers from the core
   // ==========================================================================
@@ -238,20 +241,28 @@
   // ==========================================================================
 
   always_comb begin
-    ring_out_valid = 1'b0;
-    ring_out_data  = pass_data;
+    out_valid = 1'b0;
+    out_data  = pass_data;
     if (tx_active) begin
-      ring_out_valid = 1'b1;
-      ring_out_data  = tx_data;
+      out_valid = 1'b1;
+      out_data  = tx_data;
     end else if (pass_first) begin
-      ring_out_valid = first_valid;
-      ring_out_data  = response_in ? pass_data : pass_data - 8'd1;
+      out_valid = first_valid;
+      out_data  = response_in ? pass_data : pass_data - 8'd1;
     end else if (pass_valid) begin
-      ring_out_valid = pass_frame;
+      out_valid = pass_frame;
     end
     if (rst_ring) begin
-      ring_out_valid = 1'b0;
+      out_valid = 1'b0;
     end
   end
 
+  // The outputs are registered, so a slice adds no path from ring_in to
+  // ring_out and every frame leaves two cycles after it arrived. The valid
+  // flop loads 0 at the first edge that sees the reset.
+  always_ff @(posedge clk_ring) begin
+    ring_out_valid <= out_valid;
+    ring_out_data  <= out_data;
+  end
+
 endmodule
