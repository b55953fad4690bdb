diff -ruN a/tb/bpu_tb.sv b/tb/bpu_tb.sv
--- a/tb/bpu_tb.sv
+++ b/tb/bpu_tb.sv
@@ -433,6 +433,44 @@
   int seq_case;
   int seq_variant;
 
+  // CONTROL REGISTER AND BASE-TABLE MODE
+  string then_test;             // a second test that follows this one in the same run
+  int test_start;               // first cycle of the running test
+  bit chain_waiting;            // the first test is over and the block is going idle
+  int bready_pct;
+  int ctrl_edge;                // cycle w of the CTRL write in progress, 0 when none
+  logic [3:0] ctrl_value;
+  logic [3:0] ctrl_now;         // CTRL[3:0] as it stands in this cycle, bit 2 always 0
+  logic [3:0] ctrl_next;
+  bit ctrl_valid;               // known from the first AXI reset on
+  logic [3:0] ctrl_hist [256];
+  bit ctrl_known [256];
+  int ctrl_change_cycle;        // last cycle with the old CTRL of the last change
+  logic [7:0] rec_tag_hit [64]; // slots with a tagged match before the base_only mask, from the model
+  bit rec_base [64];            // base_only in the lookup's cycle n+3
+  int reset_ready_cycle;        // first cycle after the initialisation pass of the last core reset
+  bit sample_init [256];        // STATUS.init_busy of a drain or clear cycle
+  int mode_edge_cycle;          // last cycle with the old base_only of the last change, -1 when none
+  bit mode_edge_to;
+  bit mode_edge_reset;          // the change came from an AXI reset
+  bit mode_edge_old;            // the lookup compared in that cycle showed the old value
+  bit mode_edge_flow;           // a lookup was compared in that cycle
+  int n_base_predictions;       // predictions of lookups compared with base_only at 1
+  int n_base_masked;            // of them, with a tagged match at the predicted slot
+  int n_tagged;                 // predictions with a tagged provider
+  int n_base_flows [2];         // base_only writes with lookups compared in the cycles before and after, by new value
+  int n_base_edges [2];         // of them, with a tagged match in both that shows the value used
+  int n_base_reset_edges;       // the same for the return to 0 by an AXI reset
+  int n_base_allocs;            // allocations from beats of lookups made with base_only at 1
+  int n_base_shadow_edges;      // lookups with n+2 in the cycle of a 0x3 to 0x9 write, base counter from the shadow buffer
+  int n_ctrl_reads;             // CTRL reads checked on all 32 bits
+  int n_ctrl_reads_base;        // of them with bit 3 set
+  int n_ctrl_read_at_write;     // reads that sampled the cycle of a write that changed CTRL
+  int n_init_drain_samples;     // STATUS read in the drain of a request made during the initialisation pass
+  int n_clear_init_samples;     // STATUS read in a clear cycle, init_busy checked
+  int n_mode_writes;            // base_only writes in the traffic
+  int case_mark [string];       // cycles at which the directed cases were reached
+
   // WORKLOAD SEEDS
   localparam int WORKLOAD_SEEDS = 4;
   localparam int WORKLOAD_CYCLES = 1200;
@@ -1158,6 +1196,7 @@
     rec_pslot[id] = d_pred_slot;
     rec_ptarget[id] = d_pred_target;
     rec_meta[id] = d_pred_meta;
+    check_base_mode(id);
     if (barrier_first_pending) begin
       barrier_first_pending = 0;
       if (id != 0 || d_pred_meta[60] !== 1'b1)
@@ -1457,6 +1496,9 @@
           commit_meta = rec_meta[id];
           n_branch_commits++;
           expect_commit_writes(cyc + 2, commit_addr, commit_slot, commit_cond, commit_taken, commit_target, commit_meta);
+          if (rec_base[id] && commit_cond && commit_meta[37:35] != 3'd0
+              && ((commit_meta[3] && commit_meta[2:0] == commit_slot) ? commit_meta[8] != commit_taken : commit_taken))
+            n_base_allocs++;
         end else begin
           commit_branch = 0;
         end
@@ -1657,6 +1699,7 @@
       if (hs_ar) r_sample_cycle = cyc + 2;
       if (w_busy && !(aw_sent && w_sent) && (aw_sent || hs_aw) && (w_sent || hs_w) && barrier_write(w_cur))
         barrier_write_edge = cyc + 2;
+      note_ctrl_write();
       hs_r = s_axi_rready && d_s_axi_rvalid === 1'b1;
       hs_bresp = d_s_axi_bresp;
       hs_rresp = d_s_axi_rresp;
@@ -1717,7 +1760,7 @@
         end
       end
     end
-    s_axi_bready = chance(75) && axi_reset_left == 0;
+    s_axi_bready = chance(bready_pct) && axi_reset_left == 0;
     s_axi_awprot = 3'(rnd(8));
 
     // read channel
@@ -1733,6 +1776,7 @@
           if (r_cur.expect_zero && r_zero_ok && hs_rdata != 0)
             fail($sformatf("counter %03h reads %0d during core reset", r_cur.addr, hs_rdata));
           if (r_cur.addr == 12'h008) check_status_sample(hs_rdata);
+          if (r_cur.addr == 12'h004) check_ctrl_read(hs_rdata);
           if (r_cur.check_mask != 0) begin
             direct_checks++;
             if ((hs_rdata & r_cur.check_mask) != r_cur.check_value)
@@ -1768,6 +1812,129 @@
     if (axi_wq.size() == 0 && axi_rq.size() == 0 && chance(axi_pct)) axi_random_op();
   endfunction
 
+  // CONTROL REGISTER
+  // The bench follows CTRL[3:0] from the write edges that its master sees and from the AXI reset, and
+  // holds the model to it, so that every CTRL read is checked on all 32 bits against the cycle it samples.
+  function automatic bit ctrl_write(axi_write_t w);
+    return w.addr[11:2] == 10'h001 && w.strb[0];
+  endfunction
+
+  // The address and data that transfer at the edge ending this cycle complete a CTRL write. An AXI reset
+  // that starts in this cycle comes too late to drop it, so the reset notes the write before abandoning it.
+  function automatic void note_ctrl_write();
+    bit aw_now;
+    bit w_now;
+    aw_now = s_axi_awvalid && d_s_axi_awready === 1'b1;
+    w_now = s_axi_wvalid && d_s_axi_wready === 1'b1;
+    if (d_s_axi_phase === 1'b1 && w_busy && !(aw_sent && w_sent) && (aw_sent || aw_now) && (w_sent || w_now)
+        && ctrl_write(w_cur)) begin
+      ctrl_edge = cyc + 2;
+      ctrl_value = w_cur.data[3:0];
+    end
+  endfunction
+
+  function automatic void ctrl_track();
+    logic [3:0] model_ctrl;
+    ctrl_now = ctrl_next;
+    ctrl_hist[cyc % 256] = ctrl_now;
+    ctrl_known[cyc % 256] = ctrl_valid && check_on;
+    if (ctrl_valid && check_on) begin
+      model_ctrl = {model.base_only, 1'b0, model.shadow_en, model.predict_en};
+      if (model_ctrl !== ctrl_now) fail($sformatf("model CTRL[3:0] %4b, the bench expects %4b", model_ctrl, ctrl_now));
+    end
+
+    // the register that the edge ending this cycle leaves
+    if (model.axi_rst === 1'b1 && model.axi_edge === 1'b1) begin
+      ctrl_next = 4'b0011;
+      ctrl_valid = 1;
+    end else if (ctrl_edge == cyc && model.axi_rst === 1'b0) begin
+      ctrl_next = {ctrl_value[3], 1'b0, ctrl_value[1:0]};
+    end
+    if (ctrl_next != ctrl_now) ctrl_change_cycle = cyc;
+    if (ctrl_next[3] != ctrl_now[3] && ctrl_valid) begin
+      mode_edge_cycle = cyc;
+      mode_edge_to = ctrl_next[3];
+      mode_edge_reset = model.axi_rst === 1'b1;
+      mode_edge_old = 0;
+      mode_edge_flow = 0;
+    end
+    if (ctrl_edge > 0 && cyc >= ctrl_edge) ctrl_edge = 0;
+  endfunction
+
+  function automatic void check_ctrl_read(logic [31:0] data);
+    int s;
+    logic [31:0] expect_word;
+    s = r_sample_cycle;
+    if (s <= 0 || cyc - s > 200 || !ctrl_known[s % 256]) return;
+    expect_word = {28'd0, ctrl_hist[s % 256]};
+    n_ctrl_reads++;
+    if (expect_word[3]) n_ctrl_reads_base++;
+    if (s == ctrl_change_cycle) n_ctrl_read_at_write++;
+    if (data !== expect_word) fail($sformatf("CTRL reads %08h for cycle %0d, expected %08h", data, s, expect_word));
+  endfunction
+
+  // BASE-TABLE MODE
+  // The model reports which slots matched a tagged table before the mask, in the lookup's n+4.
+  function automatic void note_compare();
+    if (model.stage_slots.hashed.lookup.valid === 1'b1)
+      rec_tag_hit[model.stage_slots.hashed.lookup.id] = model.stage_slots.tag_hit;
+  endfunction
+
+  // A prediction in cycle p compared its tags in p-2, searched the shadow buffer in p-3 and was formed in
+  // p-1, so each field is checked against CTRL as it stood in its own cycle.
+  function automatic void check_base_mode(int id);
+    logic [63:0] m;
+    bit masked_hit;
+    int p;
+    p = cyc;
+    m = d_pred_meta;
+    rec_base[id] = 0;
+    if (!ctrl_known[(p - 2) % 256] || !ctrl_known[(p - 3) % 256]) return;
+    rec_base[id] = ctrl_hist[(p - 2) % 256][3];
+    masked_hit = rec_tag_hit[id][d_pred_slot];
+    if (ctrl_known[(p - 1) % 256] && !ctrl_hist[(p - 1) % 256][0] && (d_pred_taken !== 1'b0 || d_pred_slot !== 3'd7))
+      fail($sformatf("prediction taken %0b at slot %0d with predict_en at 0", d_pred_taken, d_pred_slot));
+    if (rec_base[id]) begin
+      n_base_predictions++;
+      if (masked_hit) n_base_masked++;
+      if (m[12:10] != 3'd0 || m[63:61] != 3'd0 || m[19:13] != 7'd0 || m[28:20] != 9'd0 || m[33:32] != 2'd0)
+        fail($sformatf("ID %0d with base_only: provider %0d index %0h tag %0h useful %0d alternate %0d", id, m[12:10],
+                       m[19:13], m[28:20], m[33:32], m[63:61]));
+      if (m[31:29] != {1'b0, m[55:54]} || m[34] != m[55])
+        fail($sformatf("ID %0d with base_only: provider counter %0d, alternate prediction %0b, base counter %0d", id,
+                       m[31:29], m[34], m[55:54]));
+      if (!ctrl_hist[(p - 3) % 256][1] && m[56]) fail($sformatf("ID %0d: base counter from the shadow buffer with shadow_en at 0", id));
+    end else if (m[12:10] != 3'd0) begin
+      n_tagged++;
+    end
+
+    // the last lookup with the old value and the first with the new one, around one change
+    if (mode_edge_cycle > 0 && p - 2 == mode_edge_cycle) begin
+      mode_edge_flow = 1;
+      mode_edge_old = mode_edge_to ? m[12:10] != 3'd0 : masked_hit;
+    end
+    if (mode_edge_cycle > 0 && p - 3 == mode_edge_cycle) begin
+      if (mode_edge_flow && !mode_edge_reset) n_base_flows[mode_edge_to]++;
+      if (mode_edge_old && (mode_edge_to ? masked_hit : m[12:10] != 3'd0)) begin
+        if (mode_edge_reset) n_base_reset_edges++;
+        else n_base_edges[mode_edge_to]++;
+      end
+      // shadow_en and base_only written together: n+2 in the write's cycle searched with the old shadow_en
+      if (!mode_edge_reset && mode_edge_to && ctrl_hist[(p - 3) % 256][1] && !ctrl_hist[(p - 2) % 256][1] && m[56] && m[12:10] == 3'd0)
+        n_base_shadow_edges++;
+    end
+  endfunction
+
+  function automatic void ctrl_write_now(logic [31:0] data, logic [3:0] strb);
+    axi_write_t w;
+    w.addr = 12'h004;
+    w.data = data;
+    w.strb = strb;
+    w.aw_delay = 0;
+    w.w_delay = 0;
+    axi_wq.push_back(w);
+  endfunction
+
   // PREDICTOR BARRIER
   function automatic bit barrier_write(axi_write_t w);
     return w.addr[11:2] == 10'h001 && w.strb[0] && w.data[2];
@@ -1993,6 +2160,7 @@
       default: if (n_barriers > 0 && cyc == barrier_drain_end + 130) kind = SAMPLE_AFTER;
     endcase
     sample_kind[cyc % 256] = kind;
+    sample_init[cyc % 256] = cyc < reset_ready_cycle;
     sample_busy[cyc % 256] = barrier_busy_phase(barrier_phase);
     sample_known[cyc % 256] = check_on && !acting && rst_driven[0] && rst_n;
 
@@ -2053,6 +2221,13 @@
       fail($sformatf("STATUS[2:0] %0b in the first cycle after a barrier", data[2:0]));
     if (kind == SAMPLE_CLEAR && data[1] !== 1'b0)
       fail("STATUS.core_reset set in a barrier's clear");
+    // in the drain and the clear cycle init_busy follows the initialisation pass of the last core reset
+    if (kind == SAMPLE_DRAIN || kind == SAMPLE_CLEAR) begin
+      if (data[0] !== sample_init[s % 256])
+        fail($sformatf("STATUS.init_busy %0b in cycle %0d of a barrier's %s", data[0], s, kind == SAMPLE_DRAIN ? "drain" : "clear"));
+      if (kind == SAMPLE_DRAIN && sample_init[s % 256]) n_init_drain_samples++;
+      if (kind == SAMPLE_CLEAR) n_clear_init_samples++;
+    end
   endfunction
 
   function automatic void barrier_summary();
@@ -2205,6 +2380,9 @@
     script_commit_id = 0;
     script_flush_now = 0;
     if (test == "flush_race") flush_script();
+    else if (test == "base_only") mode_script();
+    else if (test == "base_reset") reset_script();
+    else if (test == "barrier_meet") meet_script();
     else shadow_script();
     advance_port_view(script_commit_now, script_commit_id, script_flush_now, int'(flush_id));
   endfunction
@@ -2806,6 +2984,603 @@
     endcase
   endfunction
 
+  // BASE-TABLE AND BARRIER CASES
+  // The zero-tag block matches every tagged table while the tables hold zero and the history is zero, so a
+  // stream of its lookups shows the compare cycle of each change of base_only.
+  localparam logic [42:0] MEET_BLOCKS = 43'h3F_4000;
+  localparam logic [42:0] SHADOW_BLOCK = 43'h3F_8123;   // tags other than zero at a zero history
+  localparam logic [47:0] ZERO_TAG_ADDR = {ZERO_TAG_BLOCK, 5'd0};
+
+  int stream_id [64];           // ID of the stream lookup accepted in a cycle
+  int script_variant;
+  int script_count [string];    // counts taken when a case starts
+
+  function automatic void zero_stream();
+    if (rst_n && core_reset_left == 0) void'(script_lookup("zero", ZERO_TAG_ADDR, 0));
+    if (order.size() > 0 && rec_arrived[order[0]]) script_commit(order[0], 0, 7, 0, 0, 0);
+  endfunction
+
+  // Every ID has had its prediction and its beat.
+  function automatic bit script_idle();
+    return order.size() == 0 && pred_exp.size() == 0 && axi_idle();
+  endfunction
+
+  function automatic void case_reached(string name);
+    case_mark[name] = cyc;
+  endfunction
+
+  // First cycle with the AXI readies high after an AXI reset: a write offered from the release on
+  // transfers at the axi_clk edge that ends this axi_clk cycle.
+  function automatic int first_axi_handshake(int ready_cycle);
+    return (d_s_axi_phase === 1'b1) ? ready_cycle : ready_cycle + 1;
+  endfunction
+
+  function automatic void mode_script();
+    int t;
+    int w;
+    logic [63:0] meta;
+    t = cyc - script_mark;
+    case (script_state)
+      0: begin
+        core_reset_left = 6;
+        script_go(1);
+      end
+      1: if (core_release_cycle > script_mark && d_commit_ready === 1'b1 && core_quiet) script_go(2);
+
+      // CTRL on all 32 bits: [31:4] read 0 and ignore writes, and only byte lane 0 writes [3:0]
+      2: begin
+        zero_stream();
+        if (t >= 2 && axi_idle()) begin
+          case (script_slot)
+            0: axi_read_expect(12'h004, 32'hffff_ffff, 32'h0000_0003);
+            1: ctrl_write_now(32'hffff_fffb, 4'hf);
+            2: axi_read_expect(12'h004, 32'hffff_ffff, 32'h0000_000b);
+            3: ctrl_write_now(32'h0000_0000, 4'he);
+            4: axi_read_expect(12'h004, 32'hffff_ffff, 32'h0000_000b);
+            5: ctrl_write_now(32'h0000_0008, 4'h1);
+            6: axi_read_expect(12'h004, 32'hffff_ffff, 32'h0000_0008);
+            7: ctrl_write_now(32'h0000_000a, 4'h1);
+            8: axi_read_expect(12'h004, 32'hffff_ffff, 32'h0000_000a);
+            9: ctrl_write_now(32'h0000_0009, 4'h1);
+            10: axi_read_expect(12'h004, 32'hffff_ffff, 32'h0000_0009);
+            11: ctrl_write_now(32'hffff_fff1, 4'h1);
+            12: axi_read_expect(12'h004, 32'hffff_ffff, 32'h0000_0001);
+            13: ctrl_write_now(32'h0000_0003, 4'h3);
+            14: axi_read_expect(12'h004, 32'hffff_ffff, 32'h0000_0003);
+            default: ;
+          endcase
+          script_slot++;
+          if (script_slot > 15) begin
+            case_reached("ctrl_bits");
+            script_go(3);
+          end
+        end
+      end
+
+      // a barrier and base_only in one write: the first lookup after the barrier misses in the cleared tables
+      3: begin
+        if (order.size() > 0 && rec_arrived[order[0]]) script_commit(order[0], 0, 7, 0, 0, 0);
+        if (t > 4 && script_idle()) begin
+          barrier_request(2'b11);
+          axi_wq[axi_wq.size() - 1].data[3] = 1'b1;
+          script_count["barriers"] = n_barriers;
+          script_go(4);
+        end
+      end
+      4: if (n_barriers > script_count["barriers"] && cyc == barrier_drain_end + 130) begin
+        barrier_offer = 0;
+        script_must_lookup("after_barrier", ZERO_TAG_ADDR, 1);
+        script_go(5);
+      end
+      5: if (script_arrived("after_barrier")) begin
+        meta = script_meta("after_barrier");
+        expect_value("first lookup after a barrier written with base_only: ID, provider, alternate, tagged match",
+                     {script_ids["after_barrier"], meta[12:10], meta[63:61], rec_tag_hit[script_ids["after_barrier"]][7]},
+                     {32'd0, 3'd0, 3'd0, 1'b1});
+        script_commit(script_ids["after_barrier"], 0, 7, 0, 0, 0);
+        axi_read_expect(12'h004, 32'hffff_ffff, 32'h0000_000b);
+        script_go(6);
+      end
+      6: begin
+        if (t == 1) ctrl_write_now(32'h0000_0003, 4'h1);
+        if (t > 1 && script_idle() && axi_wq.size() == 0 && ctrl_now == 4'h3) script_go(30);
+      end
+      30: if (t > 4) begin
+        script_must_lookup("after_clear", ZERO_TAG_ADDR, 1);
+        script_go(7);
+      end
+      7: if (script_arrived("after_clear")) begin
+        meta = script_meta("after_clear");
+        expect_value("the same lookup with base_only cleared: provider, alternate", {meta[12:10], meta[63:61]}, {3'd4, 3'd3});
+        script_commit(script_ids["after_clear"], 0, 7, 0, 0, 0);
+        case_reached("barrier_with_base_only");
+        script_count["edges0"] = n_base_edges[0];
+        script_count["edges1"] = n_base_edges[1];
+        script_go(8);
+      end
+
+      // set and cleared in a stream of one lookup a cycle
+      8: begin
+        if (t < 100) zero_stream();
+        else if (order.size() > 0 && rec_arrived[order[0]]) script_commit(order[0], 0, 7, 0, 0, 0);
+        if (t == 10) ctrl_write_now(32'h0000_000b, 4'h1);
+        if (t == 60) ctrl_write_now(32'h0000_0003, 4'h1);
+        if (t >= 110 && script_idle()) begin
+          expect_value("base_only set and cleared in a stream, seen by the last old and the first new lookup",
+                       {n_base_edges[1] - script_count["edges1"], n_base_edges[0] - script_count["edges0"]}, {32'd1, 32'd1});
+          case_reached("stream_edges");
+          script_go(9);
+        end
+      end
+
+      // a read that samples the write's own edge returns the old value
+      9: if (t > 2 && axi_idle() && d_s_axi_phase === 1'b0) begin
+        script_count["read_at_write"] = n_ctrl_read_at_write;
+        ctrl_write_now(32'h0000_000b, 4'h1);
+        axi_read_expect(12'h004, 32'hffff_ffff, 32'h0000_0003);
+        script_go(10);
+      end
+      10: if (t > 2 && axi_idle()) begin
+        expect_value("CTRL reads that sampled the write's edge", n_ctrl_read_at_write - script_count["read_at_write"], 1);
+        axi_read_expect(12'h004, 32'hffff_ffff, 32'h0000_000b);
+        case_reached("read_at_write");
+        script_go(20);
+      end
+
+      // base_only set and shadow_en cleared by one write, while the shadow buffer holds a base counter of the
+      // block: the lookup whose n+2 is the write's cycle takes that counter, the next one the macro's
+      20: if (axi_idle()) begin
+        script_must_lookup("shadow_first", {SHADOW_BLOCK, 5'd0}, 1);
+        script_go(21);
+      end
+      21: if (script_arrived("shadow_first")) begin
+        script_commit(script_ids["shadow_first"], 1, 2, 1, 1, block_at(SHADOW_BLOCK, 5));
+        script_go(22);
+      end
+      22: if (t == 4) begin
+        script_must_lookup("shadow_known", {SHADOW_BLOCK, 5'd0}, 1);
+        script_go(23);
+      end
+      23: if (script_arrived("shadow_known")) begin
+        meta = script_meta("shadow_known");
+        expect_value("block known at slot 2 with base_only: known, slot, provider, base counter",
+                     {meta[3], meta[2:0], meta[12:10], meta[55:54]}, {1'b1, 3'd2, 3'd0, 2'd0});
+        script_exe("shadow_known", 2, 1, 1, block_at(SHADOW_BLOCK, 5));
+        script_go(24);
+      end
+      24: if (t == 4) begin
+        ctrl_write_now(32'h0000_0003, 4'h1);
+        script_go(25);
+      end
+      25: if (t > 4 && axi_idle() && ctrl_now == 4'h3) begin
+        script_edge = 0;
+        foreach (stream_id[i]) stream_id[i] = -1;
+        script_go(26);
+      end
+      26: begin
+        if (script_lookup("shadow", {SHADOW_BLOCK, 5'd0}, 0)) stream_id[cyc % 64] = script_ids["shadow"];
+        if (t == 6) ctrl_write_now(32'h0000_0009, 4'h1);
+        if (script_edge == 0 && ctrl_edge > 0) script_edge = ctrl_edge;
+        w = script_edge;
+        if (w > 0 && cyc == w + 5) begin
+          meta = rec_meta[stream_id[(w - 3) % 64]];
+          expect_value("lookup compared in the write's cycle: provider", meta[12:10], 1);
+          meta = rec_meta[stream_id[(w - 2) % 64]];
+          expect_value("lookup searched in the write's cycle: provider, counter from the shadow buffer, base counter",
+                       {meta[12:10], meta[56], meta[55:54]}, {3'd0, 1'b1, 2'd1});
+          meta = rec_meta[stream_id[(w - 1) % 64]];
+          expect_value("next lookup: provider, counter from the shadow buffer, base counter",
+                       {meta[12:10], meta[56], meta[55:54]}, {3'd0, 1'b0, 2'd0});
+          case_reached("shadow_and_base_only");
+          script_go(27);
+        end
+      end
+      27: if (pred_exp.size() == 0) begin
+        script_commit(next_id == 0 ? 63 : next_id - 1, 0, 7, 0, 0, 0);
+        ctrl_write_now(32'h0000_0003, 4'h1);
+        script_go(28);
+      end
+      28: if (t > 4 && axi_idle()) begin
+        case_reached("base_only");
+        $display("directed base-table cases: %0d direct checks", direct_checks);
+        run_cycles = cyc + 5;
+        script_go(99);
+      end
+      default: ;
+    endcase
+  endfunction
+
+  function automatic void reset_script();
+    int t;
+    logic [63:0] meta;
+    t = cyc - script_mark;
+    case (script_state)
+      0: if (core_release_cycle > script_mark && d_commit_ready === 1'b1 && core_quiet) script_go(1);
+
+      // set in a stream, then a core reset with lookups in flight, which leaves it set
+      1: begin
+        zero_stream();
+        if (t == 10) ctrl_write_now(32'h0000_000b, 4'h1);
+        if (t == 40) begin
+          expect_value("base_only before the core reset", ctrl_now, 4'hb);
+          core_reset_left = 8;
+          script_go(2);
+        end
+      end
+      2: begin
+        if (t == 4) axi_read_expect(12'h004, 32'hffff_ffff, 32'h0000_000b);
+        if (core_release_cycle > script_mark && d_commit_ready === 1'b1 && core_quiet && axi_idle()) begin
+          script_count["base"] = n_base_predictions;
+          script_go(3);
+        end
+      end
+      3: begin
+        if (t < 30) zero_stream();
+        else if (order.size() > 0 && rec_arrived[order[0]]) script_commit(order[0], 0, 7, 0, 0, 0);
+        if (t > 30 && script_idle()) begin
+          expect_value("predictions with base_only after a core reset", n_base_predictions - script_count["base"] >= 20, 1);
+          case_reached("core_reset_keeps");
+          script_go(4);
+        end
+      end
+
+      // cleared by a write that takes effect at the edge ending the first cycle out of a core reset
+      // The release comes two cycles after core_reset_left reads 1 here, and the first cycle out of reset
+      // two cycles later. The write is offered so that it takes effect at the first axi_clk edge that ends a
+      // cycle out of reset.
+      4: begin
+        core_reset_left = 8;
+        script_slot = 0;
+        script_go(5);
+      end
+      5: begin
+        if (core_reset_left == 1 && script_slot == 0) script_slot = (d_s_axi_phase === 1'b1) ? cyc + 1 : cyc + 2;
+        if (script_slot > 0 && cyc == script_slot) ctrl_write_now(32'h0000_0003, 4'h1);
+        if (script_slot > 0 && cyc == script_slot + 2) begin
+          expect_value("CTRL write edge in the first cycle out of the core reset, or the next",
+                       ctrl_edge - core_release_cycle == 2 || ctrl_edge - core_release_cycle == 3, 1);
+        end
+        if (script_slot > 0 && cyc > script_slot + 2 && d_commit_ready === 1'b1 && core_quiet) begin
+          script_count["first"] = next_id;
+          script_go(6);
+        end
+      end
+      6: begin
+        if (t < 30) zero_stream();
+        else if (order.size() > 0 && rec_arrived[order[0]]) script_commit(order[0], 0, 7, 0, 0, 0);
+        if (t == 10) begin
+          meta = rec_meta[script_count["first"]];
+          expect_value("first lookup after a write in the first cycle out of a core reset: prediction, provider",
+                       {rec_arrived[script_count["first"]], meta[12:10]}, {1'b1, 3'd4});
+        end
+        if (t > 30 && script_idle()) begin
+          case_reached("write_after_core_reset");
+          script_count["reset_edges"] = n_base_reset_edges;
+          script_count["edges1"] = n_base_edges[1];
+          script_go(7);
+        end
+      end
+
+      // An AXI reset with lookups in flight returns base_only to 0 at edge A+2, and a write offered from the
+      // release on transfers at the first edge that the readies allow.
+      7: begin
+        zero_stream();
+        if (t == 5) ctrl_write_now(32'h0000_000b, 4'h1);
+        if (t == 40) begin
+          expect_value("base_only before the AXI reset", ctrl_now, 4'hb);
+          axi_reset_left = 8;
+          // axi_rst_n falls in the next cycle, edge A ends that cycle or the one after, and A+2 four cycles later
+          script_edge = ((d_s_axi_phase === 1'b0) ? cyc + 1 : cyc + 2) + 4;
+          script_slot = 0;
+        end
+        if (t == 41) ctrl_write_now(32'h0000_000b, 4'h1);
+        if (t == 50) script_count["reset_edge"] = mode_edge_cycle;
+        if (t > 41 && axi_reset_left == 0 && script_slot == 0 && d_s_axi_awready === 1'b1) script_slot = first_axi_handshake(cyc);
+        if (script_slot > 0 && cyc == script_slot + 1)
+          expect_value("CTRL write edge from the first cycle with the AXI readies high", ctrl_edge - script_slot, 2);
+        if (t == 120) begin
+          expect_value("last cycle with base_only at 1, from edge A", script_count["reset_edge"] - script_edge, 0);
+          expect_value("AXI reset edges seen by the last old and the first new lookup",
+                       n_base_reset_edges - script_count["reset_edges"], 1);
+          expect_value("base_only set before and after the AXI reset, seen by both neighbours", n_base_edges[1] - script_count["edges1"], 2);
+          expect_value("base_only after the write that followed the AXI reset", ctrl_now, 4'hb);
+          script_go(8);
+        end
+      end
+      8: begin
+        if (order.size() > 0 && rec_arrived[order[0]]) script_commit(order[0], 0, 7, 0, 0, 0);
+        if (script_idle()) begin
+          case_reached("axi_reset");
+          script_go(9);
+        end
+      end
+
+      // both resets together return CTRL to 0x3
+      9: begin
+        core_reset_left = 8;
+        axi_reset_left = 8;
+        script_go(10);
+      end
+      10: if (core_release_cycle > script_mark && d_commit_ready === 1'b1 && core_quiet) begin
+        axi_read_expect(12'h004, 32'hffff_ffff, 32'h0000_0003);
+        script_count["first"] = next_id;
+        script_go(11);
+      end
+      11: begin
+        if (t < 20) zero_stream();
+        else if (order.size() > 0 && rec_arrived[order[0]]) script_commit(order[0], 0, 7, 0, 0, 0);
+        if (t == 10) begin
+          meta = rec_meta[script_count["first"]];
+          expect_value("first lookup after both resets: prediction, provider", {rec_arrived[script_count["first"]], meta[12:10]},
+                       {1'b1, 3'd4});
+        end
+        if (t > 20 && script_idle()) begin
+          case_reached("joint_reset");
+          ctrl_write_now(32'h0000_000b, 4'h1);
+          script_go(12);
+        end
+      end
+
+      // both resets together again, with a write offered from the release
+      12: if (axi_idle() && ctrl_now == 4'hb) begin
+        core_reset_left = 8;
+        axi_reset_left = 8;
+        script_slot = 0;
+        script_go(13);
+      end
+      13: begin
+        if (t == 1) ctrl_write_now(32'h0000_000b, 4'h1);
+        if (t > 1 && axi_reset_left == 0 && script_slot == 0 && d_s_axi_awready === 1'b1) script_slot = first_axi_handshake(cyc);
+        if (script_slot > 0 && cyc == script_slot + 1)
+          expect_value("CTRL write edge from the first cycle with the AXI readies high after both resets", ctrl_edge - script_slot, 2);
+        if (script_slot > 0 && cyc > script_slot + 2 && d_commit_ready === 1'b1 && core_quiet) begin
+          axi_read_expect(12'h004, 32'hffff_ffff, 32'h0000_000b);
+          script_count["first"] = next_id;
+          script_go(14);
+        end
+      end
+      14: begin
+        if (t < 20) zero_stream();
+        else if (order.size() > 0 && rec_arrived[order[0]]) script_commit(order[0], 0, 7, 0, 0, 0);
+        if (t == 10) begin
+          meta = rec_meta[script_count["first"]];
+          expect_value("first lookup after a write that followed both resets: prediction, provider, tagged match",
+                       {rec_arrived[script_count["first"]], meta[12:10], rec_tag_hit[script_count["first"]][7]}, {1'b1, 3'd0, 1'b1});
+        end
+        if (t > 20 && script_idle()) begin
+          ctrl_write_now(32'h0000_0003, 4'h1);
+          case_reached("write_after_joint_reset");
+          script_go(15);
+        end
+      end
+      15: if (t > 4 && axi_idle()) begin
+        case_reached("base_reset");
+        $display("directed reset cases: %0d direct checks", direct_checks);
+        run_cycles = cyc + 5;
+        script_go(99);
+      end
+      default: ;
+    endcase
+  endfunction
+
+  function automatic void meet_script();
+    int t;
+    logic [63:0] meta;
+    t = cyc - script_mark;
+    case (script_state)
+      0: if (core_release_cycle > script_mark && d_commit_ready === 1'b1 && core_quiet) script_go(1);
+
+      // A second request whose request cycle is the clear cycle of the first. The beat of the youngest
+      // on-path ID in r+4 ends the drain in r+6, the earliest edge of a second write.
+      1: begin
+        script_must_lookup("q0", block_at(MEET_BLOCKS, 0), 1);
+        script_go(2);
+      end
+      2: if (script_arrived("q0") && t > 2 && axi_idle() && d_s_axi_phase === 1'b0) begin
+        meta = script_meta("q0");
+        expect_value("on-path flag of q0", meta[60], 1);
+        bready_pct = 100;
+        barrier_request(2'b11);
+        barrier_request(2'b11);
+        script_edge = cyc + 3;
+        script_count["ignored"] = n_ignored_in[BARRIER_CLEAR];
+        script_count["requests"] = n_barrier_requests;
+        script_count["barriers"] = n_barriers;
+        script_go(3);
+      end
+      3: begin
+        if (cyc == script_edge + 4) script_commit(script_ids["q0"], 0, 7, 0, 0, 0);
+        if (barrier_phase == BARRIER_REFILL) begin
+          expect_value("drain end after the beat in r+4", barrier_drain_end - script_edge, 6);
+          expect_value("second requests ignored in the clear cycle", n_ignored_in[BARRIER_CLEAR] - script_count["ignored"], 1);
+          script_go(4);
+        end
+      end
+      4: if (n_barriers > script_count["barriers"] && cyc == barrier_drain_end + 130) begin
+        barrier_offer = 0;
+        bready_pct = 75;
+        script_must_lookup("q1", block_at(MEET_BLOCKS, 2), 1);
+        expect_value("barriers taken for the two requests", n_barrier_requests - script_count["requests"], 1);
+        axi_read_expect(12'h008, 32'h0000_0007, 32'h0);
+        case_reached("second_request_in_clear");
+        script_go(5);
+      end
+
+      // the clear cycle read outside the initialisation pass: the beat in r+3 ends the drain in r+5
+      5: if (script_arrived("q1") && t > 2 && axi_idle() && d_s_axi_phase === 1'b0) begin
+        barrier_request(2'b11);
+        script_edge = cyc + 3;
+        script_count["clear"] = n_clear_init_samples;
+        script_count["barriers"] = n_barriers;
+        script_go(6);
+      end
+      6: begin
+        if (cyc == script_edge + 3) begin
+          script_commit(script_ids["q1"], 0, 7, 0, 0, 0);
+          axi_read(12'h008);
+        end
+        if (barrier_phase == BARRIER_REFILL && cyc == barrier_drain_end + 2)
+          expect_value("drain end after the beat in r+3", barrier_drain_end - script_edge, 5);
+        if (n_barriers > script_count["barriers"] && cyc == barrier_drain_end + 130) begin
+          barrier_offer = 0;
+          script_go(7);
+        end
+      end
+      7: if (axi_idle()) begin
+        expect_value("STATUS reads of a clear cycle", n_clear_init_samples - script_count["clear"], 1);
+        case_reached("clear_outside_init");
+        script_count["drain"] = n_init_drain_samples;
+        script_count["refill"] = n_status_samples[SAMPLE_REFILL_FIRST];
+        script_variant = 0;
+        script_go(8);
+      end
+
+      // Requests in the initialisation pass after a core reset, STATUS read in the drain (r+2) and in the
+      // first refill cycle (r+4). The clear cycle r+3 ends no axi_clk edge, so no read samples it.
+      8: begin
+        core_reset_left = 6;
+        script_go(9);
+      end
+      9: if (core_release_cycle > script_mark && cyc >= core_release_cycle + 30 && axi_idle() && d_s_axi_phase === 1'b0) begin
+        barrier_request(2'b11);
+        script_edge = cyc + 3;
+        script_count["barriers"] = n_barriers;
+        script_go(10);
+      end
+      10: begin
+        if (cyc == script_edge - 1 + 2 * script_variant) axi_read(12'h008);
+        if (n_barriers > script_count["barriers"] && cyc == barrier_drain_end + 130) begin
+          barrier_offer = 0;
+          script_variant++;
+          script_go(script_variant < 2 ? 8 : 11);
+        end
+      end
+      11: if (axi_idle()) begin
+        expect_value("STATUS reads in drains of the initialisation pass", n_init_drain_samples - script_count["drain"], 1);
+        expect_value("STATUS reads in first refill cycles", n_status_samples[SAMPLE_REFILL_FIRST] - script_count["refill"], 1);
+        case_reached("requests_in_init");
+        case_reached("barrier_meet");
+        $display("directed barrier cases: %0d direct checks", direct_checks);
+        run_cycles = cyc + 5;
+        script_go(99);
+      end
+      default: ;
+    endcase
+  endfunction
+
+  // BASE-TABLE MODE IN TRAFFIC
+  // base_only is set and cleared at random moments of the wrong-path traffic. Some writes change an
+  // enable as well, and some of those that set base_only clear shadow_en with it (0x3 to 0x9).
+  function automatic void base_only_traffic();
+    logic [3:0] value;
+    if (directed_on) return;
+    case (seq_state)
+      0: if (core_quiet && d_commit_ready === 1'b1) begin
+        seq_variant = 400 + rnd(200);
+        seq_go(1);
+      end
+      1: if (cyc - seq_mark >= seq_variant && axi_idle()) begin
+        value = ctrl_now ^ 4'b1000;
+        value[1:0] = 2'b11;
+        if (value[3] && seq_case % 4 == 1) value[1] = 1'b0;
+        if (seq_case % 7 == 5) value[1:0] = 2'(rnd(4));
+        axi_write(12'h004, {28'd0, value}, 4'h1);
+        n_mode_writes++;
+        seq_case++;
+        seq_variant = 30 + rnd(150);
+        seq_go(seq_case >= 40 ? 2 : 1);
+      end
+      2: if (cyc - seq_mark > 300 && axi_idle()) begin
+        directed_on = 1;
+        script_go(0);
+      end
+      default: ;
+    endcase
+  endfunction
+
+  // RUNS OF TWO TESTS
+  // The sign-off takes twelve runs at most, so a run may go on with a second test (+then=NAME). The first
+  // test's cases are judged when it ends, and both resets then start the second one as at power-on.
+  function automatic void chain_step();
+    if (!chain_waiting) begin
+      chain_waiting = 1;
+      fetch_on = 0;
+      axi_pct = 0;
+      barrier_random = 0;
+      run_cycles = cyc + 3000;
+      return;
+    end
+    if (!axi_idle() || barrier_phase != BARRIER_IDLE || barrier_write_queued || core_reset_left > 0 || axi_reset_left > 0
+        || pred_exp.size() > 0)
+      return;
+    if (test == "init" && init_active) fail("initialisation pass never completed");
+    barrier_coverage();
+    base_coverage();
+    $display("test %s ends in cycle %0d and test %s follows", test, cyc, then_test);
+    test = then_test;
+    then_test = "";
+    chain_waiting = 0;
+    directed_on = 0;
+    script_state = 0;
+    seq_state = 0;
+    seq_mark = cyc;
+    seq_case = 0;
+    seq_variant = 0;
+    test_start = cyc;
+    setup_test();
+    core_reset_left = 6;
+    axi_reset_left = 8;
+  endfunction
+
+  // Cases of the base-table and barrier tests that a run must reach.
+  function automatic void case_require(bit reached, string what);
+    if (!reached) fail($sformatf("case not reached: %s", what));
+  endfunction
+
+  function automatic void base_coverage();
+    case (test)
+      "base_only": begin
+        case_require(n_mode_writes >= 40, "forty writes of base_only in the wrong-path traffic");
+        case_require(n_base_flows[1] >= 8 && n_base_flows[0] >= 8, "base_only set and cleared with lookups compared in the cycles before and after");
+        case_require(n_base_edges[1] >= 3 && n_base_edges[0] >= 2, "base_only set and cleared, each seen by the last old and the first new lookup");
+        case_require(n_base_masked >= 100 && n_tagged >= 100, "tagged matches masked, and tagged providers");
+        case_require(n_base_allocs >= 1, "an allocation from a beat of a lookup made with base_only at 1");
+        case_require(n_base_shadow_edges >= 1, "base_only set and shadow_en cleared by one write, over a base counter in the shadow buffer");
+        case_require(n_ctrl_reads_base >= 4 && n_ctrl_read_at_write >= 1, "CTRL reads with base_only, and one at a write's edge");
+        case_require(case_mark.exists("ctrl_bits"), "CTRL written with bits [31:4] and each enable beside base_only");
+        case_require(case_mark.exists("barrier_with_base_only"), "a barrier and base_only in one write");
+        case_require(case_mark.exists("stream_edges"), "base_only set and cleared in a stream of lookups");
+        case_require(case_mark.exists("read_at_write"), "a CTRL read at the write's edge");
+        case_require(case_mark.exists("shadow_and_base_only"), "the lookup searched in the cycle of a 0x3 to 0x9 write");
+        case_require(case_mark.exists("base_only"), "the end of the base-table cases");
+      end
+      "base_reset": begin
+        case_require(case_mark.exists("core_reset_keeps"), "base_only kept through a core reset");
+        case_require(case_mark.exists("write_after_core_reset"), "a write in the first cycle out of a core reset");
+        case_require(case_mark.exists("axi_reset"), "an AXI reset with lookups in flight and a write after it");
+        case_require(case_mark.exists("joint_reset"), "both resets together");
+        case_require(case_mark.exists("write_after_joint_reset"), "a write after both resets");
+        case_require(case_mark.exists("base_reset"), "the end of the reset cases");
+      end
+      "barrier_meet": begin
+        case_require(case_mark.exists("second_request_in_clear"), "a second request in the clear cycle of the first");
+        case_require(case_mark.exists("clear_outside_init"), "STATUS read in a clear cycle");
+        case_require(case_mark.exists("requests_in_init"), "STATUS read around requests made during the initialisation pass");
+        case_require(case_mark.exists("barrier_meet"), "the end of the barrier cases");
+      end
+      default: ;
+    endcase
+  endfunction
+
+  function automatic void base_summary();
+    $display("base_only: %0d writes in traffic, %0d predictions with it (%0d over a tagged match), %0d with a tagged provider, %0d allocations from its beats",
+             n_mode_writes, n_base_predictions, n_base_masked, n_tagged, n_base_allocs);
+    $display("base_only changes amid lookups: %0d set, %0d cleared; seen by both neighbours: %0d set, %0d cleared, %0d by an AXI reset, %0d with shadow_en cleared in the write",
+             n_base_flows[1], n_base_flows[0], n_base_edges[1], n_base_edges[0], n_base_reset_edges, n_base_shadow_edges);
+    $display("CTRL reads checked %0d (%0d with base_only, %0d at a write's edge), STATUS in drains of the initialisation pass %0d, in clear cycles %0d",
+             n_ctrl_reads, n_ctrl_reads_base, n_ctrl_read_at_write, n_init_drain_samples, n_clear_init_samples);
+  endfunction
+
   // BARRIER SEQUENCES
   // Each case waits for the block to go idle when it needs a drain that ends in r+2, requests a barrier and
   // then acts at a cycle counted from r, the edge at which the write takes effect.
@@ -3026,6 +3801,7 @@
     fetch_on = 1;
     start_pc = 0;
     rready_pct = 75;
+    bready_pct = 75;
     barrier_random = 0;
     case (test)
       "workload": begin
@@ -3101,6 +3877,21 @@
         garbage_pct = 80;
         make_region(43'h0_0040, 64, 60, 20, 10, 30, 20);
       end
+      "base_only": begin
+        // the traffic of the workload, then the directed cases
+        run_cycles = test_start + 12000;
+        watchdog_cycles = run_cycles + 1000;
+        commit_stall_pct = 0;
+        wrong_flush_pct = 10;
+        axi_pct = 0;
+        make_region(43'h12_3400, 96, 70, 15, 10, 30, 25);
+      end
+      "base_reset", "barrier_meet": begin
+        run_cycles = test_start + 12000;
+        watchdog_cycles = run_cycles + 1000;
+        axi_pct = 0;
+        make_region(43'h0_7700, 64, 60, 20, 10, 30, 20);
+      end
       "random": begin
         barrier_random = 1;
         bubble_pct = rnd(20);
@@ -3501,6 +4292,11 @@
         if (t == 700) core_reset_left = 5;
         if (core_release_cycle > 700 && t == core_release_cycle + 40) barrier_request(2'b11);
       end
+      "base_only": base_only_traffic();
+      "base_reset", "barrier_meet": if (!directed_on) begin
+        directed_on = 1;
+        script_go(0);
+      end
       "random": begin
         if (t == 1200) core_reset_left = 6 + rnd(10);
         if (t == 2200) axi_reset_left = 8 + rnd(10);
@@ -3529,6 +4325,7 @@
       if (!rst_n) begin
         core_release_cycle = cyc;
         init_ready_cycle = cyc + 130;
+        reset_ready_cycle = cyc + 130;
       end
       rst_n = 1;
     end
@@ -3541,6 +4338,7 @@
         trim_alt = trim_now;
         trim_now = 8'h80;
         trim_alt_until = cyc + 16;
+        note_ctrl_write();
         axi_abandon();
       end
       axi_rst_n = 0;
@@ -3561,6 +4359,8 @@
     end
     core_quiet = check_on && cyc > core_reset_cycle + 4 && rst_n;
     barrier_track();
+    ctrl_track();
+    if (check_on) note_compare();
 
     if (check_on) begin
       compare_outputs();
@@ -3590,7 +4390,8 @@
     ready_prev = d_commit_ready === 1'b1;
 
     if (check_on && d_commit_ready === 1'b1 && cyc - last_commit_cycle > 1500 && !commit_hold) fail("no commit for 1500 cycles");
-    if (cyc >= run_cycles || cyc >= watchdog_cycles || errors >= 40) finish_run();
+    if (then_test != "" && (chain_waiting || cyc >= run_cycles) && cyc < watchdog_cycles && errors < 40) chain_step();
+    else if (cyc >= run_cycles || cyc >= watchdog_cycles || errors >= 40) finish_run();
   endfunction
 
   function automatic void finish_run();
@@ -3602,6 +4403,7 @@
     if (barrier_phase == BARRIER_DRAIN)
       fail($sformatf("barrier drain from cycle %0d had not ended when the run finished", barrier_drain_start));
     barrier_coverage();
+    base_coverage();
     $display("cycles %0d lookups %0d predictions %0d dropped %0d discarded %0d probes %0d commits %0d branch commits %0d",
              cyc, n_lookups, n_predictions, n_dropped, n_discarded, n_probes, n_commits, n_branch_commits);
     $display("discarded IDs freed by a later beat %0d", n_coalesced);
@@ -3610,6 +4412,7 @@
     $display("axi reads %0d writes %0d, alert cycles %0d, macro reads checked %0d", n_axi_reads, n_axi_writes, n_alerts,
              bpu_tb_pkg::reads_checked);
     barrier_summary();
+    base_summary();
     $display("FIGURE cycles %0d", cyc);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %0d errors", errors);
@@ -3619,6 +4422,7 @@
   initial begin
     if (!$value$plusargs("test=%s", test)) test = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    if (!$value$plusargs("then=%s", then_test)) then_test = "";
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
     void'($urandom(seed));
     cyc = 0;
@@ -3732,6 +4536,42 @@
     foreach (n_barrier_axi_reset[i]) n_barrier_axi_reset[i] = 0;
     foreach (n_status_samples[i]) n_status_samples[i] = 0;
     most_drain = 0;
+    test_start = 0;
+    chain_waiting = 0;
+    bready_pct = 75;
+    ctrl_edge = 0;
+    ctrl_value = 0;
+    ctrl_now = 4'b0011;
+    ctrl_next = 4'b0011;
+    ctrl_valid = 0;
+    ctrl_change_cycle = -1;
+    foreach (ctrl_hist[i]) begin
+      ctrl_hist[i] = 0;
+      ctrl_known[i] = 0;
+      sample_init[i] = 0;
+    end
+    reset_ready_cycle = 155;
+    mode_edge_cycle = -1;
+    mode_edge_to = 0;
+    mode_edge_reset = 0;
+    mode_edge_old = 0;
+    n_base_predictions = 0;
+    n_base_masked = 0;
+    n_tagged = 0;
+    n_base_edges = '{0, 0};
+    n_base_flows = '{0, 0};
+    mode_edge_flow = 0;
+    n_base_reset_edges = 0;
+    n_base_allocs = 0;
+    n_base_shadow_edges = 0;
+    n_ctrl_reads = 0;
+    n_ctrl_reads_base = 0;
+    n_ctrl_read_at_write = 0;
+    n_init_drain_samples = 0;
+    n_clear_init_samples = 0;
+    n_mode_writes = 0;
+    script_variant = 0;
+    foreach (stream_id[i]) stream_id[i] = -1;
     seq_state = 0;
     seq_mark = 0;
     seq_case = 0;
@@ -3783,6 +4623,8 @@
       rec_ctarget[i] = 0;
       rec_exe_left[i] = 0;
       rec_next_pc[i] = 0;
+      rec_tag_hit[i] = 0;
+      rec_base[i] = 0;
     end
     setup_test();
 
