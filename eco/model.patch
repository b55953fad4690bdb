diff -ruN a/model/bpu_model.sv b/model/bpu_model.sv
--- a/model/bpu_model.sv
+++ b/model/bpu_model.sv
@@ -258,6 +258,11 @@
     return 6'(id - first_id) <= 6'(last_id - first_id);
   endfunction
 
+  // Between oldest and next, taken mod 64.
+  function automatic logic id_outstanding(logic [5:0] id, logic [5:0] oldest, logic [5:0] next_id);
+    return 6'(id - oldest) < 6'(next_id - oldest);
+  endfunction
+
   // Age from the allocation pointer: a smaller distance is a younger ID.
   function automatic logic [5:0] age(logic [5:0] id, logic [5:0] next_id);
     return 6'(next_id - 6'd1 - id);
@@ -326,6 +331,16 @@
 
   logic        status_clear;
   logic        status_clear_q = 1'b0;  // the clear reaches alert_seen one clk edge after the write edge
+  logic        barrier_write;
+  logic        barrier_write_q = 1'b0;  // high in the request cycle r+1
+  logic        barrier_take;
+  logic        barrier_drain = 1'b0;
+  logic        barrier_clear = 1'b0;
+  logic        barrier_refill = 1'b0;
+  logic        barrier_busy;
+  logic        barrier_drained;
+  logic [5:0]  youngest_on_path;
+  logic        predictor_rst;
   logic        lookup_accept;
   logic        flush_accept;
   logic        commit_accept;
@@ -356,11 +371,45 @@
   // PORT HANDSHAKES
   assign init_done = init_count == 8'd128;
   assign fetch_ready = ready_q && !core_rst;
-  assign commit_ready = !core_rst && init_done;
+  assign commit_ready = !core_rst && init_done && !barrier_clear;
   assign lookup_accept = fetch_valid && fetch_ready;
   assign commit_accept = commit_valid && commit_ready;
-  assign flush_accept = flush_valid && !core_rst && init_done;
-  assign exe_accept = exe_valid && !core_rst && init_done;
+  assign flush_accept = flush_valid && !core_rst && init_done && !barrier_clear;
+  assign exe_accept = exe_valid && !core_rst && init_done && !barrier_clear;
+
+  // PREDICTOR BARRIER
+  // The clear cycle resets the predictor as the core reset does. The counters, alert_seen, the AXI registers,
+  // the divider and the barrier phases themselves follow the core reset alone.
+  assign predictor_rst = core_rst || barrier_clear;
+  assign barrier_busy = barrier_drain || barrier_clear || (barrier_refill && !init_done);
+  assign barrier_take = barrier_write_q && !core_rst && !barrier_busy;
+  assign barrier_drained = !stage_accept.valid && !stage_hashed.lookup.valid && !stage_read.hashed.lookup.valid
+                        && !stage_slots.hashed.lookup.valid && !pred_valid
+                        && !id_outstanding(youngest_on_path, oldest_id, next_id);
+
+  always @(posedge clk) begin
+    barrier_write_q <= barrier_write;
+    if (core_rst) begin
+      barrier_drain <= 1'b0;
+      barrier_clear <= 1'b0;
+      barrier_refill <= 1'b0;
+    end else begin
+      barrier_drain <= barrier_take || (barrier_drain && !barrier_drained);
+      barrier_clear <= barrier_drain && barrier_drained;
+      barrier_refill <= barrier_clear || (barrier_refill && !init_done);
+    end
+  end
+
+  // A flush at the port and a prediction in the same cycle: the prediction is younger than flush_id, so the
+  // flush decides.
+  always @(posedge clk) begin
+    if (predictor_rst)
+      youngest_on_path <= 6'd63;
+    else if (flush_accept)
+      youngest_on_path <= flush_id;
+    else if (pred_valid && pred_meta[60])
+      youngest_on_path <= pred_id;
+  end
 
   always_comb begin
     sbuf_count = '0;
@@ -602,7 +651,7 @@
     if (stage_hashed.lookup.valid)
       log_reads(stage_hashed);
 
-    if (core_rst) begin
+    if (predictor_rst) begin
       init_count <= '0;
       stage_accept <= '0;
       stage_hashed <= '0;
@@ -962,7 +1011,7 @@
         sbuf[entry] <= sbuf_new[entry];
       // A flush accepted at this edge frees every ID after flush_id, and the lookup accepted with it is dropped.
       ready_count = flush_accept ? 6'(flush_id + 6'd1 - oldest_id_new) : 6'(next_id_new - oldest_id_new);
-      ready_q <= init_count_new == 8'd128 && ready_count < 6'd63;
+      ready_q <= init_count_new == 8'd128 && ready_count < 6'd63 && !barrier_take && !barrier_drain;
     end
   end
 
@@ -980,7 +1029,8 @@
       count_lookups <= count_lookups + 32'(lookup_accept);
       count_taken <= count_taken + 32'(pred_valid && pred_taken);
       count_commits <= count_commits + 32'(commit_accept && commit_branch);
-      count_flushes <= count_flushes + 32'(flush_accept);
+      // a flush in the clear cycle of a barrier counts, although it is ignored
+      count_flushes <= count_flushes + 32'(flush_valid && init_done);
       count_alerts <= count_alerts + 32'(alert && !alert_q);
       alert_q <= alert;
       alert_seen <= (alert_seen && !status_clear_q) || alert;
@@ -1001,6 +1051,7 @@
     status = '0;
     status[0] = !init_done;
     status[1] = core_rst;
+    status[2] = barrier_busy;
     status[13:8] = 6'(next_id - oldest_id);
     status[21:16] = sbuf_count;
     status[28:24] = sbtb_count;
@@ -1031,6 +1082,8 @@
   assign s_axi_arready = !axi_rst && !ar_pending && !rvalid_q;
   assign status_clear = axi_edge && !axi_rst && aw_held && w_held && !bvalid_q
                      && aw_addr[11:2] == 10'h002 && w_strb[3] && w_data[31];
+  assign barrier_write = axi_edge && !axi_rst && aw_held && w_held && !bvalid_q
+                      && aw_addr[11:2] == 10'h001 && w_strb[0] && w_data[2];
 
   always @(posedge clk) begin
     if (axi_edge) begin
