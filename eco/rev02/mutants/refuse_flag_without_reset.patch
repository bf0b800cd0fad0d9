--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -352,7 +352,6 @@
       gap_lost <= 1'b0;
       late_lost <= 1'b0;
       drop_lost <= 1'b0;
-      refuse_lost <= 1'b0;
     end else begin
       if (is_write & (cmd_addr == ADDR_GAP_COUNT)) begin
         gap_count <= 16'd0;
