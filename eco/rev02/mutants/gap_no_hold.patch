--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -354,6 +354,7 @@
       drop_lost <= 1'b0;
       refuse_lost <= 1'b0;
     end else begin
+      gap_lost <= 1'b0;
       if (is_write & (cmd_addr == ADDR_GAP_COUNT)) begin
         gap_count <= 16'd0;
         gap_lost <= 1'b0;
