diff -ruN a/model/bpu_model.sv b/model/bpu_model.sv
--- a/model/bpu_model.sv
+++ b/model/bpu_model.sv
@@ -115,6 +115,7 @@
     logic [7:0]       dir;
     logic [7:0]       altpred;
     logic [7:0]       shadow_ctr;
+    logic [7:0]       tag_hit;       // some tagged table matches, before the base_only mask
     logic             main_hit;
     logic [2:0]       main_slot;
     logic [1:0]       main_way;
@@ -313,6 +314,7 @@
 
   logic        predict_en;
   logic        shadow_en;
+  logic        base_only;
   logic [7:0]  trim;
   logic        alert = 1'b0;
   logic        alert_q;
@@ -519,7 +521,8 @@
     for (int s = 0; s < 8; s++) begin
       for (int t = 1; t <= 4; t++) begin
         entry[t] = read.tage_word[t][s / 4][14 * (s % 4) +: 14];
-        hit[t] = entry[t][13:5] == read.hashed.tag[t];
+        hit[t] = (entry[t][13:5] == read.hashed.tag[t]) && !base_only;
+        result.tag_hit[s] = result.tag_hit[s] || (entry[t][13:5] == read.hashed.tag[t]);
         ctr_used[t] = read.sbuf_found[t][s] ? read.sbuf_ctr[t][s] : entry[t][4:2];
       end
       position = 2 * (8 * int'(base_index[1:0]) + s);
@@ -1058,7 +1061,7 @@
     status[31] = alert_seen;
     case (addr[11:2])
       10'h000: return {RESP_OKAY, 32'h4250_5501};
-      10'h001: return {RESP_OKAY, 30'd0, shadow_en, predict_en};
+      10'h001: return {RESP_OKAY, 28'd0, base_only, 1'b0, shadow_en, predict_en};
       10'h002: return {RESP_OKAY, core_rst ? 32'h0000_0002 : status};
       10'h003: return {RESP_OKAY, 24'd0, trim};
       10'h004: return {RESP_OKAY, core_rst ? 32'd0 : count_lookups};
@@ -1101,6 +1104,7 @@
         s_axi_rresp <= RESP_OKAY;
         predict_en <= 1'b1;
         shadow_en <= 1'b1;
+        base_only <= 1'b0;
         trim <= 8'h80;
       end else begin
         // write channel: the address and data are held until the response is taken
@@ -1123,6 +1127,7 @@
           if (aw_addr[11:2] == 10'h001 && w_strb[0]) begin
             predict_en <= w_data[0];
             shadow_en <= w_data[1];
+            base_only <= w_data[3];
           end
           if (aw_addr[11:2] == 10'h003 && w_strb[0])
             trim <= w_data[7:0];
