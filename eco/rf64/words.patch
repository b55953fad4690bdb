diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-24 11:10:21.765148051 +0000
+++ b/design.json	2026-12-24 11:10:21.770479795 +0000
@@ -4,7 +4,7 @@
     "rtl/bpu_pkg.sv",
     "rtl/bpu_sync.sv",
     "rtl/bpu_clock_gate.sv",
-    "rtl/bpu_sram_128x64.sv",
+    "rtl/bpu_sram_64x64.sv",
     "rtl/bpu_clk_div.sv",
     "rtl/bpu_init.sv",
     "rtl/bpu_axi.sv",
@@ -35,7 +35,7 @@
       "tb/bpu_tb_pkg.sv",
       "model/bpu_model.sv",
       "model/droop_sensor.sv",
-      "model/fakeregfile_128x64.sv",
+      "model/fakeregfile_64x64.sv",
       "tb/bpu_tb.sv"
     ],
     "inc": [],
@@ -58,7 +58,7 @@
   },
   "spec": "doc/spec.rst",
   "model": "model/bpu_model.sv",
-  "macros": ["fakeregfile_128x64", "droop_sensor"],
+  "macros": ["fakeregfile_64x64", "droop_sensor"],
   "platform": "asap7",
   "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
   "goal": null,
diff -ruN a/model/fakeregfile_128x64.sv b/model/fakeregfile_128x64.sv
--- a/model/fakeregfile_128x64.sv	2026-12-24 11:10:21.765295848 +0000
+++ b/model/fakeregfile_128x64.sv	1970-01-01 00:00:00.000000000 +0000
@@ -1,124 +0,0 @@
-// Behavioural model of the two-clock 128x64 register file macro.
-module fakeregfile_128x64 (
-  input  logic        rclk,
-  input  logic        wclk,
-  input  logic        ren_in,
-  input  logic [6:0]  raddr_in,
-  output logic [63:0] rdata_out,
-  input  logic        wen_in,
-  input  logic [6:0]  waddr_in,
-  input  logic [63:0] wdata_in,
-  input  logic [63:0] wmask_in
-);
-
-  logic [63:0] mem [128];
-
-  // READ PORT
-  // Both ports update with nonblocking assignments, so a read and a write of one
-  // word at the same edge return the old word whichever clock is seen first.
-  // An unknown enable or address reads as unknown data and is reported as a
-  // read of an unknown word.
-  always_ff @(posedge rclk) begin
-    if ($isunknown(ren_in)) begin
-      rdata_out <= 'x;
-      bpu_tb_pkg::sram_read($sformatf("%m"), bpu_tb_pkg::UNKNOWN_ADDRESS);
-    end else if (ren_in) begin
-      if ($isunknown(raddr_in)) begin
-        rdata_out <= 'x;
-        bpu_tb_pkg::sram_read($sformatf("%m"), bpu_tb_pkg::UNKNOWN_ADDRESS);
-      end else begin
-        rdata_out <= mem[raddr_in];
-        bpu_tb_pkg::sram_read($sformatf("%m"), 32'(raddr_in));
-      end
-    end
-  end
-
-  // WRITE PORT
-  // An unknown enable or address corrupts the masked bits of every word that
-  // the address could name, as a real array would, and reports no write.
-  function automatic logic address_may_match(logic [6:0] word, logic [6:0] address);
-    logic match;
-    match = 1'b1;
-    for (int b = 0; b < 7; b++) begin
-      if (!$isunknown(address[b]) && address[b] != word[b]) begin
-        match = 1'b0;
-      end
-    end
-    return match;
-  endfunction
-
-  always_ff @(posedge wclk) begin
-    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
-      for (int word = 0; word < 128; word++) begin
-        if (address_may_match(7'(word), waddr_in)) begin
-          mem[word] <= (mem[word] & ~wmask_in) | ({64{1'bx}} & wmask_in);
-        end
-      end
-    end else if (wen_in) begin
-      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
-      bpu_tb_pkg::sram_write($sformatf("%m"), 32'(waddr_in), wdata_in, wmask_in);
-    end
-  end
-
-  // CLOCK PINS
-  // Each clock pin must rise once at every rising edge of the core clock after which its port's enable
-  // (or scan_en) was 1, and at no other time. The bench passes its clock and scan_en through bpu_tb_pkg and
-  // reports the faults queued there. An unknown enable, before the reset has acted, leaves its edge unjudged.
-  int clock_macro;
-  logic [1:0] clock_enable;     // wen_in and ren_in before the last core clock edge
-  logic clock_scan;             // scan_en before that edge
-  logic [1:0] clock_expected;
-  realtime clock_edge_at;
-  bit clock_edge_seen;
-  int clock_rises [2];
-  realtime clock_first_rise [2];
-  bit clock_rise_unknown [2];
-
-  initial clock_macro = bpu_tb_pkg::monitor_macro($sformatf("%m"));
-
-  function automatic void note_rise(int port, logic value);
-    if (clock_rises[port] == 0) clock_first_rise[port] = $realtime;
-    clock_rises[port]++;
-    if (value !== 1'b1) clock_rise_unknown[port] = 1'b1;
-  endfunction
-
-  // The enables are sampled in the active region of the edge, before the registers that drive them update.
-  always @(posedge bpu_tb_pkg::core_clock) begin
-    clock_enable = {wen_in, ren_in};
-    clock_scan = bpu_tb_pkg::core_scan_en;
-    clock_expected = clock_enable | {2{clock_scan}};
-    clock_edge_at = $realtime;
-    clock_edge_seen = 1'b1;
-  end
-
-  always @(posedge rclk) note_rise(0, rclk);
-  always @(posedge wclk) note_rise(1, wclk);
-
-  // Judged once a core clock cycle, at the falling edge. A rise between edges lands in this count or the
-  // next one, so a glitch is never missed.
-  always @(negedge bpu_tb_pkg::core_clock) begin
-    string detail;
-    if (clock_edge_seen && clock_macro >= 0) begin
-      bpu_tb_pkg::clock_edges++;
-      for (int port = 0; port < 2; port++) begin
-        if ($isunknown(clock_expected[port])) continue;
-        if (clock_rises[port] != int'(clock_expected[port]) || clock_rise_unknown[port]
-            || (clock_rises[port] == 1 && clock_first_rise[port] != clock_edge_at)) begin
-          detail = "";
-          if (clock_rises[port] > 0) detail = $sformatf(", first at %0.3f ns", clock_first_rise[port]);
-          if (clock_rise_unknown[port]) detail = {detail, ", to x"};
-          bpu_tb_pkg::clock_faults.push_back($sformatf(
-              "macro %s %s: rises %0d, expected %0d%s, for the core clock edge at %0.3f ns with %s %b and scan_en %b",
-              bpu_tb_pkg::macro_name(clock_macro), port == 0 ? "rclk" : "wclk", clock_rises[port], clock_expected[port],
-              detail, clock_edge_at, port == 0 ? "ren_in" : "wen_in", clock_enable[port], clock_scan));
-        end else if (clock_expected[port])
-          bpu_tb_pkg::clock_pulses[port]++;
-        else
-          bpu_tb_pkg::clock_gated[port]++;
-      end
-    end
-    clock_rises = '{0, 0};
-    clock_rise_unknown = '{0, 0};
-  end
-
-endmodule
diff -ruN a/model/fakeregfile_64x64.sv b/model/fakeregfile_64x64.sv
--- a/model/fakeregfile_64x64.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/model/fakeregfile_64x64.sv	2026-12-24 11:10:21.770763066 +0000
@@ -0,0 +1,124 @@
+// Behavioural model of the two-clock 64x64 register file macro.
+module fakeregfile_64x64 (
+  input  logic        rclk,
+  input  logic        wclk,
+  input  logic        ren_in,
+  input  logic [5:0]  raddr_in,
+  output logic [63:0] rdata_out,
+  input  logic        wen_in,
+  input  logic [5:0]  waddr_in,
+  input  logic [63:0] wdata_in,
+  input  logic [63:0] wmask_in
+);
+
+  logic [63:0] mem [64];
+
+  // READ PORT
+  // Both ports update with nonblocking assignments, so a read and a write of one
+  // word at the same edge return the old word whichever clock is seen first.
+  // An unknown enable or address reads as unknown data and is reported as a
+  // read of an unknown word.
+  always_ff @(posedge rclk) begin
+    if ($isunknown(ren_in)) begin
+      rdata_out <= 'x;
+      bpu_tb_pkg::sram_read($sformatf("%m"), bpu_tb_pkg::UNKNOWN_ADDRESS);
+    end else if (ren_in) begin
+      if ($isunknown(raddr_in)) begin
+        rdata_out <= 'x;
+        bpu_tb_pkg::sram_read($sformatf("%m"), bpu_tb_pkg::UNKNOWN_ADDRESS);
+      end else begin
+        rdata_out <= mem[raddr_in];
+        bpu_tb_pkg::sram_read($sformatf("%m"), 32'(raddr_in));
+      end
+    end
+  end
+
+  // WRITE PORT
+  // An unknown enable or address corrupts the masked bits of every word that
+  // the address could name, as a real array would, and reports no write.
+  function automatic logic address_may_match(logic [5:0] word, logic [5:0] address);
+    logic match;
+    match = 1'b1;
+    for (int b = 0; b < 6; b++) begin
+      if (!$isunknown(address[b]) && address[b] != word[b]) begin
+        match = 1'b0;
+      end
+    end
+    return match;
+  endfunction
+
+  always_ff @(posedge wclk) begin
+    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
+      for (int word = 0; word < 64; word++) begin
+        if (address_may_match(6'(word), waddr_in)) begin
+          mem[word] <= (mem[word] & ~wmask_in) | ({64{1'bx}} & wmask_in);
+        end
+      end
+    end else if (wen_in) begin
+      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
+      bpu_tb_pkg::sram_write($sformatf("%m"), 32'(waddr_in), wdata_in, wmask_in);
+    end
+  end
+
+  // CLOCK PINS
+  // Each clock pin must rise once at every rising edge of the core clock after which its port's enable
+  // (or scan_en) was 1, and at no other time. The bench passes its clock and scan_en through bpu_tb_pkg and
+  // reports the faults queued there. An unknown enable, before the reset has acted, leaves its edge unjudged.
+  int clock_macro;
+  logic [1:0] clock_enable;     // wen_in and ren_in before the last core clock edge
+  logic clock_scan;             // scan_en before that edge
+  logic [1:0] clock_expected;
+  realtime clock_edge_at;
+  bit clock_edge_seen;
+  int clock_rises [2];
+  realtime clock_first_rise [2];
+  bit clock_rise_unknown [2];
+
+  initial clock_macro = bpu_tb_pkg::monitor_macro($sformatf("%m"));
+
+  function automatic void note_rise(int port, logic value);
+    if (clock_rises[port] == 0) clock_first_rise[port] = $realtime;
+    clock_rises[port]++;
+    if (value !== 1'b1) clock_rise_unknown[port] = 1'b1;
+  endfunction
+
+  // The enables are sampled in the active region of the edge, before the registers that drive them update.
+  always @(posedge bpu_tb_pkg::core_clock) begin
+    clock_enable = {wen_in, ren_in};
+    clock_scan = bpu_tb_pkg::core_scan_en;
+    clock_expected = clock_enable | {2{clock_scan}};
+    clock_edge_at = $realtime;
+    clock_edge_seen = 1'b1;
+  end
+
+  always @(posedge rclk) note_rise(0, rclk);
+  always @(posedge wclk) note_rise(1, wclk);
+
+  // Judged once a core clock cycle, at the falling edge. A rise between edges lands in this count or the
+  // next one, so a glitch is never missed.
+  always @(negedge bpu_tb_pkg::core_clock) begin
+    string detail;
+    if (clock_edge_seen && clock_macro >= 0) begin
+      bpu_tb_pkg::clock_edges++;
+      for (int port = 0; port < 2; port++) begin
+        if ($isunknown(clock_expected[port])) continue;
+        if (clock_rises[port] != int'(clock_expected[port]) || clock_rise_unknown[port]
+            || (clock_rises[port] == 1 && clock_first_rise[port] != clock_edge_at)) begin
+          detail = "";
+          if (clock_rises[port] > 0) detail = $sformatf(", first at %0.3f ns", clock_first_rise[port]);
+          if (clock_rise_unknown[port]) detail = {detail, ", to x"};
+          bpu_tb_pkg::clock_faults.push_back($sformatf(
+              "macro %s %s: rises %0d, expected %0d%s, for the core clock edge at %0.3f ns with %s %b and scan_en %b",
+              bpu_tb_pkg::macro_name(clock_macro), port == 0 ? "rclk" : "wclk", clock_rises[port], clock_expected[port],
+              detail, clock_edge_at, port == 0 ? "ren_in" : "wen_in", clock_enable[port], clock_scan));
+        end else if (clock_expected[port])
+          bpu_tb_pkg::clock_pulses[port]++;
+        else
+          bpu_tb_pkg::clock_gated[port]++;
+      end
+    end
+    clock_rises = '{0, 0};
+    clock_rise_unknown = '{0, 0};
+  end
+
+endmodule
diff -ruN a/rtl/bpu.sv b/rtl/bpu.sv
--- a/rtl/bpu.sv	2026-12-24 11:10:21.764962072 +0000
+++ b/rtl/bpu.sv	2026-12-24 11:10:21.770228134 +0000
@@ -482,7 +482,7 @@
   assign btb_read[0] = read_valid && !btb_half;
   assign btb_read[1] = read_valid && btb_half;
 
-  bpu_sram_128x64 u_sram_tage1_lo (
+  bpu_sram_64x64 u_sram_tage1_lo (
     .clk   (clk),
     .scan_en (scan_en),
     .ren   (read_valid),
@@ -494,7 +494,7 @@
     .wmask (tage_wmask[1])
   );
 
-  bpu_sram_128x64 u_sram_tage1_hi (
+  bpu_sram_64x64 u_sram_tage1_hi (
     .clk   (clk),
     .scan_en (scan_en),
     .ren   (read_valid),
@@ -506,7 +506,7 @@
     .wmask (tage_wmask[1])
   );
 
-  bpu_sram_128x64 u_sram_tage2_lo (
+  bpu_sram_64x64 u_sram_tage2_lo (
     .clk   (clk),
     .scan_en (scan_en),
     .ren   (read_valid),
@@ -518,7 +518,7 @@
     .wmask (tage_wmask[2])
   );
 
-  bpu_sram_128x64 u_sram_tage2_hi (
+  bpu_sram_64x64 u_sram_tage2_hi (
     .clk   (clk),
     .scan_en (scan_en),
     .ren   (read_valid),
@@ -530,7 +530,7 @@
     .wmask (tage_wmask[2])
   );
 
-  bpu_sram_128x64 u_sram_tage3_lo (
+  bpu_sram_64x64 u_sram_tage3_lo (
     .clk   (clk),
     .scan_en (scan_en),
     .ren   (read_valid),
@@ -542,7 +542,7 @@
     .wmask (tage_wmask[3])
   );
 
-  bpu_sram_128x64 u_sram_tage3_hi (
+  bpu_sram_64x64 u_sram_tage3_hi (
     .clk   (clk),
     .scan_en (scan_en),
     .ren   (read_valid),
@@ -554,7 +554,7 @@
     .wmask (tage_wmask[3])
   );
 
-  bpu_sram_128x64 u_sram_tage4_lo (
+  bpu_sram_64x64 u_sram_tage4_lo (
     .clk   (clk),
     .scan_en (scan_en),
     .ren   (read_valid),
@@ -566,7 +566,7 @@
     .wmask (tage_wmask[4])
   );
 
-  bpu_sram_128x64 u_sram_tage4_hi (
+  bpu_sram_64x64 u_sram_tage4_hi (
     .clk   (clk),
     .scan_en (scan_en),
     .ren   (read_valid),
@@ -578,7 +578,7 @@
     .wmask (tage_wmask[4])
   );
 
-  bpu_sram_128x64 u_sram_base (
+  bpu_sram_64x64 u_sram_base (
     .clk   (clk),
     .scan_en (scan_en),
     .ren   (read_valid),
@@ -590,7 +590,7 @@
     .wmask (base_wmask)
   );
 
-  bpu_sram_128x64 u_sram_btb0_lo (
+  bpu_sram_64x64 u_sram_btb0_lo (
     .clk   (clk),
     .scan_en (scan_en),
     .ren   (btb_read[0]),
@@ -602,7 +602,7 @@
     .wmask (BTB_MASK)
   );
 
-  bpu_sram_128x64 u_sram_btb0_hi (
+  bpu_sram_64x64 u_sram_btb0_hi (
     .clk   (clk),
     .scan_en (scan_en),
     .ren   (btb_read[1]),
@@ -614,7 +614,7 @@
     .wmask (BTB_MASK)
   );
 
-  bpu_sram_128x64 u_sram_btb1_lo (
+  bpu_sram_64x64 u_sram_btb1_lo (
     .clk   (clk),
     .scan_en (scan_en),
     .ren   (btb_read[0]),
@@ -626,7 +626,7 @@
     .wmask (BTB_MASK)
   );
 
-  bpu_sram_128x64 u_sram_btb1_hi (
+  bpu_sram_64x64 u_sram_btb1_hi (
     .clk   (clk),
     .scan_en (scan_en),
     .ren   (btb_read[1]),
@@ -638,7 +638,7 @@
     .wmask (BTB_MASK)
   );
 
-  bpu_sram_128x64 u_sram_btb2_lo (
+  bpu_sram_64x64 u_sram_btb2_lo (
     .clk   (clk),
     .scan_en (scan_en),
     .ren   (btb_read[0]),
@@ -650,7 +650,7 @@
     .wmask (BTB_MASK)
   );
 
-  bpu_sram_128x64 u_sram_btb2_hi (
+  bpu_sram_64x64 u_sram_btb2_hi (
     .clk   (clk),
     .scan_en (scan_en),
     .ren   (btb_read[1]),
@@ -662,7 +662,7 @@
     .wmask (BTB_MASK)
   );
 
-  bpu_sram_128x64 u_sram_btb3_lo (
+  bpu_sram_64x64 u_sram_btb3_lo (
     .clk   (clk),
     .scan_en (scan_en),
     .ren   (btb_read[0]),
@@ -674,7 +674,7 @@
     .wmask (BTB_MASK)
   );
 
-  bpu_sram_128x64 u_sram_btb3_hi (
+  bpu_sram_64x64 u_sram_btb3_hi (
     .clk   (clk),
     .scan_en (scan_en),
     .ren   (btb_read[1]),
diff -ruN a/rtl/bpu_pkg.sv b/rtl/bpu_pkg.sv
--- a/rtl/bpu_pkg.sv	2026-12-24 11:10:21.764621084 +0000
+++ b/rtl/bpu_pkg.sv	2026-12-24 11:10:21.770422608 +0000
@@ -9,7 +9,7 @@
   localparam int SLOTS = 8;
   localparam int WAYS = 4;
   localparam int HISTORY_BITS = 64;
-  localparam int TABLE_WORDS = 128;     // words of every main table macro
+  localparam int TABLE_WORDS = 64;      // words of every main table macro
   localparam int INIT_WORDS = TABLE_WORDS;
 
   // WIDTHS
diff -ruN a/rtl/bpu_sram_128x64.sv b/rtl/bpu_sram_128x64.sv
--- a/rtl/bpu_sram_128x64.sv	2026-12-24 11:10:21.765039838 +0000
+++ b/rtl/bpu_sram_128x64.sv	1970-01-01 00:00:00.000000000 +0000
@@ -1,48 +0,0 @@
-// Wrapper around one 128x64 register file macro, both ports on the core clock.
-module bpu_sram_128x64
-  import bpu_pkg::*;
-(
-  input  logic                  clk,
-  input  logic                  scan_en,
-  input  logic                  ren,
-  input  logic [INDEX_BITS-1:0] raddr,
-  output logic [63:0]           rdata,
-  input  logic                  wen,
-  input  logic [INDEX_BITS-1:0] waddr,
-  input  logic [63:0]           wdata,
-  input  logic [63:0]           wmask
-);
-
-  // PORT CLOCK GATES
-  // Each clock pin pulses only at the edges where its port is enabled, since
-  // the macro draws its clock energy at every edge, enabled or not.
-  logic read_clock;
-  logic write_clock;
-
-  bpu_clock_gate u_read_gate (
-    .clk         (clk),
-    .enable      (ren),
-    .test_enable (scan_en),
-    .gclk        (read_clock)
-  );
-
-  bpu_clock_gate u_write_gate (
-    .clk         (clk),
-    .enable      (wen),
-    .test_enable (scan_en),
-    .gclk        (write_clock)
-  );
-
-  fakeregfile_128x64 u_macro (
-    .rclk      (read_clock),
-    .wclk      (write_clock),
-    .ren_in    (ren),
-    .raddr_in  (raddr),
-    .rdata_out (rdata),
-    .wen_in    (wen),
-    .waddr_in  (waddr),
-    .wdata_in  (wdata),
-    .wmask_in  (wmask)
-  );
-
-endmodule
diff -ruN a/rtl/bpu_sram_64x64.sv b/rtl/bpu_sram_64x64.sv
--- a/rtl/bpu_sram_64x64.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/bpu_sram_64x64.sv	2026-12-24 11:10:21.770371513 +0000
@@ -0,0 +1,48 @@
+// Wrapper around one 64x64 register file macro, both ports on the core clock.
+module bpu_sram_64x64
+  import bpu_pkg::*;
+(
+  input  logic                  clk,
+  input  logic                  scan_en,
+  input  logic                  ren,
+  input  logic [INDEX_BITS-1:0] raddr,
+  output logic [63:0]           rdata,
+  input  logic                  wen,
+  input  logic [INDEX_BITS-1:0] waddr,
+  input  logic [63:0]           wdata,
+  input  logic [63:0]           wmask
+);
+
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
+  fakeregfile_64x64 u_macro (
+    .rclk      (read_clock),
+    .wclk      (write_clock),
+    .ren_in    (ren),
+    .raddr_in  (raddr),
+    .rdata_out (rdata),
+    .wen_in    (wen),
+    .waddr_in  (waddr),
+    .wdata_in  (wdata),
+    .wmask_in  (wmask)
+  );
+
+endmodule
