diff -ruN a/rtl/bpu.sv b/rtl/bpu.sv
--- a/rtl/bpu.sv
+++ b/rtl/bpu.sv
@@ -162,6 +162,7 @@
   // CONTROL AND STATUS
   logic predict_enable;
   logic shadow_enable;
+  logic base_only;
   logic [7:0] trim;
   logic sensor_alert;
   logic accept;
@@ -208,6 +209,7 @@
     .st_barrier_busy (barrier_busy),
     .ctrl_predict_en (predict_enable),
     .ctrl_shadow_en  (shadow_enable),
+    .ctrl_base_only  (base_only),
     .trim            (trim),
     .barrier_request (barrier_request)
   );
@@ -694,6 +696,7 @@
     .clk                      (clk),
     .core_reset               (predictor_reset),
     .flush_valid              (flush_valid),
+    .base_only                (base_only),
     .read_valid               (read_valid),
     .read_tage_index          (search_index),
     .read_tage_tag            (read_tage_tag),
diff -ruN a/rtl/bpu_axi.sv b/rtl/bpu_axi.sv
--- a/rtl/bpu_axi.sv
+++ b/rtl/bpu_axi.sv
@@ -39,6 +39,7 @@
 
   output logic        ctrl_predict_en,
   output logic        ctrl_shadow_en,
+  output logic        ctrl_base_only,
   output logic [7:0]  trim,
   output logic        barrier_request
 );
@@ -173,6 +174,14 @@
 
   always_ff @(posedge axi_clk) begin
     if (axi_rst) begin
+      ctrl_base_only <= 1'b0;
+    end else if (write_go && aw_word == REG_CTRL && w_low_strobe) begin
+      ctrl_base_only <= w_low_byte[3];
+    end
+  end
+
+  always_ff @(posedge axi_clk) begin
+    if (axi_rst) begin
       trim <= 8'h80;
     end else if (write_go && aw_word == REG_TRIM && w_low_strobe) begin
       trim <= w_low_byte;
@@ -221,7 +230,7 @@
     read_mapped = 1'b1;
     case (ar_word)
       REG_ID: read_word = ID_VALUE;
-      REG_CTRL: read_word = {30'd0, ctrl_shadow_en, ctrl_predict_en};
+      REG_CTRL: read_word = {28'd0, ctrl_base_only, 1'b0, ctrl_shadow_en, ctrl_predict_en};
       REG_STATUS: read_word = status_word;
       REG_TRIM: read_word = {24'd0, trim};
       REG_LOOKUPS: read_word = core_rst ? '0 : lookups_count;
diff -ruN a/rtl/bpu_lookup_compare.sv b/rtl/bpu_lookup_compare.sv
--- a/rtl/bpu_lookup_compare.sv
+++ b/rtl/bpu_lookup_compare.sv
@@ -5,6 +5,7 @@
   input  logic                                  clk,
   input  logic                                  core_reset,
   input  logic                                  flush_valid,
+  input  logic                                  base_only,
 
   // read stage
   input  logic                                  read_valid,
@@ -103,7 +104,7 @@
 
       for (int t = 1; t <= TABLES; t++) begin
         entry[t] = tage_entry_t'(tage_rdata[t][s / 4][ENTRY_BITS * (s % 4) +: ENTRY_BITS]);
-        hit[t] = entry[t].tag == compare_tage_tag[t];
+        hit[t] = (entry[t].tag == compare_tage_tag[t]) && !base_only;
         ctr_used[t] = buffer_found[t][s] ? buffer_ctr[t][s] : entry[t].ctr;
       end
       base_used = buffer_found[0][s] ? buffer_ctr[0][s][1:0] : base_group[2 * s +: 2];
