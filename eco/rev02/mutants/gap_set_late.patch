--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -359,7 +359,7 @@
         gap_lost <= 1'b0;
       end else if (gap_inc) begin
         gap_count <= count_up(gap_count, 2'd1);
-        if (count_lost(gap_count, 2'd1)) begin
+        if (17'(gap_count) + 17'(2'd1) > 17'd65536) begin
           gap_lost <= 1'b1;
         end
       end
