--- a/rtl/jerez_chn.sv
+++ b/rtl/jerez_chn.sv
@@ -303,7 +303,7 @@
 
   // A cycle with adc_valid low is a gap only while at least one band's root
   // clock gate is open, so that GAP_COUNT and its clock gate stop in standby
-  assign gap_inc = ~adc_valid_q & (|band_run);
+  assign gap_inc = ~adc_valid_q & (|work_en);
 
   clock_gate u_band_gate0 (
     .clk         (clk),
