--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -377,7 +377,7 @@
         drop_lost <= 1'b0;
       end else if (drop_inc) begin
         drop_count <= count_up(drop_count, 2'd1);
-        if (count_lost(drop_count, 2'd1)) begin
+        if (17'(drop_count) + 17'(2'd1) > 17'd65534) begin
           drop_lost <= 1'b1;
         end
       end
