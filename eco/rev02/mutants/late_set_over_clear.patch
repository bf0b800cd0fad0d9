--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -372,6 +372,9 @@
           late_lost <= 1'b1;
         end
       end
+      if ((late_add != 2'd0) & count_lost(late_count, late_add)) begin
+        late_lost <= 1'b1;
+      end
       if (is_write & (cmd_addr == ADDR_DROP_COUNT)) begin
         drop_count <= 16'd0;
         drop_lost <= 1'b0;
