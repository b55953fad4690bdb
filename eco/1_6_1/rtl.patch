diff -ruN a/rtl/bpu_barrier.sv b/rtl/bpu_barrier.sv
--- a/rtl/bpu_barrier.sv
+++ b/rtl/bpu_barrier.sv
@@ -37,8 +37,9 @@
     request_prev <= request;
   end
 
+  // A request in the clear or refill phase is ignored, so it must not hold the readies either.
   assign start = request && !request_prev;
-  assign hold = drain || start;
+  assign hold = drain || (start && !clear && !refill);
   assign busy = drain || clear || refill;
 
   // YOUNGEST ON-PATH ID
diff -ruN a/rtl/bpu_id_table.sv b/rtl/bpu_id_table.sv
--- a/rtl/bpu_id_table.sv
+++ b/rtl/bpu_id_table.sv
@@ -167,7 +167,21 @@
   assign check_live = live[check_id];
 
   // CHECKS
+  // A scan shift loads arbitrary state, so the check rests from the first shift cycle until a core reset.
+`ifndef SYNTHESIS
+  logic shifted;
+
+  always_ff @(posedge clk) begin
+    if (core_reset === 1'b1) begin
+      shifted <= 1'b0;
+    end else if (scan_en !== 1'b0) begin
+      shifted <= 1'b1;
+    end
+  end
+
   // A new lookup never takes the record of an outstanding ID
-  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) record_write |-> !live[record_id]);
+  assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || scan_en !== 1'b0 || shifted !== 1'b0)
+                   record_write |-> !live[record_id]);
+`endif
 
 endmodule
diff -ruN a/rtl/bpu_shadow_btb.sv b/rtl/bpu_shadow_btb.sv
--- a/rtl/bpu_shadow_btb.sv
+++ b/rtl/bpu_shadow_btb.sv
@@ -122,13 +122,16 @@
   bpu_shadow_replace #(.DEPTH(DEPTH)) u_replace (
     .clk           (clk),
     .core_reset    (core_reset),
+    .scan_en       (scan_en),
     .entry_valid   (entry_valid),
     .entry_retired (entry_retired),
     .entry_id      (entry_id),
+    .entry_slot    (entry_slot),
     .entry_match   (write_match),
     .next          (next),
     .request       (write_valid),
     .request_id    (write_id),
+    .request_slot  (write_slot),
     .write_select  (write_select)
   );
 
diff -ruN a/rtl/bpu_shadow_buffer.sv b/rtl/bpu_shadow_buffer.sv
--- a/rtl/bpu_shadow_buffer.sv
+++ b/rtl/bpu_shadow_buffer.sv
@@ -97,13 +97,16 @@
   bpu_shadow_replace #(.DEPTH(DEPTH)) u_replace (
     .clk           (clk),
     .core_reset    (core_reset),
+    .scan_en       (scan_en),
     .entry_valid   (entry_valid),
     .entry_retired (entry_retired),
     .entry_id      (entry_id),
+    .entry_slot    (entry_slot),
     .entry_match   (write_match),
     .next          (next),
     .request       (write_valid),
     .request_id    (write_id),
+    .request_slot  (write_slot),
     .write_select  (write_select)
   );
 
diff -ruN a/rtl/bpu_shadow_replace.sv b/rtl/bpu_shadow_replace.sv
--- a/rtl/bpu_shadow_replace.sv
+++ b/rtl/bpu_shadow_replace.sv
@@ -6,18 +6,22 @@
 ) (
   input  logic               clk,
   input  logic               core_reset,
+  input  logic               scan_en,
   input  logic [DEPTH-1:0]   entry_valid,
   input  logic [DEPTH-1:0]   entry_retired,
   input  id_t [DEPTH-1:0]    entry_id,
+  input  logic [DEPTH-1:0][2:0] entry_slot,
   input  logic [DEPTH-1:0]   entry_match,      // valid entry with the key of the request
   input  id_t                next,
   input  logic               request,
   input  id_t                request_id,
+  input  logic [2:0]         request_slot,
   output logic [DEPTH-1:0]   write_select
 );
 
   // AGE AGAINST THE REQUEST
-  // Age counts from the allocation pointer, so the youngest ID is next - 1.
+  // Age counts from the allocation pointer, so the youngest ID is next - 1. Within one ID the higher slot is
+  // younger, because a taken branch ends its fetch block and anything behind it is on the wrong path.
   logic [DEPTH-1:0] younger;
   logic [DEPTH-1:0] same;
   id_t request_age;
@@ -26,14 +30,15 @@
 
   always_comb begin
     for (int e = 0; e < DEPTH; e++) begin
-      younger[e] = (entry_id[e] - next) > request_age;
-      same[e] = entry_id[e] == request_id;
+      younger[e] = ((entry_id[e] - next) > request_age)
+                   || ((entry_id[e] == request_id) && (entry_slot[e] > request_slot));
+      same[e] = (entry_id[e] == request_id) && (entry_slot[e] == request_slot);
     end
   end
 
   // AGE ORDER OF THE ENTRIES
-  // The pair bit of entries i < j is set when entry i ranks as younger than entry j, equal IDs going to the
-  // lower entry. Each write refreshes the pairs of the written entry. The order of two unretired entries never
+  // The pair bit of entries i < j is set when entry i ranks as younger than entry j by ID and then by slot,
+  // equal keys going to the lower entry. Each write refreshes the pairs of the written entry. The order of two unretired entries never
   // changes while both stay valid, because their IDs stay inside the window of outstanding IDs.
   localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;
 
@@ -97,9 +102,24 @@
   assign write_select = choice & {DEPTH{request}};
 
   // CHECKS
+  // A scan shift loads arbitrary state, so the checks rest from the first shift cycle until a core reset.
+`ifndef SYNTHESIS
+  logic shifted;
+
+  always_ff @(posedge clk) begin
+    if (core_reset === 1'b1) begin
+      shifted <= 1'b0;
+    end else if (scan_en !== 1'b0) begin
+      shifted <= 1'b1;
+    end
+  end
+
   // At most one entry holds a key
-  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) $onehot0(entry_match));
+  assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || scan_en !== 1'b0 || shifted !== 1'b0)
+                   $onehot0(entry_match));
 
-  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) $onehot0(write_select));
+  assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || scan_en !== 1'b0 || shifted !== 1'b0)
+                   $onehot0(write_select));
+`endif
 
 endmodule
