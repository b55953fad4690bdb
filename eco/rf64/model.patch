diff -ruN a/model/bpu_model.sv b/model/bpu_model.sv
--- a/model/bpu_model.sv
+++ b/model/bpu_model.sv
@@ -1,6 +1,7 @@
 // Cycle-accurate behavioural reference model of the branch predictor, for the testbench scoreboard.
 module bpu_model #(
-  parameter int SHADOW_DEPTH = 40
+  parameter int SHADOW_DEPTH = 40,
+  parameter int TABLE_WORDS = 128   // words of every macro, 128 or 64
 ) (
   input  logic        clk,
   input  logic        rst_n,
@@ -71,6 +72,7 @@
   localparam int MACROS      = 17;
   localparam int BASE_MACRO  = 8;
   localparam int SBTB_DEPTH  = 16;
+  localparam int INDEX_BITS  = $clog2(TABLE_WORDS);
   localparam logic [1:0] MODE_START  = 2'd0;
   localparam logic [1:0] MODE_EXPECT = 2'd1;
   localparam logic [1:0] MODE_WAIT   = 2'd2;
@@ -87,8 +89,8 @@
 
   typedef struct packed {
     lookup_t         lookup;
-    logic [4:1][6:0] index;
-    logic [4:1][8:0] tag;
+    logic [4:1][6:0] index;        // macro word, zero-extended
+    logic [4:1][8:0] tag;          // as stored, with the folded index bit
   } hashed_t;
 
   typedef struct packed {
@@ -204,22 +206,60 @@
     return result;
   endfunction
 
-  function automatic logic [6:0] tage_index(logic [42:0] block, logic [63:0] history, int table_number);
+  function automatic logic [6:0] tage_full_index(logic [42:0] block, logic [63:0] history, int table_number);
     logic [8:0] folded;
     folded = fold(history, history_length(table_number), 7);
     return block[6:0] ^ block[13:7] ^ folded[6:0];
   endfunction
 
+  function automatic logic [6:0] tage_index(logic [42:0] block, logic [63:0] history, int table_number);
+    logic [6:0] full;
+    full = tage_full_index(block, history, table_number);
+    return 7'(full[INDEX_BITS-1:0]);
+  endfunction
+
+  // At 64 words the index bit that leaves the word goes into tag bit 8.
   function automatic logic [8:0] tage_tag(logic [42:0] block, logic [63:0] history, int table_number);
     logic [8:0] folded9;
     logic [8:0] folded8;
+    logic [6:0] full;
+    logic [8:0] tag;
     folded9 = fold(history, history_length(table_number), 9);
     folded8 = fold(history, history_length(table_number), 8);
-    return block[8:0] ^ block[17:9] ^ folded9 ^ {folded8[7:0], 1'b0};
+    full = tage_full_index(block, history, table_number);
+    tag = block[8:0] ^ block[17:9] ^ folded9 ^ {folded8[7:0], 1'b0};
+    if (INDEX_BITS < 7)
+      tag[8] = tag[8] ^ full[6];
+    return tag;
+  endfunction
+
+  // At 64 words B[8] is folded into bit 7 of the base index.
+  function automatic logic [8:0] base_index_of(logic [42:0] block);
+    if (INDEX_BITS < 7)
+      return {1'b0, block[8] ^ block[7], block[6:0]};
+    return block[8:0];
+  endfunction
+
+  function automatic logic btb_half(logic [42:0] block);
+    return block[INDEX_BITS];
+  endfunction
+
+  function automatic logic [6:0] btb_word(logic [42:0] block);
+    return 7'(block[INDEX_BITS-1:0]);
   endfunction
 
+  // At 64 words B[7] leaves the set and goes into tag bit 12.
   function automatic logic [12:0] btb_tag(logic [42:0] block);
-    return block[20:8] ^ block[33:21] ^ {4'b0, block[42:34]};
+    logic [12:0] tag;
+    tag = block[20:8] ^ block[33:21] ^ {4'b0, block[42:34]};
+    if (INDEX_BITS < 7)
+      tag[12] = tag[12] ^ block[7];
+    return tag;
+  endfunction
+
+  // Index fields of the metadata stay 7 bits wide, and their unused top bit is ignored.
+  function automatic logic [6:0] meta_index(logic [6:0] field);
+    return 7'(field[INDEX_BITS-1:0]);
   endfunction
 
   function automatic logic [2:0] sat3(logic [2:0] counter, logic taken);
@@ -276,6 +316,10 @@
     return age(id, next_id) < age(other_id, next_id) || (id == other_id && slot > other_slot);
   endfunction
 
+  initial
+    if (TABLE_WORDS != 128 && TABLE_WORDS != 64)
+      $fatal(1, "bpu_model: TABLE_WORDS %0d, the hashes are given for 128 and 64 words", TABLE_WORDS);
+
   // STATE
   logic [1:0]  core_sync = 2'b00;
   logic [1:0]  axi_seen_sync = 2'b00;   // clk-domain copy of axi_rst_n for the divider clear
@@ -286,7 +330,7 @@
   logic        both_in_reset;
   logic        axi_edge;
 
-  logic [63:0] mem [MACROS][128];
+  logic [63:0] mem [MACROS][TABLE_WORDS];
   logic [7:0]  init_count;
   logic        init_done;
 
@@ -378,7 +422,7 @@
     alert <= bpu_tb_pkg::droop_level > trim;
 
   // PORT HANDSHAKES
-  assign init_done = init_count == 8'd128;
+  assign init_done = init_count == 8'(TABLE_WORDS);
   assign fetch_ready = ready_q && !core_rst;
   assign commit_ready = !core_rst && init_done && !barrier_clear;
   assign lookup_accept = fetch_valid && fetch_ready;
@@ -446,12 +490,10 @@
     logic [42:0] block;
     logic [2:0]  offset;
     logic [8:0]  base_index;
-    logic [7:0]  set;
     logic [8:0]  key_index;
     block = hashed.lookup.addr[47:5];
     offset = hashed.lookup.addr[4:2];
-    base_index = block[8:0];
-    set = block[7:0];
+    base_index = base_index_of(block);
     result = '0;
     result.hashed = hashed;
     for (int t = 1; t <= 4; t++) begin
@@ -460,7 +502,7 @@
     end
     result.base_word = mem[BASE_MACRO][base_index[8:2]];
     for (int way = 0; way < 4; way++)
-      result.btb_word[way] = mem[btb_macro(way, set[7])][set[6:0]];
+      result.btb_word[way] = mem[btb_macro(way, btb_half(block))][btb_word(block)];
 
     if (shadow_en) begin
       for (int entry = 0; entry < SBTB_DEPTH; entry++) begin
@@ -489,16 +531,16 @@
   // The reads of read_tables() as the macros see them: both tagged halves, the base word and the addressed BTB half.
   function automatic void log_reads(hashed_t hashed);
     logic [42:0] block;
-    logic [7:0]  set;
+    logic [8:0]  base_index;
     block = hashed.lookup.addr[47:5];
-    set = block[7:0];
+    base_index = base_index_of(block);
     for (int t = 1; t <= 4; t++) begin
       bpu_tb_pkg::model_read(macro_name(tage_macro(t, 3'd0)), int'(hashed.index[t]));
       bpu_tb_pkg::model_read(macro_name(tage_macro(t, 3'd4)), int'(hashed.index[t]));
     end
-    bpu_tb_pkg::model_read(macro_name(BASE_MACRO), int'(block[8:2]));
+    bpu_tb_pkg::model_read(macro_name(BASE_MACRO), int'(base_index[8:2]));
     for (int way = 0; way < 4; way++)
-      bpu_tb_pkg::model_read(macro_name(btb_macro(way, set[7])), int'(set[6:0]));
+      bpu_tb_pkg::model_read(macro_name(btb_macro(way, btb_half(block))), int'(btb_word(block)));
   endfunction
 
   // Per-slot provider, alternate and allocation choice, and the main BTB winner (cycle n+3).
@@ -520,7 +562,7 @@
     int              position;
     block = read.hashed.lookup.addr[47:5];
     offset = read.hashed.lookup.addr[4:2];
-    base_index = block[8:0];
+    base_index = base_index_of(block);
     tag_btb = btb_tag(block);
     result = '0;
     result.hashed = read.hashed;
@@ -634,7 +676,6 @@
     logic [1:0]  useful;
     logic [1:0]  useful_new;
     logic [13:0] tage_entry;
-    logic [7:0]  set;
 
     // execute
     logic [63:0] exe_meta;
@@ -707,8 +748,8 @@
       init_count_new = init_count;
       if (!init_done) begin
         for (int index = 0; index < MACROS; index++) begin
-          mem[index][init_count[6:0]] <= '0;
-          bpu_tb_pkg::model_write(macro_name(index), int'(init_count[6:0]), 64'd0, '1);
+          mem[index][init_count[INDEX_BITS-1:0]] <= '0;
+          bpu_tb_pkg::model_write(macro_name(index), int'(init_count[INDEX_BITS-1:0]), 64'd0, '1);
         end
         init_count_new = init_count + 8'd1;
       end
@@ -848,7 +889,7 @@
           // counter update
           if (commit_q.cond && at_slot) begin
             if (beat_meta[12:10] == 3'd0) begin
-              base_index = commit_q.block[8:0];
+              base_index = base_index_of(commit_q.block);
               position = 2 * (8 * int'(base_index[1:0]) + int'(commit_q.slot));
               write_en[BASE_MACRO] <= 1'b1;
               write_addr[BASE_MACRO] <= base_index[8:2];
@@ -868,7 +909,7 @@
               macro = tage_macro(int'(beat_meta[12:10]), commit_q.slot);
               position = 14 * int'(commit_q.slot[1:0]);
               write_en[macro] <= 1'b1;
-              write_addr[macro] <= beat_meta[19:13];
+              write_addr[macro] <= meta_index(beat_meta[19:13]);
               write_data[macro] <= 64'(tage_entry) << position;
               write_mask[macro] <= 64'h3fff << position;
             end
@@ -881,17 +922,16 @@
             macro = tage_macro(int'(beat_meta[37:35]), commit_q.slot);
             position = 14 * int'(commit_q.slot[1:0]);
             write_en[macro] <= 1'b1;
-            write_addr[macro] <= beat_meta[44:38];
+            write_addr[macro] <= meta_index(beat_meta[44:38]);
             write_data[macro] <= 64'(tage_entry) << position;
             write_mask[macro] <= 64'h3fff << position;
           end
 
           // BTB fill
           if (commit_q.taken && !(beat_meta[4] && beat_meta[2:0] == commit_q.slot)) begin
-            set = commit_q.block[7:0];
-            macro = btb_macro(int'(beat_meta[6:5]), set[7]);
+            macro = btb_macro(int'(beat_meta[6:5]), btb_half(commit_q.block));
             write_en[macro] <= 1'b1;
-            write_addr[macro] <= set[6:0];
+            write_addr[macro] <= btb_word(commit_q.block);
             write_data[macro] <= {1'b1, commit_q.cond, commit_q.slot, btb_tag(commit_q.block), commit_q.target[47:2]};
             write_mask[macro] <= '1;
           end
@@ -934,7 +974,8 @@
                                     cond: exe_q.cond, target: exe_q.target[47:2]};
         exe_write_q.sbuf_entry <= '{valid: 1'b1, retired: 1'b0, id: exe_q.id,
                                     table_number: exe_meta[12:10],
-                                    index: (exe_meta[12:10] == 3'd0) ? exe_q.block[8:0] : {2'b00, exe_meta[19:13]},
+                                    index: (exe_meta[12:10] == 3'd0) ? base_index_of(exe_q.block)
+                                                                     : {2'b00, meta_index(exe_meta[19:13])},
                                     slot: exe_q.slot,
                                     ctr: (exe_meta[12:10] == 3'd0) ? {1'b0, sat2(exe_meta[55:54], exe_q.taken)}
                                                                    : sat3(exe_meta[31:29], exe_q.taken)};
@@ -1025,7 +1066,7 @@
         sbuf[entry] <= sbuf_new[entry];
       // A flush accepted at this edge frees every ID after flush_id, and the lookup accepted with it is dropped.
       ready_count = flush_accept ? 6'(flush_id + 6'd1 - oldest_id_new) : 6'(next_id_new - oldest_id_new);
-      ready_q <= init_count_new == 8'd128 && ready_count < 6'd63 && !barrier_take && !barrier_drain;
+      ready_q <= init_count_new == 8'(TABLE_WORDS) && ready_count < 6'd63 && !barrier_take && !barrier_drain;
     end
   end
 
