--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -368,7 +368,7 @@
         late_lost <= 1'b0;
       end else if (late_add != 2'd0) begin
         late_count <= count_up(late_count, late_add);
-        if (count_lost(late_count, late_add)) begin
+        if (late_count == 16'hFFFF) begin
           late_lost <= 1'b1;
         end
       end
