--- a/rtl/jerez_chn.sv
+++ b/rtl/jerez_chn.sv
@@ -72,12 +72,17 @@
 
   assign ring_reset_source_n = scan_mode ? rst_n : ring_rst_n;
 
-  reset_sync u_core_reset (
-    .clk       (clk),
-    .rst_in_n  (rst_n),
-    .scan_mode (scan_mode),
-    .rst_out_n (core_rst_n)
-  );
+  logic core_reset_stage;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      core_reset_stage <= 1'b0;
+    end else begin
+      core_reset_stage <= 1'b1;
+    end
+  end
+
+  assign core_rst_n = scan_mode ? rst_n : core_reset_stage;
 
   reset_sync u_ring_reset (
     .clk       (ring_clock),
