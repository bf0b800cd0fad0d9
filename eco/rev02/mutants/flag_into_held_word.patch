--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -287,6 +287,8 @@
       end
       if (is_read) begin
         rsp_rdata <= read_value;
+      end else if (read_value[16]) begin
+        rsp_rdata[16] <= 1'b1;
       end
     end
   end
