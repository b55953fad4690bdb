diff -ruN a/model/bpu_model.sv b/model/bpu_model.sv
--- a/model/bpu_model.sv
+++ b/model/bpu_model.sv
@@ -269,6 +269,13 @@
     return 6'(next_id - 6'd1 - id);
   endfunction
 
+  // Shadow entries rank by ID age and then by slot, the higher slot younger, because a taken branch ends its
+  // block and a branch behind it in the same block is on the wrong path.
+  function automatic logic younger_entry(logic [5:0] id, logic [2:0] slot, logic [5:0] other_id,
+                                         logic [2:0] other_slot, logic [5:0] next_id);
+    return age(id, next_id) < age(other_id, next_id) || (id == other_id && slot > other_slot);
+  endfunction
+
   // STATE
   logic [1:0]  core_sync = 2'b00;
   logic [1:0]  axi_seen_sync = 2'b00;   // clk-domain copy of axi_rst_n for the divider clear
@@ -958,9 +965,11 @@
               youngest = -1;
               for (int entry = 0; entry < SBTB_DEPTH; entry++)
                 if (!sbtb[entry].retired
-                    && (youngest < 0 || age(sbtb[entry].id, next_id) < age(sbtb[youngest].id, next_id)))
+                    && (youngest < 0 || younger_entry(sbtb[entry].id, sbtb[entry].slot, sbtb[youngest].id,
+                                                      sbtb[youngest].slot, next_id)))
                   youngest = entry;
-              if (youngest >= 0 && age(sbtb[youngest].id, next_id) < age(exe_write_q.sbtb_entry.id, next_id))
+              if (youngest >= 0 && younger_entry(sbtb[youngest].id, sbtb[youngest].slot, exe_write_q.sbtb_entry.id,
+                                                 exe_write_q.sbtb_entry.slot, next_id))
                 target_entry = youngest;
             end
           end
@@ -988,9 +997,11 @@
               youngest = -1;
               for (int entry = 0; entry < SHADOW_DEPTH; entry++)
                 if (!sbuf[entry].retired
-                    && (youngest < 0 || age(sbuf[entry].id, next_id) < age(sbuf[youngest].id, next_id)))
+                    && (youngest < 0 || younger_entry(sbuf[entry].id, sbuf[entry].slot, sbuf[youngest].id,
+                                                      sbuf[youngest].slot, next_id)))
                   youngest = entry;
-              if (youngest >= 0 && age(sbuf[youngest].id, next_id) < age(exe_write_q.sbuf_entry.id, next_id))
+              if (youngest >= 0 && younger_entry(sbuf[youngest].id, sbuf[youngest].slot, exe_write_q.sbuf_entry.id,
+                                                 exe_write_q.sbuf_entry.slot, next_id))
                 target_entry = youngest;
             end
           end
