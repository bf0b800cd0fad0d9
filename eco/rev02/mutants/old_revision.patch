--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -90,7 +90,7 @@
   localparam logic [1:0] MEM_READ = 2'd2;
   localparam logic [3:0] MEMORY_TABLE = 4'd8;
   localparam logic [31:0] ID_VALUE = 32'h4A43_0000 + 32'(LANES);
-  localparam logic [7:0] METAL_REVISION = 8'h02;
+  localparam logic [7:0] METAL_REVISION = 8'h01;
 
   logic handshake_rst_n;
   logic req_sync;
