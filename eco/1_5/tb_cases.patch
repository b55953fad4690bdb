diff -ruN a/tb/bpu_tb.sv b/tb/bpu_tb.sv
--- a/tb/bpu_tb.sv
+++ b/tb/bpu_tb.sv
@@ -395,6 +395,7 @@
   bit barrier_accept;           // a lookup transferred at the last edge
   int pipe_last_accept;         // last lookup in the pipeline, by its accepting cycle
   bit barrier_random;           // random CTRL writes may set bit 2
+  bit ctrl_hold;                // random CTRL writes leave [3:0] alone
   bit barrier_offer;            // fetch offers a lookup in the first cycle after a barrier
   bit fetch_force;              // fetch offers a lookup in this cycle
   bit barrier_first_pending;    // the next prediction belongs to the first lookup after a barrier
@@ -1670,6 +1671,7 @@
     else if (r < 88) begin
       axi_write(12'(4 * rnd(9)), $urandom, 4'(rnd(16)));
       if (!barrier_random) axi_wq[axi_wq.size() - 1].data[2] = 1'b0;
+      if (ctrl_hold && axi_wq[axi_wq.size() - 1].addr == 12'h004) axi_wq[axi_wq.size() - 1].strb[0] = 1'b0;
     end
     else axi_write(12'(4 * (9 + rnd(1015))), $urandom, 4'hf);
   endfunction
@@ -2400,8 +2402,12 @@
     logic [63:0] meta;
     t = cyc - script_mark;
     case (script_state)
+      // The cases expect the shadow structures in use and the tagged tables searched, so CTRL is set to its
+      // reset value, which the random writes before them may have changed, and kept there.
       0: begin
         core_reset_left = 6;
+        ctrl_hold = 1;
+        axi_write(12'h004, 32'h0000_0003, 4'h1);
         script_go(1);
       end
 
@@ -2417,6 +2423,7 @@
         end
         if (core_release_cycle > script_mark && d_commit_ready === 1'b1) begin
           expect_value("cycles from the reset release to the first ready", cyc - core_release_cycle, 130);
+          expect_value("CTRL[3:0] at the first flush case", ctrl_now, 4'h3);
           script_flush(63, 7, 1);
           fetch_valid = 1;
           fetch_addr = block_at(FLUSH_BLOCKS, 0);
@@ -4260,7 +4267,9 @@
           end
         end else if (stall_phase == 3) begin
           stall_count++;
-          if (stall_count >= 3 && last_commit_cycle == t - 1) begin
+          // A flush that ended the stall may leave the drain only the next few beats, so the flush at the last
+          // committed ID follows the first beat while the drain runs.
+          if ((stall_count >= 3 || barrier_phase == BARRIER_DRAIN) && last_commit_cycle == t - 1) begin
             force_retire_flush = 1;
             retire_flush_pc = committed_next_pc;
             stall_phase = 0;
