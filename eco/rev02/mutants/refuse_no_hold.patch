--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -381,6 +381,7 @@
           drop_lost <= 1'b1;
         end
       end
+      refuse_lost <= 1'b0;
       if (is_write & (cmd_addr == ADDR_REFUSE_COUNT)) begin
         refuse_count <= 16'd0;
         refuse_lost <= 1'b0;
