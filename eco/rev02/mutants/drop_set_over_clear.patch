--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -381,6 +381,9 @@
           drop_lost <= 1'b1;
         end
       end
+      if (drop_inc & count_lost(drop_count, 2'd1)) begin
+        drop_lost <= 1'b1;
+      end
       if (is_write & (cmd_addr == ADDR_REFUSE_COUNT)) begin
         refuse_count <= 16'd0;
         refuse_lost <= 1'b0;
