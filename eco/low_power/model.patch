diff -ruN a/model/fakeregfile_128x64.sv b/model/fakeregfile_128x64.sv
--- a/model/fakeregfile_128x64.sv
+++ b/model/fakeregfile_128x64.sv
@@ -60,4 +60,65 @@
     end
   end
 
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
 endmodule
