--- a/tb/bpu_tb.sv
+++ b/tb/bpu_tb.sv
@@ -2383,6 +2383,7 @@
     else if (test == "base_only") mode_script();
     else if (test == "base_reset") reset_script();
     else if (test == "barrier_meet") meet_script();
+    else if (test == "drain_reset") drain_reset_script();
     else shadow_script();
     advance_port_view(script_commit_now, script_commit_id, script_flush_now, int'(flush_id));
   endfunction
@@ -3468,6 +3469,214 @@
     endcase
   endfunction
 
+  // AXI RESET IN A DRAIN
+  // The youngest on-path ID stays outstanding until the script sends its beat, so the drain lasts as long as
+  // the script needs. The AXI reset is driven from r+3 and released eight cycles later. The first accesses
+  // are offered from the release, so they transfer at edge B+2, and the beat follows the last of them.
+  localparam logic [42:0] DRAIN_BLOCKS = 43'h3F_6000;
+  localparam int DRAIN_RESET_AFTER = 2;   // cycles from r to the one that sets the AXI reset
+  localparam int DRAIN_READS = 5;
+
+  typedef struct {
+    logic [11:0] addr;
+    logic [31:0] data;
+    logic [1:0] resp;
+    int address_edge;                     // cycle that the edge of the address handshake ends
+  } drain_read_t;
+
+  drain_read_t drain_reads [$];
+  int drain_address_edge;
+  int drain_write_edge [2];               // address and data handshakes of the last write
+  int drain_low;                          // first cycle with axi_rst_n low
+  int drain_release;                      // first cycle with axi_rst_n high again
+  int drain_edge_a;                       // clk cycle that edge A ends
+  int drain_edge_b;                       // clk cycle that edge B ends
+  int drain_beat;                         // cycle c of the beat that ends the drain
+  int drain_axi_resets;
+  bit drain_phase_prev;
+
+  function automatic void axi_write_now(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
+    axi_write_t w;
+    w.addr = addr;
+    w.data = data;
+    w.strb = strb;
+    w.aw_delay = 0;
+    w.w_delay = 0;
+    axi_wq.push_back(w);
+  endfunction
+
+  // The handshakes of the last axi_clk edge, which drive_axi takes in this cycle.
+  function automatic void drain_capture();
+    drain_read_t entry;
+    if (hs_ar) drain_address_edge = cyc - 1;
+    if (hs_aw) drain_write_edge[0] = cyc - 1;
+    if (hs_w) drain_write_edge[1] = cyc - 1;
+    if (hs_r) begin
+      entry.addr = r_cur.addr;
+      entry.data = hs_rdata;
+      entry.resp = hs_rresp;
+      entry.address_edge = drain_address_edge;
+      drain_reads.push_back(entry);
+    end
+  endfunction
+
+  function automatic void expect_read(int index, string what, logic [11:0] addr, logic [31:0] mask, logic [31:0] value);
+    expect_value({what, ": address, response, data"},
+                 {drain_reads[index].addr, drain_reads[index].resp, drain_reads[index].data & mask}, {addr, 2'b00, value});
+  endfunction
+
+  // The ports in every cycle from the request on, against the phases that r and c give.
+  function automatic void drain_port_checks();
+    int r;
+    r = script_edge;
+    if (cyc > r && d_s_axi_phase === drain_phase_prev) fail("s_axi_phase stopped alternating during the AXI reset alone");
+    drain_phase_prev = d_s_axi_phase;
+    if (cyc >= r + 2 && (drain_beat == 0 || cyc <= drain_beat + 2)) begin
+      if (d_fetch_ready !== 1'b0 || d_commit_ready !== 1'b1)
+        fail($sformatf("drain cycle r+%0d: fetch_ready %0b commit_ready %0b, expected 0 and 1", cyc - r, d_fetch_ready, d_commit_ready));
+    end
+    if (drain_beat > 0 && cyc >= drain_beat + 3 && cyc <= drain_beat + 131) begin
+      if (d_fetch_ready !== 1'b0 || d_commit_ready !== 1'b0)
+        fail($sformatf("clear or refill cycle d+%0d: fetch_ready %0b commit_ready %0b", cyc - drain_beat - 2, d_fetch_ready, d_commit_ready));
+    end
+    if (drain_beat > 0 && cyc == drain_beat + 132 && (d_fetch_ready !== 1'b1 || d_commit_ready !== 1'b1))
+      fail($sformatf("cycle d+130: fetch_ready %0b commit_ready %0b, expected both high", d_fetch_ready, d_commit_ready));
+    if (drain_edge_a > 0 && cyc >= drain_edge_a + 3 && (drain_edge_b == 0 || cyc <= drain_edge_b + 2)) begin
+      if ({d_s_axi_awready, d_s_axi_wready, d_s_axi_arready, d_s_axi_bvalid, d_s_axi_rvalid} !== 5'b0)
+        fail($sformatf("AXI reset acting in cycle A+1+%0d: awready %0b wready %0b arready %0b bvalid %0b rvalid %0b",
+                       cyc - drain_edge_a - 2, d_s_axi_awready, d_s_axi_wready, d_s_axi_arready, d_s_axi_bvalid, d_s_axi_rvalid));
+    end
+    if (drain_edge_b > 0 && (cyc == drain_edge_b + 3 || cyc == drain_edge_b + 4)) begin
+      expect_value("first axi_clk cycle out of the AXI reset: awready, wready, arready",
+                   {d_s_axi_awready, d_s_axi_wready, d_s_axi_arready}, 3'b111);
+      if (cyc == drain_edge_b + 3)
+        expect_value("first axi_clk cycle out of the AXI reset: bresp, rresp, rdata", {d_s_axi_bresp, d_s_axi_rresp, d_s_axi_rdata}, 0);
+    end
+  endfunction
+
+  function automatic void drain_reset_script();
+    int t;
+    int r;
+    string where;
+    logic [63:0] meta;
+    t = cyc - script_mark;
+    r = script_edge;
+    drain_capture();
+    if (script_state >= 4 && script_state <= 6) drain_port_checks();
+    case (script_state)
+      0: if (core_release_cycle > script_mark && d_commit_ready === 1'b1 && core_quiet && axi_reset_left == 0
+             && cyc > axi_reset_cycle + 20) begin
+        bready_pct = 100;
+        rready_pct = 100;
+        script_go(1);
+      end
+
+      // one on-path lookup whose beat the script holds, and a TRIM other than its reset value
+      1: begin
+        script_must_lookup("q0", block_at(DRAIN_BLOCKS, 0), 1);
+        drain_reads.delete();
+        axi_write_now(12'h00C, 32'h0000_0040, 4'h1);
+        script_go(2);
+      end
+      2: if (axi_idle()) begin
+        axi_read(12'h00C);
+        script_go(3);
+      end
+
+      // The request sets base_only and clears shadow_en, so CTRL reads 0x9 until the AXI reset.
+      3: if (script_arrived("q0") && axi_idle() && drain_reads.size() == 1 && t > 2 && d_s_axi_phase === 1'b0) begin
+        meta = script_meta("q0");
+        expect_value("on-path flag of q0", meta[60], 1);
+        expect_read(0, "TRIM before the request", 12'h00C, 32'hffff_ffff, 32'h0000_0040);
+        barrier_request(2'b01);
+        axi_wq[axi_wq.size() - 1].data[3] = 1'b1;
+        script_edge = cyc + 3;
+        script_count["barriers"] = n_barriers;
+        drain_axi_resets = n_barrier_axi_reset[BARRIER_DRAIN];
+        drain_beat = 0;
+        drain_low = 0;
+        drain_release = 0;
+        drain_edge_a = 0;
+        drain_edge_b = 0;
+        drain_phase_prev = d_s_axi_phase;
+        script_go(4);
+      end
+
+      // the drain, with the AXI reset and the accesses after it
+      4: begin
+        if (cyc == r) expect_value("bvalid in cycle r", d_s_axi_bvalid, 0);
+        if (cyc == r + 1) expect_value("bvalid from the edge ending r, at which the request takes effect", d_s_axi_bvalid, 1);
+        if (cyc == r + 2) expect_value("rdata in the drain before the AXI reset", d_s_axi_rdata, 32'h0000_0040);
+        if (cyc == r + DRAIN_RESET_AFTER) axi_reset_left = 8;
+        if (drain_low == 0 && axi_rst_n === 1'b0) drain_low = cyc;
+        if (drain_low > 0 && drain_edge_a == 0 && d_s_axi_phase === 1'b1) drain_edge_a = cyc;
+        if (drain_low > 0 && drain_release == 0 && axi_rst_n === 1'b1) begin
+          // TRIM read and written at edge B+2: the read returns the reset value, since the write takes effect
+          // at the edge at which the read samples
+          drain_release = cyc;
+          drain_reads.delete();
+          drain_write_edge = '{0, 0};
+          axi_read(12'h00C);
+          axi_write_now(12'h00C, 32'h0000_005a, 4'h1);
+          axi_read(12'h004);
+          axi_read(12'h00C);
+          axi_read(12'h010);
+          axi_read(12'h008);
+        end
+        if (drain_release > 0 && drain_edge_b == 0 && d_s_axi_phase === 1'b1) drain_edge_b = cyc;
+        if (drain_release > 0 && drain_reads.size() == DRAIN_READS && axi_idle()) begin
+          expect_value("first read and write after the AXI reset: address, write address and write data edges, from B",
+                       {16'(drain_reads[0].address_edge - drain_edge_b), 16'(drain_write_edge[0] - drain_edge_b),
+                        16'(drain_write_edge[1] - drain_edge_b)}, {16'd4, 16'd4, 16'd4});
+          expect_read(0, "TRIM read at the edge of its write, after the AXI reset", 12'h00C, 32'hffff_ffff, 32'h0000_0080);
+          expect_read(1, "CTRL after the AXI reset", 12'h004, 32'hffff_ffff, 32'h0000_0003);
+          expect_read(2, "TRIM written in the first cycle out of the AXI reset", 12'h00C, 32'hffff_ffff, 32'h0000_005a);
+          expect_read(3, "LOOKUPS through the AXI reset", 12'h010, 32'hffff_ffff, 32'd1);
+          expect_read(4, "STATUS in the drain after the AXI reset: counts, barrier_busy, core_reset, init_busy", 12'h008,
+                      32'h1f3f_3f07, 32'h0000_0104);
+          script_commit(script_ids["q0"], 0, 7, 0, 0, 0);
+          drain_beat = cyc;
+          script_go(5);
+        end else if (cyc > r + 400) begin
+          fail("AXI reset in a drain: the accesses after the reset did not complete");
+          run_cycles = cyc + 5;
+          script_go(99);
+        end
+      end
+
+      // The beat in c ends the drain in c+2. The first lookup after the barrier uses the tagged tables,
+      // because the AXI reset returned base_only to 0.
+      5: if (cyc == drain_beat + 132) begin
+        barrier_offer = 0;
+        script_must_lookup("after", ZERO_TAG_ADDR, 1);
+        drain_reads.delete();
+        axi_read(12'h008);
+        expect_value("drain end after the beat in c", barrier_drain_end - drain_beat, 2);
+        expect_value("barriers ended", n_barriers - script_count["barriers"], 1);
+        // the pin low, the reset acting and the first accesses all fall from r+2 to d
+        if (drain_low >= r + 2 && drain_edge_a + 3 >= barrier_drain_start && drain_edge_b > 0 && drain_edge_b + 4 <= barrier_drain_end
+            && n_barrier_axi_reset[BARRIER_DRAIN] - drain_axi_resets == 1)
+          case_reached("axi_reset_in_drain");
+        where = case_mark.exists("axi_reset_in_drain") ? "inside" : "outside";
+        $display("AXI reset %s the drain: r %0d, axi_rst_n low %0d to %0d, edges A %0d and B %0d, drain %0d to %0d", where,
+                 r, drain_low, drain_release - 1, drain_edge_a, drain_edge_b, barrier_drain_start, barrier_drain_end);
+        script_go(6);
+      end
+      6: if (script_arrived("after") && drain_reads.size() == 1 && axi_idle()) begin
+        meta = script_meta("after");
+        expect_value("first lookup after the barrier: ID, on-path, provider, alternate",
+                     {script_ids["after"], meta[60], meta[12:10], meta[63:61]}, {32'd0, 1'b1, 3'd4, 3'd3});
+        expect_read(0, "STATUS after the barrier", 12'h008, 32'h0000_0007, 32'h0);
+        script_commit(script_ids["after"], 0, 7, 0, 0, 0);
+        case_reached("drain_reset");
+        $display("directed AXI reset in a drain: %0d direct checks", direct_checks);
+        run_cycles = cyc + 5;
+        script_go(99);
+      end
+      default: ;
+    endcase
+  endfunction
+
   // BASE-TABLE MODE IN TRAFFIC
   // base_only is set and cleared at random moments of the wrong-path traffic. Some writes change an
   // enable as well, and some of those that set base_only clear shadow_en with it (0x3 to 0x9).
@@ -3568,6 +3777,10 @@
         case_require(case_mark.exists("requests_in_init"), "STATUS read around requests made during the initialisation pass");
         case_require(case_mark.exists("barrier_meet"), "the end of the barrier cases");
       end
+      "drain_reset": begin
+        case_require(case_mark.exists("axi_reset_in_drain"), "an AXI reset that starts and ends inside a drain, with the first accesses after it");
+        case_require(case_mark.exists("drain_reset"), "the end of the AXI reset case in a drain");
+      end
       default: ;
     endcase
   endfunction
@@ -3886,7 +4099,7 @@
         axi_pct = 0;
         make_region(43'h12_3400, 96, 70, 15, 10, 30, 25);
       end
-      "base_reset", "barrier_meet": begin
+      "base_reset", "barrier_meet", "drain_reset": begin
         run_cycles = test_start + 12000;
         watchdog_cycles = run_cycles + 1000;
         axi_pct = 0;
@@ -4293,7 +4506,7 @@
         if (core_release_cycle > 700 && t == core_release_cycle + 40) barrier_request(2'b11);
       end
       "base_only": base_only_traffic();
-      "base_reset", "barrier_meet": if (!directed_on) begin
+      "base_reset", "barrier_meet", "drain_reset": if (!directed_on) begin
         directed_on = 1;
         script_go(0);
       end
