--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -357,6 +357,7 @@
       if (is_write & (cmd_addr == ADDR_GAP_COUNT)) begin
         gap_count <= 16'd0;
         gap_lost <= 1'b0;
+        drop_lost <= 1'b0;
       end else if (gap_inc) begin
         gap_count <= count_up(gap_count, 2'd1);
         if (count_lost(gap_count, 2'd1)) begin
