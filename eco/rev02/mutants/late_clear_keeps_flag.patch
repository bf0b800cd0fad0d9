--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -365,7 +365,6 @@
       end
       if (is_write & (cmd_addr == ADDR_LATE_COUNT)) begin
         late_count <= 16'd0;
-        late_lost <= 1'b0;
       end else if (late_add != 2'd0) begin
         late_count <= count_up(late_count, late_add);
         if (count_lost(late_count, late_add)) begin
