--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -372,6 +372,7 @@
           late_lost <= 1'b1;
         end
       end
+      drop_lost <= 1'b0;
       if (is_write & (cmd_addr == ADDR_DROP_COUNT)) begin
         drop_count <= 16'd0;
         drop_lost <= 1'b0;
