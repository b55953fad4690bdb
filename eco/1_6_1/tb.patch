diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -45,15 +45,15 @@
       "+test=workload",
       "+test=multi_branch",
       "+test=straight",
-      "+test=id_stall",
-      "+test=flush_race",
+      "+test=id_stall +then=barrier_twice",
+      "+test=flush_race +then=shadow_order",
       "+test=loop",
       "+test=shadow_full",
       "+test=axi +then=base_only",
       "+test=reset_core +then=base_reset",
       "+test=reset_axi +then=drain_reset",
       "+test=init +then=barrier_meet",
-      "+test=random +seed=2"
+      "+test=random +seed=2 +then=scan_shift"
     ]
   },
   "spec": "doc/spec.rst",
diff -ruN a/tb/bpu_tb.sv b/tb/bpu_tb.sv
--- a/tb/bpu_tb.sv
+++ b/tb/bpu_tb.sv
@@ -2392,6 +2392,9 @@
     else if (test == "base_reset") reset_script();
     else if (test == "barrier_meet") meet_script();
     else if (test == "drain_reset") drain_reset_script();
+    else if (test == "shadow_order") order_script();
+    else if (test == "barrier_twice") repeat_script();
+    else if (test == "scan_shift") scan_shift_script();
     else shadow_script();
     advance_port_view(script_commit_now, script_commit_id, script_flush_now, int'(flush_id));
   endfunction
@@ -3690,6 +3693,316 @@
     endcase
   endfunction
 
+  // SHADOW ORDER
+  // Sixteen lookups of blocks B0 to B15 take IDs 0 to 15 and predict no branch. Taken branches at slot 3 of
+  // IDs 1 to 14 and at slots 2 and 5 of ID 15 fill the sixteen entries of the shadow BTB, and a resolution
+  // of ID 0 or of ID 15 then meets it full. Entries of one ID rank by slot, so slot 5 of ID 15 is the
+  // youngest entry and gives way in both orders. The flush after slot 2 of ID 15 frees nothing that is
+  // left, and the next lookup of B15 finds slot 2 in the shadow BTB.
+  localparam logic [42:0] ORDER_BLOCKS = 43'h3B_5000;
+
+  function automatic logic [47:0] order_target(int id, int slot);
+    return {ORDER_BLOCKS + 43'(32 + 8 * id + slot), 5'd0};
+  endfunction
+
+  function automatic void order_exe(int id, int slot);
+    script_exe($sformatf("order%0d", id), slot, 0, 1, order_target(id, slot));
+  endfunction
+
+  function automatic void order_script();
+    int t;
+    logic [63:0] meta;
+    t = cyc - script_mark;
+    case (script_state)
+      0: begin
+        core_reset_left = 6;
+        bready_pct = 100;
+        rready_pct = 100;
+        script_go(1);
+      end
+      1: if (core_release_cycle > script_mark && d_commit_ready === 1'b1 && core_quiet && axi_idle()) begin
+        expect_value("CTRL[3:0] before the shadow order case", ctrl_now, 4'h3);
+        script_go(2);
+      end
+      2: begin
+        script_must_lookup($sformatf("order%0d", t - 1), block_at(ORDER_BLOCKS, t - 1), 1);
+        expect_value("ID of a lookup after the reset", script_ids[$sformatf("order%0d", t - 1)], t - 1);
+        if (t == 16) script_go(3);
+      end
+      3: if (script_arrived("order15")) begin
+        for (int id = 0; id < 16; id++)
+          expect_prediction($sformatf("order%0d before the resolutions", id), $sformatf("order%0d", id), 0, 7,
+                            block_at(ORDER_BLOCKS, id + 1));
+        script_go(4);
+      end
+
+      // IDs 1 to 14, then the two branches of ID 15 (slot 2 first in variant 0) or ID 0 and slot 5 of ID 15
+      4: begin
+        if (t >= 1 && t <= 14) order_exe(t, 3);
+        if (t == 15) begin
+          if (script_variant == 0) order_exe(15, 2);
+          else order_exe(0, 4);
+        end
+        if (t == 16) order_exe(15, 5);
+        if (t == 20) begin
+          axi_read_expect(12'h008, 32'h1f3f_3f00, 32'h1000_1000);
+          script_go(5);
+        end
+      end
+      5: if (axi_idle()) begin
+        if (script_variant == 0) order_exe(0, 4);
+        else order_exe(15, 2);
+        script_go(6);
+      end
+      6: if (t == 1) begin
+        axi_read_expect(12'h008, 32'h1f00_0000, 32'h1000_0000);
+        script_go(7);
+      end
+      7: if (axi_idle()) begin
+        script_flush(15, 2, 1);
+        script_go(8);
+      end
+      8: if (t == 2) begin
+        script_must_lookup("order_check", block_at(ORDER_BLOCKS, 15), 1);
+        expect_value("ID of the lookup after the flush", script_ids["order_check"], 16);
+        script_go(9);
+      end
+      9: if (script_arrived("order_check")) begin
+        meta = script_meta("order_check");
+        expect_prediction($sformatf("B15 after the flush, slot %0d resolved first", script_variant == 0 ? 2 : 5),
+                          "order_check", 1, 2, order_target(15, 2));
+        expect_value("B15 after the flush: known, from the shadow BTB", {meta[3], meta[7]}, 2'b11);
+        script_commit(script_ids["order_check"], 0, 7, 0, 0, 0);
+        script_go(10);
+      end
+      10: if (t == 4) begin
+        axi_read_expect(12'h008, 32'h1f3f_3f00, 32'h0);
+        script_go(11);
+      end
+      11: if (axi_idle()) begin
+        case_reached($sformatf("shadow_order%0d", script_variant));
+        script_variant++;
+        if (script_variant < 2) begin
+          script_go(0);
+        end else begin
+          $display("directed shadow order cases: %0d direct checks", direct_checks);
+          run_cycles = cyc + 5;
+          script_go(99);
+        end
+      end
+      default: ;
+    endcase
+  endfunction
+
+  // SECOND BARRIER REQUEST IN THE REFILL
+  // With nothing outstanding the first request drains in r+2, so the refill runs from d+2 to d+REFILL_WORDS+1.
+  // A second write takes effect at the edge ending d+REFILL_WORDS, so its request cycle is the last one of
+  // the refill and it is ignored. Fetch offers a lookup from that cycle on, and it must transfer at the edge
+  // ending d+REFILL_WORDS+2, as after a single barrier.
+  localparam int REFILL_WORDS = 128;
+  localparam logic [42:0] REPEAT_BLOCK = 43'h3F_A000;
+
+  function automatic void repeat_script();
+    int t;
+    int d;
+    int last;
+    logic [63:0] meta;
+    t = cyc - script_mark;
+    d = barrier_drain_end;
+    last = d + REFILL_WORDS + 1;
+    case (script_state)
+      0: begin
+        core_reset_left = 6;
+        bready_pct = 100;
+        rready_pct = 100;
+        script_go(1);
+      end
+      1: if (core_release_cycle > script_mark && d_commit_ready === 1'b1 && core_quiet && axi_idle() && t > 4
+             && d_s_axi_phase === 1'b0) begin
+        barrier_request(2'b11);
+        script_edge = cyc + 3;
+        script_count["requests"] = n_barrier_requests;
+        script_count["barriers"] = n_barriers;
+        script_count["ignored"] = n_ignored_in[BARRIER_REFILL];
+        script_go(2);
+      end
+      2: begin
+        if (cyc == script_edge - 1) expect_value("edge of the first barrier write", barrier_write_edge, script_edge);
+        if (barrier_phase == BARRIER_REFILL) begin
+          expect_value("drain end with nothing outstanding, from r", d - script_edge, 2);
+          script_go(3);
+        end
+      end
+      3: begin
+        if (cyc == last - 4) barrier_request(2'b11);
+        if (cyc == last - 2) begin
+          expect_value("edge of the second barrier write, from d", barrier_write_edge - d, REFILL_WORDS);
+          axi_read_expect(12'h008, 32'h0000_0007, 32'h0);
+        end
+        if (cyc == last) begin
+          expect_value("STATUS read sample, from d", r_sample_cycle - d, REFILL_WORDS + 2);
+          expect_value("second requests ignored in the last refill cycle",
+                       n_ignored_in[BARRIER_REFILL] - script_count["ignored"], 1);
+          if (script_lookup("repeat", {REPEAT_BLOCK, 5'd0}, 1)) fail("lookup transferred in the last refill cycle");
+        end
+        if (cyc == last + 1) begin
+          barrier_offer = 0;
+          expect_value("fetch_ready and commit_ready after the refill", {d_fetch_ready, d_commit_ready}, 2'b11);
+        end
+        if (cyc > last) begin
+          if (script_lookup("repeat", {REPEAT_BLOCK, 5'd0}, 1)) begin
+            expect_value("cycles from d to the transfer of the first lookup", cyc - d, REFILL_WORDS + 2);
+            script_go(4);
+          end else if (cyc > last + 10) begin
+            fail("no lookup transferred after the second request");
+            script_go(4);
+          end
+        end
+      end
+      4: if (script_arrived("repeat") && axi_idle()) begin
+        meta = script_meta("repeat");
+        expect_value("first lookup after the barrier: ID, on-path", {script_ids["repeat"], meta[60]}, {32'd0, 1'b1});
+        expect_value("barriers taken and ended for the two writes",
+                     {n_barrier_requests - script_count["requests"], n_barriers - script_count["barriers"]},
+                     {32'd1, 32'd1});
+        script_commit(script_ids["repeat"], 0, 7, 0, 0, 0);
+        axi_read_expect(12'h008, 32'h0000_0007, 32'h0);
+        script_go(5);
+      end
+      5: if (axi_idle()) begin
+        case_reached("barrier_twice");
+        $display("directed repeated barrier case: %0d direct checks", direct_checks);
+        run_cycles = cyc + 5;
+        script_go(99);
+      end
+      default: ;
+    endcase
+  endfunction
+
+  // SCAN SHIFT WITH THE RESETS RELEASED
+  // Traffic, then the shadow BTB holds six unretired entries when scan_mode and scan_en rise with both resets
+  // high. Every clock gate is open in the shift, so the entries load one payload. The outputs are not
+  // specified until both resets have acted, so the checks pause from the first shift cycle until then, and
+  // the model is reset with the block. Traffic follows under the usual checks.
+  localparam logic [42:0] SCAN_BLOCKS = 43'h3F_C000;
+  localparam int SCAN_SHIFT_CYCLES = 40;
+  localparam int SCAN_SHIFT_RESET = 24;
+  localparam int SCAN_SHIFT_TRAFFIC = 600;
+
+  function automatic void scan_shift_traffic();
+    if (directed_on) return;
+    case (seq_state)
+      0: if (core_quiet && d_commit_ready === 1'b1) seq_go(1);
+      1: if (cyc - seq_mark >= SCAN_SHIFT_TRAFFIC) begin
+        fetch_on = 0;
+        seq_go(2);
+      end
+      2: if (pipeline_idle() && axi_idle() && barrier_phase == BARRIER_IDLE) begin
+        directed_on = 1;
+        script_go(0);
+        seq_go(3);
+      end else if (cyc - seq_mark > 1000) begin
+        fail("scan shift case: the block did not go idle before the shift");
+        run_cycles = cyc + 5;
+        seq_go(9);
+      end
+
+      // after the shift and the resets
+      4: if (cyc - seq_mark >= SCAN_SHIFT_TRAFFIC) begin
+        fetch_on = 0;
+        seq_go(5);
+      end
+      5: if (pipeline_idle() && axi_idle()) begin
+        case_reached("scan_shift");
+        run_cycles = cyc + 5;
+        seq_go(9);
+      end else if (cyc - seq_mark > 1000) begin
+        fail("scan shift case: the block did not go idle after the traffic");
+        run_cycles = cyc + 5;
+        seq_go(9);
+      end
+      default: ;
+    endcase
+  endfunction
+
+  function automatic void scan_shift_script();
+    int t;
+    t = cyc - script_mark;
+    case (script_state)
+      0: begin
+        if (t >= 1 && t <= 6) script_must_lookup($sformatf("scan%0d", t - 1), block_at(SCAN_BLOCKS, t - 1), t == 1);
+        if (t == 6) script_go(1);
+      end
+      1: if (script_arrived("scan5")) script_go(2);
+      2: begin
+        if (t >= 1 && t <= 6) script_exe($sformatf("scan%0d", t - 1), t + 1, 0, 1, block_at(SCAN_BLOCKS, 16 + t));
+        if (t == 10) begin
+          axi_read_expect(12'h008, 32'h1f3f_0000, 32'h0600_0000);
+          script_go(3);
+        end
+      end
+      3: if (axi_idle()) begin
+        check_on = 0;
+        scan_mode = 1;
+        scan_en = 1;
+        scan_in = 16'($urandom);
+        script_go(4);
+      end
+      4: begin
+        scan_in = 16'($urandom);
+        if (t == SCAN_SHIFT_CYCLES - 1) begin
+          core_reset_left = SCAN_SHIFT_RESET;
+          axi_reset_left = SCAN_SHIFT_RESET;
+        end
+        if (t == SCAN_SHIFT_CYCLES) begin
+          scan_en = 0;
+          scan_in = 0;
+          $display("scan shift: scan_mode and scan_en high from cycle %0d for %0d cycles with both resets high",
+                   cyc - SCAN_SHIFT_CYCLES, SCAN_SHIFT_CYCLES);
+          script_go(5);
+        end
+      end
+
+      // scan_mode falls while both resets act, and the checks resume before the release
+      5: begin
+        if (t == 4) scan_mode = 0;
+        if (t == 12) begin
+          check_on = 1;
+          clear_core_side();
+          script_go(6);
+        end
+      end
+      6: if (rst_n && axi_rst_n && !init_active && d_commit_ready === 1'b1 && core_quiet) begin
+        case_reached("scan_shift_reset");
+        $display("scan shift: both resets released in cycle %0d, first ready cycle %0d", core_release_cycle, cyc);
+        script_go(7);
+      end
+      7: begin
+        if (t >= 1 && t <= 6)
+          script_must_lookup($sformatf("scan_after%0d", t - 1), block_at(SCAN_BLOCKS, t - 1), t == 1);
+        if (t == 6) script_go(8);
+      end
+      8: if (script_arrived("scan_after5")) begin
+        for (int i = 0; i < 6; i++)
+          expect_prediction($sformatf("scan_after%0d after the resets", i), $sformatf("scan_after%0d", i), 0, 7,
+                            block_at(SCAN_BLOCKS, i + 1));
+        axi_read_expect(12'h008, 32'h1f3f_3f07, 32'h0000_0600);
+        script_go(9);
+      end
+      9: if (axi_idle()) begin
+        script_commit(script_ids["scan_after5"], 0, 7, 0, 0, 0);
+        script_go(10);
+      end
+      10: if (t > 4) begin
+        directed_on = 0;
+        fetch_on = 1;
+        seq_go(4);
+        script_go(99);
+      end
+      default: ;
+    endcase
+  endfunction
+
   // BASE-TABLE MODE IN TRAFFIC
   // base_only is set and cleared at random moments of the wrong-path traffic. Some writes change an
   // enable as well, and some of those that set base_only clear shadow_en with it (0x3 to 0x9).
@@ -3854,7 +4167,7 @@
     endcase
   endfunction
 
-  // Cases of the base-table and barrier tests that a run must reach.
+  // Cases of the directed tests that a run must reach.
   function automatic void case_require(bit reached, string what);
     if (!reached) fail($sformatf("case not reached: %s", what));
   endfunction
@@ -3894,6 +4207,15 @@
         case_require(case_mark.exists("axi_reset_in_drain"), "an AXI reset that starts and ends inside a drain, with the first accesses after it");
         case_require(case_mark.exists("drain_reset"), "the end of the AXI reset case in a drain");
       end
+      "shadow_order": begin
+        case_require(case_mark.exists("shadow_order0"), "a full shadow BTB, slot 2 of the youngest ID resolved before slot 5");
+        case_require(case_mark.exists("shadow_order1"), "a full shadow BTB, slot 5 of the youngest ID resolved before slot 2");
+      end
+      "barrier_twice": case_require(case_mark.exists("barrier_twice"), "a second barrier request in the last refill cycle");
+      "scan_shift": begin
+        case_require(case_mark.exists("scan_shift_reset"), "both resets after a scan shift with the resets released");
+        case_require(case_mark.exists("scan_shift"), "traffic after the scan shift");
+      end
       default: ;
     endcase
   endfunction
@@ -4232,6 +4554,19 @@
         axi_pct = 0;
         make_region(43'h0_7700, 64, 60, 20, 10, 30, 20);
       end
+      "shadow_order", "barrier_twice": begin
+        run_cycles = test_start + 3000;
+        watchdog_cycles = run_cycles + 1000;
+        axi_pct = 0;
+        script_variant = 0;
+        make_region(43'h0_7700, 64, 60, 20, 10, 30, 20);
+      end
+      "scan_shift": begin
+        run_cycles = test_start + 6000;
+        watchdog_cycles = run_cycles + 1000;
+        axi_pct = 0;
+        make_region(43'h5_6600, 64, 60, 20, 10, 30, 20);
+      end
       "random": begin
         barrier_random = 1;
         bubble_pct = rnd(20);
@@ -4635,10 +4970,11 @@
         if (core_release_cycle > 700 && t == core_release_cycle + 40) barrier_request(2'b11);
       end
       "base_only": base_only_traffic();
-      "base_reset", "barrier_meet", "drain_reset": if (!directed_on) begin
+      "base_reset", "barrier_meet", "drain_reset", "shadow_order", "barrier_twice": if (!directed_on) begin
         directed_on = 1;
         script_go(0);
       end
+      "scan_shift": scan_shift_traffic();
       "random": begin
         if (t == 1200) core_reset_left = 6 + rnd(10);
         if (t == 2200) axi_reset_left = 8 + rnd(10);
