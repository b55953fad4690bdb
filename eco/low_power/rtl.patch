diff -ruN a/rtl/bpu.sv b/rtl/bpu.sv
--- a/rtl/bpu.sv
+++ b/rtl/bpu.sv
@@ -484,6 +484,7 @@
 
   bpu_sram_128x64 u_sram_tage1_lo (
     .clk   (clk),
+    .scan_en (scan_en),
     .ren   (read_valid),
     .raddr (tage_address[1]),
     .rdata (tage_rdata[1][0]),
@@ -495,6 +496,7 @@
 
   bpu_sram_128x64 u_sram_tage1_hi (
     .clk   (clk),
+    .scan_en (scan_en),
     .ren   (read_valid),
     .raddr (tage_address[1]),
     .rdata (tage_rdata[1][1]),
@@ -506,6 +508,7 @@
 
   bpu_sram_128x64 u_sram_tage2_lo (
     .clk   (clk),
+    .scan_en (scan_en),
     .ren   (read_valid),
     .raddr (tage_address[2]),
     .rdata (tage_rdata[2][0]),
@@ -517,6 +520,7 @@
 
   bpu_sram_128x64 u_sram_tage2_hi (
     .clk   (clk),
+    .scan_en (scan_en),
     .ren   (read_valid),
     .raddr (tage_address[2]),
     .rdata (tage_rdata[2][1]),
@@ -528,6 +532,7 @@
 
   bpu_sram_128x64 u_sram_tage3_lo (
     .clk   (clk),
+    .scan_en (scan_en),
     .ren   (read_valid),
     .raddr (tage_address[3]),
     .rdata (tage_rdata[3][0]),
@@ -539,6 +544,7 @@
 
   bpu_sram_128x64 u_sram_tage3_hi (
     .clk   (clk),
+    .scan_en (scan_en),
     .ren   (read_valid),
     .raddr (tage_address[3]),
     .rdata (tage_rdata[3][1]),
@@ -550,6 +556,7 @@
 
   bpu_sram_128x64 u_sram_tage4_lo (
     .clk   (clk),
+    .scan_en (scan_en),
     .ren   (read_valid),
     .raddr (tage_address[4]),
     .rdata (tage_rdata[4][0]),
@@ -561,6 +568,7 @@
 
   bpu_sram_128x64 u_sram_tage4_hi (
     .clk   (clk),
+    .scan_en (scan_en),
     .ren   (read_valid),
     .raddr (tage_address[4]),
     .rdata (tage_rdata[4][1]),
@@ -572,6 +580,7 @@
 
   bpu_sram_128x64 u_sram_base (
     .clk   (clk),
+    .scan_en (scan_en),
     .ren   (read_valid),
     .raddr (base_address),
     .rdata (base_rdata),
@@ -583,6 +592,7 @@
 
   bpu_sram_128x64 u_sram_btb0_lo (
     .clk   (clk),
+    .scan_en (scan_en),
     .ren   (btb_read[0]),
     .raddr (btb_address),
     .rdata (btb_rdata[0][0]),
@@ -594,6 +604,7 @@
 
   bpu_sram_128x64 u_sram_btb0_hi (
     .clk   (clk),
+    .scan_en (scan_en),
     .ren   (btb_read[1]),
     .raddr (btb_address),
     .rdata (btb_rdata[0][1]),
@@ -605,6 +616,7 @@
 
   bpu_sram_128x64 u_sram_btb1_lo (
     .clk   (clk),
+    .scan_en (scan_en),
     .ren   (btb_read[0]),
     .raddr (btb_address),
     .rdata (btb_rdata[1][0]),
@@ -616,6 +628,7 @@
 
   bpu_sram_128x64 u_sram_btb1_hi (
     .clk   (clk),
+    .scan_en (scan_en),
     .ren   (btb_read[1]),
     .raddr (btb_address),
     .rdata (btb_rdata[1][1]),
@@ -627,6 +640,7 @@
 
   bpu_sram_128x64 u_sram_btb2_lo (
     .clk   (clk),
+    .scan_en (scan_en),
     .ren   (btb_read[0]),
     .raddr (btb_address),
     .rdata (btb_rdata[2][0]),
@@ -638,6 +652,7 @@
 
   bpu_sram_128x64 u_sram_btb2_hi (
     .clk   (clk),
+    .scan_en (scan_en),
     .ren   (btb_read[1]),
     .raddr (btb_address),
     .rdata (btb_rdata[2][1]),
@@ -649,6 +664,7 @@
 
   bpu_sram_128x64 u_sram_btb3_lo (
     .clk   (clk),
+    .scan_en (scan_en),
     .ren   (btb_read[0]),
     .raddr (btb_address),
     .rdata (btb_rdata[3][0]),
@@ -660,6 +676,7 @@
 
   bpu_sram_128x64 u_sram_btb3_hi (
     .clk   (clk),
+    .scan_en (scan_en),
     .ren   (btb_read[1]),
     .raddr (btb_address),
     .rdata (btb_rdata[3][1]),
diff -ruN a/rtl/bpu_sram_128x64.sv b/rtl/bpu_sram_128x64.sv
--- a/rtl/bpu_sram_128x64.sv
+++ b/rtl/bpu_sram_128x64.sv
@@ -1,6 +1,7 @@
 // Wrapper around one 128x64 register file macro, both ports on the core clock.
 module bpu_sram_128x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        ren,
   input  logic [6:0]  raddr,
   output logic [63:0] rdata,
@@ -10,10 +11,29 @@
   input  logic [63:0] wmask
 );
 
-  // Both clock pins hang ungated on the register tree; the enables stop accesses.
+  // PORT CLOCK GATES
+  // Each clock pin pulses only at the edges where its port is enabled, since
+  // the macro draws its clock energy at every edge, enabled or not.
+  logic read_clock;
+  logic write_clock;
+
+  bpu_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (ren),
+    .test_enable (scan_en),
+    .gclk        (read_clock)
+  );
+
+  bpu_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (wen),
+    .test_enable (scan_en),
+    .gclk        (write_clock)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk      (clk),
-    .wclk      (clk),
+    .rclk      (read_clock),
+    .wclk      (write_clock),
     .ren_in    (ren),
     .raddr_in  (raddr),
     .rdata_out (rdata),
