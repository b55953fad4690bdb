diff -ruN a/rtl/bpu.sv b/rtl/bpu.sv
--- a/rtl/bpu.sv
+++ b/rtl/bpu.sv
@@ -128,6 +128,20 @@
   assign axi_reset_pin = scan_mode && !axi_rst_n;
   assign axi_reset = axi_reset_pin || (!scan_mode && !axi_reset_n_sync);
 
+  // PREDICTOR BARRIER
+  // The barrier's clear resets the predictor as the core reset does; the
+  // AXI block, the divider and the barrier itself keep the core reset alone.
+  logic barrier_request;
+  logic barrier_hold;
+  logic barrier_clear;
+  logic barrier_busy;
+  logic predictor_reset;
+  logic lookup_ready;
+  logic hash_valid;
+  logic compare_valid;
+
+  assign predictor_reset = core_reset || barrier_clear;
+
   // INITIALISATION
   logic init_busy;
   logic [6:0] init_word;
@@ -136,14 +150,14 @@
 
   bpu_init u_init (
     .clk         (clk),
-    .core_reset  (core_reset),
+    .core_reset  (predictor_reset),
     .busy        (init_busy),
     .word        (init_word),
     .active      (active),
     .active_next (active_next)
   );
 
-  assign commit_ready = active && !core_reset;
+  assign commit_ready = active && !predictor_reset;
 
   // CONTROL AND STATUS
   logic predict_enable;
@@ -155,6 +169,8 @@
   logic [5:0] buffer_count;
   logic [4:0] shadow_btb_count;
 
+  // The counters keep the core reset alone. No lookup or beat transfers in
+  // the barrier's clear cycle, so their events need not see the clear.
   bpu_axi u_axi (
     .axi_clk         (axi_clk),
     .axi_rst         (axi_reset),
@@ -180,18 +196,20 @@
     .s_axi_rdata     (s_axi_rdata),
     .s_axi_rresp     (s_axi_rresp),
     .scan_en         (scan_en),
-    .ev_lookup       (accept),
+    .ev_lookup       (fetch_valid && lookup_ready && !core_reset),
     .ev_taken        (pred_valid && pred_taken),
-    .ev_commit       (commit_valid && commit_ready && commit_branch),
+    .ev_commit       (commit_valid && active && !core_reset && commit_branch),
     .ev_flush        (flush_valid && active),
     .alert           (sensor_alert),
     .st_init_busy    (init_busy),
     .st_outstanding  (outstanding),
     .st_sbuf_count   (buffer_count),
     .st_sbtb_count   (shadow_btb_count),
+    .st_barrier_busy (barrier_busy),
     .ctrl_predict_en (predict_enable),
     .ctrl_shadow_en  (shadow_enable),
-    .trim            (trim)
+    .trim            (trim),
+    .barrier_request (barrier_request)
   );
 
   droop_sensor u_droop_sensor (
@@ -225,12 +243,14 @@
 
   bpu_id_table u_id_table (
     .clk                (clk),
-    .core_reset         (core_reset),
+    .core_reset         (predictor_reset),
     .scan_en            (scan_en),
     .active             (active),
     .active_next        (active_next),
+    .hold               (barrier_hold),
     .fetch_valid        (fetch_valid),
     .fetch_ready        (fetch_ready),
+    .ready              (lookup_ready),
     .accept             (accept),
     .next               (next),
     .lookup_id          (lookup_id),
@@ -277,13 +297,14 @@
 
   bpu_lookup_index u_lookup_index (
     .clk             (clk),
-    .core_reset      (core_reset),
+    .core_reset      (predictor_reset),
     .flush_valid     (flush_valid),
     .accept          (accept),
     .fetch_address   (fetch_addr[47:2]),
     .fetch_redirect  (fetch_redirect),
     .lookup_id       (lookup_id),
     .history         (history),
+    .hash_valid      (hash_valid),
     .read_valid      (read_valid),
     .tage_address    (tage_address),
     .base_address    (base_address),
@@ -320,7 +341,7 @@
 
   bpu_shadow_btb u_shadow_btb (
     .clk           (clk),
-    .core_reset    (core_reset),
+    .core_reset    (predictor_reset),
     .scan_en       (scan_en),
     .shadow_enable (shadow_enable),
     .search_block  (search_block),
@@ -347,7 +368,7 @@
 
   bpu_shadow_buffer u_shadow_buffer (
     .clk               (clk),
-    .core_reset        (core_reset),
+    .core_reset        (predictor_reset),
     .scan_en           (scan_en),
     .shadow_enable     (shadow_enable),
     .search_base_index (search_block[8:0]),
@@ -373,7 +394,7 @@
   // EXECUTE
   bpu_execute u_execute (
     .clk           (clk),
-    .core_reset    (core_reset),
+    .core_reset    (predictor_reset),
     .active        (active),
     .shadow_enable (shadow_enable),
     .exe_valid     (exe_valid),
@@ -419,7 +440,7 @@
 
   bpu_commit u_commit (
     .clk                (clk),
-    .core_reset         (core_reset),
+    .core_reset         (predictor_reset),
     .active             (active),
     .init_busy          (init_busy),
     .init_word          (init_word),
@@ -671,7 +692,7 @@
 
   bpu_lookup_compare u_lookup_compare (
     .clk                      (clk),
-    .core_reset               (core_reset),
+    .core_reset               (predictor_reset),
     .flush_valid              (flush_valid),
     .read_valid               (read_valid),
     .read_tage_index          (search_index),
@@ -691,6 +712,7 @@
     .shadow_slot              (shadow_slot),
     .shadow_cond              (shadow_cond),
     .shadow_target            (shadow_target),
+    .compare_valid            (compare_valid),
     .select_valid             (select_valid),
     .select_slot              (select_slot),
     .select_main_found        (select_main_found),
@@ -717,7 +739,7 @@
   // LOOKUP: SELECT AND PREDICTION
   bpu_lookup_select u_lookup_select (
     .clk                      (clk),
-    .core_reset               (core_reset),
+    .core_reset               (predictor_reset),
     .scan_en                  (scan_en),
     .flush_valid              (flush_valid),
     .predict_enable           (predict_enable),
@@ -758,4 +780,28 @@
     .pred_meta                (pred_meta)
   );
 
+  // BARRIER CONTROL
+  bpu_barrier u_barrier (
+    .clk             (clk),
+    .core_reset      (core_reset),
+    .predictor_reset (predictor_reset),
+    .request         (barrier_request),
+    .active          (active),
+    .active_next     (active_next),
+    .hash_valid      (hash_valid),
+    .read_valid      (read_valid),
+    .compare_valid   (compare_valid),
+    .select_valid    (select_valid),
+    .pred_valid      (pred_valid),
+    .pred_on_path    (pred_meta[60]),
+    .pred_id         (pred_id),
+    .flush_valid     (flush_valid),
+    .flush_id        (flush_id),
+    .oldest          (oldest),
+    .next            (next),
+    .hold            (barrier_hold),
+    .clear           (barrier_clear),
+    .busy            (barrier_busy)
+  );
+
 endmodule
diff -ruN a/rtl/bpu_axi.sv b/rtl/bpu_axi.sv
--- a/rtl/bpu_axi.sv
+++ b/rtl/bpu_axi.sv
@@ -35,10 +35,12 @@
   input  logic [5:0]  st_outstanding,
   input  logic [5:0]  st_sbuf_count,
   input  logic [4:0]  st_sbtb_count,
+  input  logic        st_barrier_busy,
 
   output logic        ctrl_predict_en,
   output logic        ctrl_shadow_en,
-  output logic [7:0]  trim
+  output logic [7:0]  trim,
+  output logic        barrier_request
 );
 
   localparam logic [9:0]  REG_ID      = 10'h000;
@@ -186,6 +188,15 @@
     end
   end
 
+  // Held for one axi_clk cycle, as the alert clear is; the barrier takes its first clk cycle.
+  always_ff @(posedge axi_clk) begin
+    if (axi_rst) begin
+      barrier_request <= 1'b0;
+    end else begin
+      barrier_request <= write_go && aw_word == REG_CTRL && w_low_strobe && w_low_byte[2];
+    end
+  end
+
   // READ CHANNEL
   always_ff @(posedge axi_clk) begin
     if (axi_rst) begin
@@ -237,7 +248,7 @@
   end
 
   // STATUS AND ALERT (clk)
-  assign status_word = core_rst ? 32'h0000_0002 : {alert_seen, 2'd0, st_sbtb_count, 2'd0, st_sbuf_count, 2'd0, st_outstanding, 6'd0, 1'b0, st_init_busy};
+  assign status_word = core_rst ? 32'h0000_0002 : {alert_seen, 2'd0, st_sbtb_count, 2'd0, st_sbuf_count, 2'd0, st_outstanding, 5'd0, st_barrier_busy, 1'b0, st_init_busy};
 
   always_ff @(posedge clk) begin
     if (core_rst) begin
diff -ruN a/rtl/bpu_barrier.sv b/rtl/bpu_barrier.sv
--- a/rtl/bpu_barrier.sv
+++ b/rtl/bpu_barrier.sv
@@ -0,0 +1,73 @@
+// Predictor barrier: drain the outstanding IDs, clear the predictor and wait for the initialisation pass.
+module bpu_barrier
+  import bpu_pkg::*;
+(
+  input  logic       clk,
+  input  logic       core_reset,
+  input  logic       predictor_reset,
+  input  logic       request,           // axi_clk, one axi_clk cycle
+  input  logic       active,
+  input  logic       active_next,
+  input  logic       hash_valid,
+  input  logic       read_valid,
+  input  logic       compare_valid,
+  input  logic       select_valid,
+  input  logic       pred_valid,
+  input  logic       pred_on_path,
+  input  id_t        pred_id,
+  input  logic       flush_valid,
+  input  id_t        flush_id,
+  input  id_t        oldest,
+  input  id_t        next,
+  output logic       hold,              // keeps the ID table's ready register low
+  output logic       clear,
+  output logic       busy
+);
+
+  logic request_prev;
+  logic start;
+  logic drain;
+  logic refill;
+  logic drained;
+  id_t youngest;
+
+  // REQUEST
+  // No reset, so that a request met by a core reset is not taken after it.
+  always_ff @(posedge clk) begin
+    request_prev <= request;
+  end
+
+  assign start = request && !request_prev;
+  assign hold = drain || start;
+  assign busy = drain || clear || refill;
+
+  // YOUNGEST ON-PATH ID
+  // Lookups that fetch discarded after it get no beat, so the drain waits for this ID alone, until
+  // it is no longer outstanding.
+  always_ff @(posedge clk) begin
+    if (predictor_reset) begin
+      youngest <= 6'd63;
+    end else if (flush_valid && active) begin
+      youngest <= flush_id;
+    end else if (pred_valid && pred_on_path) begin
+      youngest <= pred_id;
+    end
+  end
+
+  assign drained = !hash_valid && !read_valid && !compare_valid && !select_valid && !pred_valid
+                   && (6'(youngest - oldest) >= 6'(next - oldest));
+
+  // PHASES
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      drain <= 1'b0;
+      clear <= 1'b0;
+      refill <= 1'b0;
+    end else begin
+      drain <= drain ? !drained : (start && !clear && !refill);
+      clear <= drain && drained;
+      refill <= clear || (refill && !active_next);
+    end
+  end
+
+endmodule
diff -ruN a/rtl/bpu_id_table.sv b/rtl/bpu_id_table.sv
--- a/rtl/bpu_id_table.sv
+++ b/rtl/bpu_id_table.sv
@@ -7,10 +7,12 @@
   input  logic                          scan_en,
   input  logic                          active,
   input  logic                          active_next,
+  input  logic                          hold,
 
   // allocation
   input  logic                          fetch_valid,
   output logic                          fetch_ready,
+  output logic                          ready,
   output logic                          accept,
   output id_t                           next,
   output id_t                           lookup_id,
@@ -75,6 +77,7 @@
 
   // The ready drops in the first cycle of a core reset
   assign fetch_ready = ready_register && !core_reset;
+  assign ready = ready_register;
   assign accept = fetch_valid && fetch_ready;
   assign next_base = flush_stage_valid ? flush_stage_id + 6'd1 : next;
   assign oldest_next = commit_stage_valid ? commit_stage_id + 6'd1 : oldest;
@@ -99,7 +102,7 @@
     end else begin
       next <= next_base + {5'd0, accept};
       oldest <= oldest_next;
-      ready_register <= active_next && room;
+      ready_register <= active_next && room && !hold;
     end
   end
 
diff -ruN a/rtl/bpu_lookup_compare.sv b/rtl/bpu_lookup_compare.sv
--- a/rtl/bpu_lookup_compare.sv
+++ b/rtl/bpu_lookup_compare.sv
@@ -29,6 +29,7 @@
   input  target_t                               shadow_target,
 
   // select stage
+  output logic                                  compare_valid,
   output logic                                  select_valid,
   output slot_result_t [SLOTS-1:0]              select_slot,
   output logic                                  select_main_found,
@@ -53,7 +54,6 @@
 );
 
   // COMPARE STAGE REGISTERS
-  logic compare_valid;
   logic [TABLES:1][INDEX_BITS-1:0] compare_tage_index;
   logic [TABLES:1][TAG_BITS-1:0] compare_tage_tag;
   logic [BTB_TAG_BITS-1:0] compare_btb_tag;
diff -ruN a/rtl/bpu_lookup_index.sv b/rtl/bpu_lookup_index.sv
--- a/rtl/bpu_lookup_index.sv
+++ b/rtl/bpu_lookup_index.sv
@@ -11,6 +11,7 @@
   input  id_t                               lookup_id,
   input  logic [HISTORY_BITS-1:0]           history,
 
+  output logic                              hash_valid,
   output logic                              read_valid,
   output logic [TABLES:1][INDEX_BITS-1:0]   tage_address,
   output logic [6:0]                        base_address,
@@ -28,7 +29,6 @@
 );
 
   // ACCEPT REGISTER
-  logic hash_valid;
   block_t hash_block;
   logic [2:0] hash_offset;
   logic hash_redirect;
