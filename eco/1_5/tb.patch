diff -ruN a/tb/bpu_tb.sv b/tb/bpu_tb.sv
--- a/tb/bpu_tb.sv
+++ b/tb/bpu_tb.sv
@@ -413,6 +413,7 @@
   int n_barrier_ignored;
   int n_ignored_in [5];          // second requests by phase
   int n_clear_flushes;          // flushes offered in a clear cycle
+  int n_first_flushes;          // flushes in the first cycle after a barrier, with the lookup that transfers there
   int n_barrier_dropped;
   int n_drain_flushes;
   int n_drain_flush_committed;  // flushes in a drain that name the last committed ID
@@ -1603,7 +1604,11 @@
       fetch_redirect = 1;
     end
     accepted = fetch_valid && d_fetch_ready === 1'b1 && !flush_valid;
-    if (first_after_barrier && !accepted && core_quiet) fail("no lookup transferred in the first cycle after the barrier");
+    // A flush in this cycle drops the lookup that transfers with it, so the check looks at the transfer and
+    // the next kept lookup is the first after the barrier.
+    if (first_after_barrier && !(fetch_valid && d_fetch_ready === 1'b1) && core_quiet)
+      fail("no lookup transferred in the first cycle after the barrier");
+    if (first_after_barrier && fetch_valid && d_fetch_ready === 1'b1 && flush_valid) n_first_flushes++;
     if (window_start > 0 && cyc >= window_start && cyc < window_end && accepted) window_accepted++;
     if (workload_state == 1 && fetch_valid) begin
       seed_offered++;
@@ -2239,8 +2244,9 @@
              n_barrier_axi_reset[BARRIER_DRAIN], n_barrier_axi_reset[BARRIER_CLEAR], n_barrier_axi_reset[BARRIER_REFILL]);
     $display("barrier drains: longest %0d cycles, %0d flushes in a drain (%0d at the last committed ID), %0d lookups in a request cycle (%0d dropped in r+2)",
              most_drain, n_drain_flushes, n_drain_flush_committed, n_barrier_lookups_r1, n_r1_dropped);
-    $display("barrier second requests ignored in drain %0d clear %0d refill %0d, flushes in a clear cycle %0d",
-             n_ignored_in[BARRIER_DRAIN], n_ignored_in[BARRIER_CLEAR], n_ignored_in[BARRIER_REFILL], n_clear_flushes);
+    $display("barrier second requests ignored in drain %0d clear %0d refill %0d, flushes in a clear cycle %0d, in the first cycle after %0d",
+             n_ignored_in[BARRIER_DRAIN], n_ignored_in[BARRIER_CLEAR], n_ignored_in[BARRIER_REFILL], n_clear_flushes,
+             n_first_flushes);
     $display("barrier drains: %0d with next below oldest, %0d ended by a beat for a later ID, %0d requests with oldest past the youngest on-path ID plus one",
              n_drain_wrapped, n_drain_later_beat, n_request_past);
     $display("barrier STATUS samples: drain %0d clear %0d refill first %0d refill last %0d refill other %0d after %0d",
@@ -3741,6 +3747,106 @@
     axi_reset_left = 8;
   endfunction
 
+  // SCAN ENABLE STEP
+  // The straight run ends with scan_en high for SCAN_STEP_CYCLES cycles, in which every macro clock pin must
+  // rise at every edge. Both resets are held around the window and the other checks pause in it, because
+  // scan_en also opens every other clock gate and, in the netlist with its scan chains, shifts every flop.
+  // The checks resume while the resets still act, and the initialisation pass and some traffic follow.
+  localparam int SCAN_STEP_CYCLES = 20;
+  localparam int SCAN_STEP_RESET = SCAN_STEP_CYCLES + 24;
+  localparam int SCAN_STEP_TRAFFIC = 100;
+  int scan_state;
+  int scan_mark;
+  int unsigned scan_edges;              // judged edges and pulses before the window
+  int unsigned scan_pulses [2];
+
+  function automatic bit scan_step_due();
+    return test == "straight" && then_test == "" && scan_state != 9;
+  endfunction
+
+  function automatic void scan_go(int state);
+    scan_state = state;
+    scan_mark = cyc;
+  endfunction
+
+  function automatic void scan_step();
+    int t;
+    int unsigned judged;
+    int unsigned expected;
+    t = cyc - scan_mark;
+    case (scan_state)
+      0: begin
+        fetch_on = 0;
+        axi_pct = 0;
+        scan_go(1);
+      end
+      1: if (pipeline_idle() && axi_idle() && barrier_phase == BARRIER_IDLE && !barrier_write_queued && rst_n
+             && axi_rst_n && core_reset_left == 0 && axi_reset_left == 0) begin
+        core_reset_left = SCAN_STEP_RESET;
+        axi_reset_left = SCAN_STEP_RESET;
+        scan_go(2);
+      end else if (t > 1000) begin
+        fail("scan_en step: the block did not go idle");
+        scan_go(9);
+      end
+
+      // both resets are low from the next cycle and have acted in both domains by the sixth
+      2: if (t == 6) begin
+        check_on = 0;
+        scan_en = 1;
+        scan_go(3);
+      end
+
+      // The first window edge is judged after the next step and the last one after the step that follows the
+      // window, so the counts are taken one cycle after scan_en rises and one cycle after it falls.
+      3: begin
+        if (t == 1) begin
+          scan_edges = bpu_tb_pkg::clock_edges;
+          scan_pulses = bpu_tb_pkg::clock_pulses;
+        end
+        if (t == SCAN_STEP_CYCLES) begin
+          scan_en = 0;
+          scan_go(4);
+        end
+      end
+      4: begin
+        if (t == 1) begin
+          judged = bpu_tb_pkg::clock_edges - scan_edges;
+          expected = bpu_tb_pkg::MACROS * SCAN_STEP_CYCLES;
+          $display("scan_en step: high from cycle %0d for %0d cycles, macro clock edges judged %0d, read pulses %0d, write pulses %0d",
+                   cyc - 1 - SCAN_STEP_CYCLES, SCAN_STEP_CYCLES, judged, bpu_tb_pkg::clock_pulses[0] - scan_pulses[0],
+                   bpu_tb_pkg::clock_pulses[1] - scan_pulses[1]);
+          if (judged != expected || bpu_tb_pkg::clock_pulses[0] - scan_pulses[0] != expected
+              || bpu_tb_pkg::clock_pulses[1] - scan_pulses[1] != expected)
+            fail($sformatf("scan_en step: expected %0d judged edges and as many pulses on each port", expected));
+        end
+        if (t == 12) begin
+          check_on = 1;
+          clear_core_side();
+          scan_go(5);
+        end
+      end
+
+      // traffic after the resets
+      5: if (rst_n && axi_rst_n && !init_active && d_commit_ready === 1'b1) begin
+        fetch_on = 1;
+        scan_go(6);
+      end else if (t > 400) begin
+        fail("scan_en step: the core did not leave the reset and the initialisation pass");
+        scan_go(9);
+      end
+      6: if (t == SCAN_STEP_TRAFFIC) begin
+        fetch_on = 0;
+        scan_go(7);
+      end
+      7: if (pipeline_idle()) begin
+        run_cycles = cyc + 5;
+        scan_go(9);
+      end
+      default: ;
+    endcase
+  endfunction
+
   // Cases of the base-table and barrier tests that a run must reach.
   function automatic void case_require(bit reached, string what);
     if (!reached) fail($sformatf("case not reached: %s", what));
@@ -3906,22 +4012,36 @@
       end
       2: begin
         // AXI reset sampled at the write's own edge, in the drain, in the clear of an idle barrier and in the refill
-        if (seq_case == 1 && cyc == r + 1) fetch_force = 1;
+        if (seq_case == 1 && cyc == r + 1) begin
+          fetch_force = 1;
+          // The reset acts from r+5. Beats and flushes wait until then, because a flush in r+1 to r+3 drops
+          // the lookup of r+1 and, naming an ID whose beat has gone, lets the drain end before the reset.
+          commit_hold = 1;
+          flush_hold = 1;
+        end
         if ((seq_case == 0 && t == 1) || (seq_case == 1 && cyc == r + 1) || (seq_case == 2 && cyc == r - 1)
             || (seq_case == 3 && cyc == r + 60) || (seq_case == 4 && t == 2)) begin
           axi_reset_left = 8;
           seq_go(3);
         end
       end
-      3: if (t > 20 && barrier_phase == BARRIER_IDLE && axi_reset_left == 0) begin
-        fetch_on = 1;
-        if (t > 200) begin
-          if (seq_case == 4 && n_barrier_requests != 4)
-            fail($sformatf("a barrier write dropped by the AXI reset was taken (%0d requests)", n_barrier_requests));
-          if (seq_case < 4 && n_barrier_requests != seq_case + 1)
-            fail($sformatf("barrier write before an AXI reset not taken (%0d requests)", n_barrier_requests));
-          seq_case++;
-          seq_go(seq_case > 4 ? 9 : 1);
+      3: begin
+        if (seq_case == 1 && flush_hold && (axi_acting_prev || t > 12)) begin
+          $display("AXI reset in a drain: request in cycle %0d, reset acting from cycle %0d in the %s phase, %0d AXI resets in drains",
+                   r + 1, cyc, barrier_phase_name(barrier_phase), n_barrier_axi_reset[BARRIER_DRAIN]);
+          commit_hold = 0;
+          flush_hold = 0;
+        end
+        if (t > 20 && barrier_phase == BARRIER_IDLE && axi_reset_left == 0) begin
+          fetch_on = 1;
+          if (t > 200) begin
+            if (seq_case == 4 && n_barrier_requests != 4)
+              fail($sformatf("a barrier write dropped by the AXI reset was taken (%0d requests)", n_barrier_requests));
+            if (seq_case < 4 && n_barrier_requests != seq_case + 1)
+              fail($sformatf("barrier write before an AXI reset not taken (%0d requests)", n_barrier_requests));
+            seq_case++;
+            seq_go(seq_case > 4 ? 9 : 1);
+          end
         end
       end
       default: ;
@@ -4610,6 +4730,7 @@
 
     if (check_on && d_commit_ready === 1'b1 && cyc - last_commit_cycle > 1500 && !commit_hold) fail("no commit for 1500 cycles");
     if (then_test != "" && (chain_waiting || cyc >= run_cycles) && cyc < watchdog_cycles && errors < 40) chain_step();
+    else if (scan_step_due() && (scan_state > 0 || cyc >= run_cycles) && cyc < watchdog_cycles && errors < 40) scan_step();
     else if (cyc >= run_cycles || cyc >= watchdog_cycles || errors >= 40) finish_run();
   endfunction
 
@@ -4806,6 +4927,8 @@
     directed_on = 0;
     script_state = 0;
     script_mark = 0;
+    scan_state = 0;
+    scan_mark = 0;
     direct_checks = 0;
     round_state = 0;
     round_count = 0;
