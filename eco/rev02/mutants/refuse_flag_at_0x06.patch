--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -191,7 +191,7 @@
       ADDR_COMMIT: read_value[0] = commit_pending;
       ADDR_GAP_COUNT: read_value[16:0] = {gap_lost, gap_count};
       ADDR_LATE_COUNT: read_value[16:0] = {late_lost, late_count};
-      ADDR_DROP_COUNT: read_value[16:0] = {drop_lost, drop_count};
+      ADDR_DROP_COUNT: read_value[16:0] = {refuse_lost, drop_count};
       ADDR_REFUSE_COUNT: read_value[16:0] = {refuse_lost, refuse_count};
       ADDR_NCO_FREQ0: read_value = nco_freq[0];
       ADDR_NCO_FREQ1: read_value = nco_freq[1];
