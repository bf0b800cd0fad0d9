diff --git a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
index db3334f..ceac5af 100644
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -90,7 +90,7 @@ module cfg_regs #(
   localparam logic [1:0] MEM_READ = 2'd2;
   localparam logic [3:0] MEMORY_TABLE = 4'd8;
   localparam logic [31:0] ID_VALUE = 32'h4A43_0000 + 32'(LANES);
-  localparam logic [7:0] METAL_REVISION = 8'h01;
+  localparam logic [7:0] METAL_REVISION = 8'h02;
 
   logic handshake_rst_n;
   logic req_sync;
@@ -122,6 +122,10 @@ module cfg_regs #(
   logic [15:0] late_count;
   logic [15:0] drop_count;
   logic [15:0] refuse_count;
+  logic gap_lost;
+  logic late_lost;
+  logic drop_lost;
+  logic refuse_lost;
 
   function automatic logic [15:0] count_up(input logic [15:0] count, input logic [1:0] increment);
     logic [16:0] sum;
@@ -129,6 +133,14 @@ module cfg_regs #(
     return sum[16] ? 16'hFFFF : sum[15:0];
   endfunction
 
+  // A count is lost when the increment would take the counter past 65535:
+  // the carry out of the same 17-bit sum
+  function automatic logic count_lost(input logic [15:0] count, input logic [1:0] increment);
+    logic [16:0] sum;
+    sum = {1'b0, count} + {15'd0, increment};
+    return sum[16];
+  endfunction
+
   // Request synchronizer
   // Both handshake halves are cleared while either domain is in reset, so a
   // reset of one domain alone never shows the core a request edge. The
@@ -177,10 +189,10 @@ module cfg_regs #(
       ADDR_BAND_EN: read_value[2:0] = band_en;
       ADDR_FIRST_SUB: read_value[1:0] = first_sub;
       ADDR_COMMIT: read_value[0] = commit_pending;
-      ADDR_GAP_COUNT: read_value[15:0] = gap_count;
-      ADDR_LATE_COUNT: read_value[15:0] = late_count;
-      ADDR_DROP_COUNT: read_value[15:0] = drop_count;
-      ADDR_REFUSE_COUNT: read_value[15:0] = refuse_count;
+      ADDR_GAP_COUNT: read_value[16:0] = {gap_lost, gap_count};
+      ADDR_LATE_COUNT: read_value[16:0] = {late_lost, late_count};
+      ADDR_DROP_COUNT: read_value[16:0] = {drop_lost, drop_count};
+      ADDR_REFUSE_COUNT: read_value[16:0] = {refuse_lost, refuse_count};
       ADDR_NCO_FREQ0: read_value = nco_freq[0];
       ADDR_NCO_FREQ1: read_value = nco_freq[1];
       ADDR_NCO_FREQ2: read_value = nco_freq[2];
@@ -328,32 +340,55 @@ module cfg_regs #(
   end
 
   // Status counters
+  // Bit 16 of each counter's address is its sticky lost-count flag. It sets at
+  // an edge where the increment would pass 65535 and clears with its counter,
+  // on a write to its own address (which wins) and on reset.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       gap_count <= 16'd0;
       late_count <= 16'd0;
       drop_count <= 16'd0;
       refuse_count <= 16'd0;
+      gap_lost <= 1'b0;
+      late_lost <= 1'b0;
+      drop_lost <= 1'b0;
+      refuse_lost <= 1'b0;
     end else begin
       if (is_write & (cmd_addr == ADDR_GAP_COUNT)) begin
         gap_count <= 16'd0;
+        gap_lost <= 1'b0;
       end else if (gap_inc) begin
         gap_count <= count_up(gap_count, 2'd1);
+        if (count_lost(gap_count, 2'd1)) begin
+          gap_lost <= 1'b1;
+        end
       end
       if (is_write & (cmd_addr == ADDR_LATE_COUNT)) begin
         late_count <= 16'd0;
+        late_lost <= 1'b0;
       end else if (late_add != 2'd0) begin
         late_count <= count_up(late_count, late_add);
+        if (count_lost(late_count, late_add)) begin
+          late_lost <= 1'b1;
+        end
       end
       if (is_write & (cmd_addr == ADDR_DROP_COUNT)) begin
         drop_count <= 16'd0;
+        drop_lost <= 1'b0;
       end else if (drop_inc) begin
         drop_count <= count_up(drop_count, 2'd1);
+        if (count_lost(drop_count, 2'd1)) begin
+          drop_lost <= 1'b1;
+        end
       end
       if (is_write & (cmd_addr == ADDR_REFUSE_COUNT)) begin
         refuse_count <= 16'd0;
+        refuse_lost <= 1'b0;
       end else if (access_done & access_refused) begin
         refuse_count <= count_up(refuse_count, 2'd1);
+        if (count_lost(refuse_count, 2'd1)) begin
+          refuse_lost <= 1'b1;
+        end
       end
     end
   end
diff --git a/rtl/jerez_chn.sv b/rtl/jerez_chn.sv
index 7a380e1..79d2c11 100644
--- a/rtl/jerez_chn.sv
+++ b/rtl/jerez_chn.sv
@@ -109,6 +109,7 @@ module jerez_chn #(
   logic [13:0] adc_i_q;
   logic [13:0] adc_q_q;
   logic        adc_valid_q;
+  logic        gap_inc;
   logic        trig_valid_q;
   logic [1:0]  trig_sub_q;
 
@@ -211,7 +212,7 @@ module jerez_chn #(
     .zone1          (zone1),
     .zone2          (zone2),
     .fade_log       (fade_log),
-    .gap_inc        (~adc_valid_q),
+    .gap_inc        (gap_inc),
     .drop_inc       (drop_inc),
     .late_add       (late_add),
     .rep_req        (rep_req),
@@ -300,6 +301,10 @@ module jerez_chn #(
   // Band root clock gates
   logic [2:0] band_clock;
 
+  // A cycle with adc_valid low is a gap only while at least one band's root
+  // clock gate is open, so that GAP_COUNT and its clock gate stop in standby
+  assign gap_inc = ~adc_valid_q & (|band_run);
+
   clock_gate u_band_gate0 (
     .clk         (clk),
     .enable      (band_run[0]),
diff --git a/tb/metal_revision.svh b/tb/metal_revision.svh
index 2964529..1be9204 100644
--- a/tb/metal_revision.svh
+++ b/tb/metal_revision.svh
@@ -1,2 +1,2 @@
 // Metal revision that bits 15:8 of ID must read, equal to METAL_REVISION in rtl/cfg_regs.sv
-`define METAL_REVISION 8'h01
+`define METAL_REVISION 8'h02
