--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -363,6 +363,7 @@
           gap_lost <= 1'b1;
         end
       end
+      late_lost <= 1'b0;
       if (is_write & (cmd_addr == ADDR_LATE_COUNT)) begin
         late_count <= 16'd0;
         late_lost <= 1'b0;
