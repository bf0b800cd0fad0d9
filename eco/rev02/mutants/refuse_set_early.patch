--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -386,7 +386,7 @@
         refuse_lost <= 1'b0;
       end else if (access_done & access_refused) begin
         refuse_count <= count_up(refuse_count, 2'd1);
-        if (count_lost(refuse_count, 2'd1)) begin
+        if (17'(refuse_count) + 17'(2'd1) > 17'd65534) begin
           refuse_lost <= 1'b1;
         end
       end
