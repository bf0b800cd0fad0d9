--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -90,7 +90,7 @@
   localparam logic [1:0] MEM_READ = 2'd2;
   localparam logic [3:0] MEMORY_TABLE = 4'd8;
   localparam logic [31:0] ID_VALUE = 32'h4A43_0000 + 32'(LANES);
-  localparam logic [7:0] METAL_REVISION = 8'h01;
+  localparam logic [7:0] METAL_REVISION = 8'h02;
 
   logic handshake_rst_n;
   logic req_sync;
--- a/tb/metal_revision.svh
+++ b/tb/metal_revision.svh
@@ -1,2 +1,2 @@
 // Metal revision that bits 15:8 of ID must read, equal to METAL_REVISION in rtl/cfg_regs.sv
-`define METAL_REVISION 8'h01
+`define METAL_REVISION 8'h02
