diff -ruN a/rtl/bpu.sv b/rtl/bpu.sv
--- a/rtl/bpu.sv	2026-12-24 11:10:21.754411855 +0000
+++ b/rtl/bpu.sv	2026-12-24 11:10:21.759770049 +0000
@@ -144,7 +144,7 @@
 
   // INITIALISATION
   logic init_busy;
-  logic [6:0] init_word;
+  logic [INDEX_BITS-1:0] init_word;
   logic active;
   logic active_next;
 
@@ -284,8 +284,8 @@
   logic [HISTORY_BITS-1:0] history;
   logic read_valid;
   logic [TABLES:1][INDEX_BITS-1:0] tage_address;
-  logic [6:0] base_address;
-  logic [6:0] btb_address;
+  logic [INDEX_BITS-1:0] base_address;
+  logic [INDEX_BITS-1:0] btb_address;
   logic btb_half;
   logic [TABLES:1][INDEX_BITS-1:0] search_index;
   block_t search_block;
@@ -332,7 +332,7 @@
   target_t write_target;
   logic update_valid;
   logic [2:0] update_table;
-  logic [8:0] update_index;
+  logic [SHADOW_INDEX_BITS-1:0] update_index;
   logic [2:0] update_ctr;
   logic shadow_found;
   logic [2:0] shadow_slot;
@@ -373,7 +373,7 @@
     .core_reset        (predictor_reset),
     .scan_en           (scan_en),
     .shadow_enable     (shadow_enable),
-    .search_base_index (search_block[8:0]),
+    .search_base_index (base_index(search_block)),
     .search_index      (search_index),
     .found             (buffer_found),
     .found_ctr         (buffer_ctr),
@@ -429,15 +429,15 @@
 
   // COMMIT AND MACRO WRITES
   logic [TABLES:1][1:0] tage_wen;
-  logic [TABLES:1][6:0] tage_waddr;
+  logic [TABLES:1][INDEX_BITS-1:0] tage_waddr;
   logic [TABLES:1][63:0] tage_wdata;
   logic [TABLES:1][63:0] tage_wmask;
   logic base_wen;
-  logic [6:0] base_waddr;
+  logic [INDEX_BITS-1:0] base_waddr;
   logic [63:0] base_wdata;
   logic [63:0] base_wmask;
   logic [WAYS-1:0][1:0] btb_wen;
-  logic [6:0] btb_waddr;
+  logic [INDEX_BITS-1:0] btb_waddr;
   logic [63:0] btb_wdata;
 
   bpu_commit u_commit (
diff -ruN a/rtl/bpu_commit.sv b/rtl/bpu_commit.sv
--- a/rtl/bpu_commit.sv	2026-12-24 11:10:21.753772398 +0000
+++ b/rtl/bpu_commit.sv	2026-12-24 11:10:21.759053117 +0000
@@ -6,7 +6,7 @@
   input  logic                              core_reset,
   input  logic                              active,
   input  logic                              init_busy,
-  input  logic [6:0]                        init_word,
+  input  logic [INDEX_BITS-1:0]             init_word,
 
   // commit port
   input  logic                              commit_valid,
@@ -27,15 +27,15 @@
 
   // macro write pins
   output logic [TABLES:1][1:0]              tage_wen,
-  output logic [TABLES:1][6:0]              tage_waddr,
+  output logic [TABLES:1][INDEX_BITS-1:0]   tage_waddr,
   output logic [TABLES:1][63:0]             tage_wdata,
   output logic [TABLES:1][63:0]             tage_wmask,
   output logic                              base_wen,
-  output logic [6:0]                        base_waddr,
+  output logic [INDEX_BITS-1:0]             base_waddr,
   output logic [63:0]                       base_wdata,
   output logic [63:0]                       base_wmask,
   output logic [WAYS-1:0][1:0]              btb_wen,
-  output logic [6:0]                        btb_waddr,
+  output logic [INDEX_BITS-1:0]             btb_waddr,
   output logic [63:0]                       btb_wdata
 );
 
@@ -85,13 +85,13 @@
       meta_way <= commit_meta.way;
       meta_taken <= commit_meta.taken;
       meta_provider <= commit_meta.provider;
-      meta_provider_index <= commit_meta.provider_index;
+      meta_provider_index <= commit_meta.provider_index[INDEX_BITS-1:0];
       meta_provider_tag <= commit_meta.provider_tag;
       meta_provider_ctr <= commit_meta.provider_ctr;
       meta_provider_u <= commit_meta.provider_u;
       meta_altpred <= commit_meta.altpred;
       meta_alloc_table <= commit_meta.alloc_table;
-      meta_alloc_index <= commit_meta.alloc_index;
+      meta_alloc_index <= commit_meta.alloc_index[INDEX_BITS-1:0];
       meta_alloc_tag <= commit_meta.alloc_tag;
       meta_base_ctr <= commit_meta.base_ctr;
     end
@@ -188,7 +188,7 @@
 
   // BASE TABLE WRITE REGISTERS
   logic base_write_enable;
-  logic [6:0] base_write_address;
+  logic [INDEX_BITS-1:0] base_write_address;
   logic [1:0] base_write_value;
   logic [31:0] base_write_position;
 
@@ -201,7 +201,7 @@
   end
 
   always_ff @(posedge clk) begin
-    base_write_address <= stage_addr[8:2];
+    base_write_address <= base_word(stage_addr);
     if (initial_value) begin
       base_write_value <= 2'b00;
       base_write_position <= '1;
@@ -223,7 +223,7 @@
 
   // BTB WRITE REGISTERS
   logic [WAYS-1:0][1:0] btb_write_enable;
-  logic [6:0] btb_write_address;
+  logic [INDEX_BITS-1:0] btb_write_address;
   btb_entry_t btb_write_entry;
 
   always_ff @(posedge clk) begin
@@ -231,18 +231,18 @@
       btb_write_enable <= '0;
     end else begin
       for (int w = 0; w < WAYS; w++) begin
-        btb_write_enable[w][0] <= btb_write && (meta_way == 2'(w)) && !stage_addr[7];
-        btb_write_enable[w][1] <= btb_write && (meta_way == 2'(w)) && stage_addr[7];
+        btb_write_enable[w][0] <= btb_write && (meta_way == 2'(w)) && !stage_addr[BTB_SET_BITS-1];
+        btb_write_enable[w][1] <= btb_write && (meta_way == 2'(w)) && stage_addr[BTB_SET_BITS-1];
       end
     end
   end
 
   always_ff @(posedge clk) begin
-    btb_write_address <= stage_addr[6:0];
+    btb_write_address <= stage_addr[INDEX_BITS-1:0];
     if (initial_value) begin
       btb_write_entry <= '0;
     end else begin
-      btb_write_entry <= {1'b1, stage_cond, stage_slot, btb_tag(stage_addr[42:8]), stage_target};
+      btb_write_entry <= {1'b1, stage_cond, stage_slot, btb_tag(stage_addr), stage_target};
     end
   end
 
diff -ruN a/rtl/bpu_execute.sv b/rtl/bpu_execute.sv
--- a/rtl/bpu_execute.sv	2026-12-24 11:10:21.753848050 +0000
+++ b/rtl/bpu_execute.sv	2026-12-24 11:10:21.759112077 +0000
@@ -38,7 +38,7 @@
   output target_t               write_target,
   output logic                  update_valid,
   output logic [2:0]            update_table,
-  output logic [8:0]            update_index,
+  output logic [SHADOW_INDEX_BITS-1:0] update_index,
   output logic [2:0]            update_ctr
 );
 
@@ -105,7 +105,8 @@
       write_cond <= e0_cond;
       write_target <= e0_target;
       update_table <= execute_meta.provider;
-      update_index <= (execute_meta.provider == 3'd0) ? e0_block[8:0] : {2'b00, execute_meta.provider_index};
+      update_index <= (execute_meta.provider == 3'd0) ? base_index(e0_block)
+                                                      : SHADOW_INDEX_BITS'(execute_meta.provider_index);
       update_ctr <= e1_ctr;
     end
   end
diff -ruN a/rtl/bpu_hash.sv b/rtl/bpu_hash.sv
--- a/rtl/bpu_hash.sv	2026-12-24 11:10:21.753891140 +0000
+++ b/rtl/bpu_hash.sv	2026-12-24 11:10:21.759156721 +0000
@@ -17,7 +17,7 @@
     end
   end
 
-  assign btb_tag_out = btb_tag(block[42:8]);
+  assign btb_tag_out = btb_tag(block);
   assign block_next = block + 43'd1;
 
 endmodule
diff -ruN a/rtl/bpu_init.sv b/rtl/bpu_init.sv
--- a/rtl/bpu_init.sv	2026-12-24 11:10:21.753959809 +0000
+++ b/rtl/bpu_init.sv	2026-12-24 11:10:21.759199501 +0000
@@ -5,14 +5,14 @@
   input  logic       clk,
   input  logic       core_reset,
   output logic       busy,          // a word is written this cycle
-  output logic [6:0] word,
+  output logic [INDEX_BITS-1:0] word,
   output logic       active,        // ports open this cycle
   output logic       active_next
 );
 
   logic busy_next;
 
-  assign busy_next = busy && (word != 7'(INIT_WORDS - 1));
+  assign busy_next = busy && (word != INDEX_BITS'(INIT_WORDS - 1));
   assign active_next = !core_reset && !busy_next;
 
   always_ff @(posedge clk) begin
@@ -22,7 +22,7 @@
       active <= 1'b0;
     end else begin
       busy <= busy_next;
-      word <= word + {6'd0, busy};
+      word <= word + INDEX_BITS'(busy);
       active <= active_next;
     end
   end
diff -ruN a/rtl/bpu_lookup_compare.sv b/rtl/bpu_lookup_compare.sv
--- a/rtl/bpu_lookup_compare.sv	2026-12-24 11:10:21.753542177 +0000
+++ b/rtl/bpu_lookup_compare.sv	2026-12-24 11:10:21.758549474 +0000
@@ -170,7 +170,7 @@
 
   always_comb begin
     for (int w = 0; w < WAYS; w++) begin
-      way_entry[w] = btb_entry_t'(btb_rdata[w][compare_block[7]]);
+      way_entry[w] = btb_entry_t'(btb_rdata[w][compare_block[BTB_SET_BITS-1]]);
       way_hit[w] = way_entry[w].valid && (way_entry[w].tag == compare_btb_tag)
                    && (way_entry[w].slot >= compare_offset);
       way_sequential[w] = way_entry[w].target == {compare_block_next, 3'b000};
diff -ruN a/rtl/bpu_lookup_index.sv b/rtl/bpu_lookup_index.sv
--- a/rtl/bpu_lookup_index.sv	2026-12-24 11:10:21.754007508 +0000
+++ b/rtl/bpu_lookup_index.sv	2026-12-24 11:10:21.759244946 +0000
@@ -14,8 +14,8 @@
   output logic                              hash_valid,
   output logic                              read_valid,
   output logic [TABLES:1][INDEX_BITS-1:0]   tage_address,
-  output logic [6:0]                        base_address,
-  output logic [6:0]                        btb_address,
+  output logic [INDEX_BITS-1:0]             base_address,
+  output logic [INDEX_BITS-1:0]             btb_address,
   output logic                              btb_half,
   output logic [TABLES:1][INDEX_BITS-1:0]   search_index,
   output block_t                            search_block,
@@ -82,9 +82,9 @@
       tage_address <= hash_index;
       search_index <= hash_index;
       search_block <= hash_block;
-      base_address <= hash_block[8:2];
-      btb_address <= hash_block[6:0];
-      btb_half <= hash_block[7];
+      base_address <= base_word(hash_block);
+      btb_address <= hash_block[INDEX_BITS-1:0];
+      btb_half <= hash_block[BTB_SET_BITS-1];
       read_tage_tag <= hash_tag;
       read_btb_tag <= hash_btb_tag;
       read_block <= hash_block;
diff -ruN a/rtl/bpu_lookup_select.sv b/rtl/bpu_lookup_select.sv
--- a/rtl/bpu_lookup_select.sv	2026-12-24 11:10:21.754053003 +0000
+++ b/rtl/bpu_lookup_select.sv	2026-12-24 11:10:21.759290341 +0000
@@ -148,11 +148,11 @@
     meta.alt_table = chosen.alt_table;
     for (int t = 1; t <= TABLES; t++) begin
       if (chosen.provider == 3'(t)) begin
-        meta.provider_index = select_tage_index[t];
+        meta.provider_index = META_INDEX_BITS'(select_tage_index[t]);
         meta.provider_tag = select_tage_tag[t];
       end
       if (chosen.alloc_table == 3'(t)) begin
-        meta.alloc_index = select_tage_index[t];
+        meta.alloc_index = META_INDEX_BITS'(select_tage_index[t]);
         meta.alloc_tag = select_tage_tag[t];
       end
     end
@@ -166,7 +166,7 @@
   assign record_meta.known = meta.known;
   assign record_meta.slot = meta.slot;
   assign record_meta.provider = meta.provider;
-  assign record_meta.provider_index = meta.provider_index;
+  assign record_meta.provider_index = meta.provider_index[INDEX_BITS-1:0];
   assign record_meta.provider_ctr = meta.provider_ctr;
   assign record_meta.base_ctr = meta.base_ctr;
 
diff -ruN a/rtl/bpu_pkg.sv b/rtl/bpu_pkg.sv
--- a/rtl/bpu_pkg.sv	2026-12-24 11:10:21.754105652 +0000
+++ b/rtl/bpu_pkg.sv	2026-12-24 11:10:21.759342980 +0000
@@ -9,16 +9,26 @@
   localparam int SLOTS = 8;
   localparam int WAYS = 4;
   localparam int HISTORY_BITS = 64;
-  localparam int INIT_WORDS = 128;
+  localparam int TABLE_WORDS = 128;     // words of every main table macro
+  localparam int INIT_WORDS = TABLE_WORDS;
 
   // WIDTHS
   localparam int BLOCK_BITS = 43;
   localparam int TARGET_BITS = 46;
-  localparam int INDEX_BITS = 7;
+  localparam int INDEX_BITS = $clog2(TABLE_WORDS);
+  localparam int BASE_INDEX_BITS = INDEX_BITS + 2;
+  localparam int BTB_SET_BITS = INDEX_BITS + 1;
+  localparam int SHADOW_INDEX_BITS = BASE_INDEX_BITS;
+  localparam int META_INDEX_BITS = 7;   // index fields of the metadata at every depth
   localparam int TAG_BITS = 9;
   localparam int BTB_TAG_BITS = 13;
   localparam int ENTRY_BITS = 14;
 
+  // Hash widths of 128-word tables. Bits above the macro word are folded into a tag or the base index.
+  localparam int FULL_INDEX_BITS = 7;
+  localparam int FULL_BASE_INDEX_BITS = 9;
+  localparam int FULL_BTB_SET_BITS = 8;
+
   typedef logic [BLOCK_BITS-1:0] block_t;
   typedef logic [TARGET_BITS-1:0] target_t;
   typedef logic [5:0] id_t;
@@ -31,13 +41,13 @@
     logic shadow_ctr;
     logic [1:0] base_ctr;
     logic [TAG_BITS-1:0] alloc_tag;
-    logic [INDEX_BITS-1:0] alloc_index;
+    logic [META_INDEX_BITS-1:0] alloc_index;
     logic [2:0] alloc_table;
     logic altpred;
     logic [1:0] provider_u;
     logic [2:0] provider_ctr;
     logic [TAG_BITS-1:0] provider_tag;
-    logic [INDEX_BITS-1:0] provider_index;
+    logic [META_INDEX_BITS-1:0] provider_index;
     logic [2:0] provider;
     logic cond;
     logic taken;
@@ -124,21 +134,51 @@
     end
   endfunction
 
+  function automatic logic [FULL_INDEX_BITS-1:0] tage_full_index(input logic [13:0] block_low,
+                                                                input logic [HISTORY_BITS-1:0] history,
+                                                                input int table_number);
+    tage_full_index = block_low[6:0] ^ block_low[13:7] ^ fold7(history, history_length(table_number));
+  endfunction
+
   function automatic logic [INDEX_BITS-1:0] tage_index(input logic [13:0] block_low,
                                                       input logic [HISTORY_BITS-1:0] history,
                                                       input int table_number);
-    tage_index = block_low[6:0] ^ block_low[13:7] ^ fold7(history, history_length(table_number));
+    tage_index = INDEX_BITS'(tage_full_index(block_low, history, table_number));
   endfunction
 
+  // Index bits above the macro word go into the top bits of the tag, so that two entries that share a word
+  // through them still compare different tags. At 128 words no bit is left over.
   function automatic logic [TAG_BITS-1:0] tage_tag(input logic [17:0] block_low,
                                                   input logic [HISTORY_BITS-1:0] history,
                                                   input int table_number);
+    logic [FULL_INDEX_BITS-1:0] full_index;
+    full_index = tage_full_index(block_low[13:0], history, table_number);
     tage_tag = block_low[8:0] ^ block_low[17:9] ^ fold9(history, history_length(table_number))
                ^ {fold8(history, history_length(table_number)), 1'b0};
+    for (int i = INDEX_BITS; i < FULL_INDEX_BITS; i++) begin
+      tage_tag[TAG_BITS - FULL_INDEX_BITS + i] = tage_tag[TAG_BITS - FULL_INDEX_BITS + i] ^ full_index[i];
+    end
+  endfunction
+
+  // Block bits above the set go into the top bits of the tag, which no other bit of B[42:34] reaches.
+  function automatic logic [BTB_TAG_BITS-1:0] btb_tag(input block_t block);
+    btb_tag = block[20:8] ^ block[33:21] ^ {4'b0, block[42:34]};
+    for (int i = BTB_SET_BITS; i < FULL_BTB_SET_BITS; i++) begin
+      btb_tag[BTB_TAG_BITS - FULL_BTB_SET_BITS + i] = btb_tag[BTB_TAG_BITS - FULL_BTB_SET_BITS + i] ^ block[i];
+    end
+  endfunction
+
+  // Block bits above the base index are folded into its top bit. The base table is untagged, so blocks that
+  // differ in all of these bits share counters.
+  function automatic logic [INDEX_BITS-1:0] base_word(input block_t block);
+    base_word = block[BASE_INDEX_BITS-1:2];
+    for (int i = BASE_INDEX_BITS; i < FULL_BASE_INDEX_BITS; i++) begin
+      base_word[INDEX_BITS-1] = base_word[INDEX_BITS-1] ^ block[i];
+    end
   endfunction
 
-  function automatic logic [BTB_TAG_BITS-1:0] btb_tag(input logic [42:8] block_high);
-    btb_tag = block_high[20:8] ^ block_high[33:21] ^ {4'b0, block_high[42:34]};
+  function automatic logic [BASE_INDEX_BITS-1:0] base_index(input block_t block);
+    base_index = {base_word(block), block[1:0]};
   endfunction
 
   // COUNTERS
diff -ruN a/rtl/bpu_shadow_buffer.sv b/rtl/bpu_shadow_buffer.sv
--- a/rtl/bpu_shadow_buffer.sv	2026-12-24 11:10:21.754205088 +0000
+++ b/rtl/bpu_shadow_buffer.sv	2026-12-24 11:10:21.759573492 +0000
@@ -8,7 +8,7 @@
   input  logic                                  shadow_enable,
 
   // search in the read cycle, result registered
-  input  logic [8:0]                            search_base_index,
+  input  logic [SHADOW_INDEX_BITS-1:0]          search_base_index,
   input  logic [TABLES:1][INDEX_BITS-1:0]       search_index,
   output logic [TABLES:0][SLOTS-1:0]            found,
   output logic [TABLES:0][SLOTS-1:0][2:0]       found_ctr,
@@ -17,7 +17,7 @@
   input  logic                                  write_valid,
   input  id_t                                   write_id,
   input  logic [2:0]                            write_table,
-  input  logic [8:0]                            write_index,
+  input  logic [SHADOW_INDEX_BITS-1:0]          write_index,
   input  logic [2:0]                            write_slot,
   input  logic [2:0]                            write_ctr,
 
@@ -40,12 +40,12 @@
   logic [DEPTH-1:0] entry_retired;
   id_t [DEPTH-1:0] entry_id;
   logic [DEPTH-1:0][2:0] entry_table;
-  logic [DEPTH-1:0][8:0] entry_index;
+  logic [DEPTH-1:0][SHADOW_INDEX_BITS-1:0] entry_index;
   logic [DEPTH-1:0][2:0] entry_slot;
   logic [DEPTH-1:0][2:0] entry_ctr;
 
   // SEARCH
-  logic [DEPTH-1:0][8:0] lookup_index;
+  logic [DEPTH-1:0][SHADOW_INDEX_BITS-1:0] lookup_index;
   logic [DEPTH-1:0] search_hit;
   logic [TABLES:0][SLOTS-1:0] found_next;
   logic [TABLES:0][SLOTS-1:0][2:0] found_ctr_next;
@@ -53,10 +53,10 @@
   always_comb begin
     for (int e = 0; e < DEPTH; e++) begin
       case (entry_table[e])
-        3'd1: lookup_index[e] = {2'b00, search_index[1]};
-        3'd2: lookup_index[e] = {2'b00, search_index[2]};
-        3'd3: lookup_index[e] = {2'b00, search_index[3]};
-        3'd4: lookup_index[e] = {2'b00, search_index[4]};
+        3'd1: lookup_index[e] = SHADOW_INDEX_BITS'(search_index[1]);
+        3'd2: lookup_index[e] = SHADOW_INDEX_BITS'(search_index[2]);
+        3'd3: lookup_index[e] = SHADOW_INDEX_BITS'(search_index[3]);
+        3'd4: lookup_index[e] = SHADOW_INDEX_BITS'(search_index[4]);
         default: lookup_index[e] = search_base_index;
       endcase
       search_hit[e] = entry_valid[e] && (entry_index[e] == lookup_index[e]);
@@ -148,7 +148,7 @@
 
     id_t id_word;
     logic [2:0] table_word;
-    logic [8:0] index_word;
+    logic [SHADOW_INDEX_BITS-1:0] index_word;
     logic [2:0] slot_word;
     logic [2:0] ctr_word;
 
diff -ruN a/rtl/bpu_sram_128x64.sv b/rtl/bpu_sram_128x64.sv
--- a/rtl/bpu_sram_128x64.sv	2026-12-24 11:10:21.754491795 +0000
+++ b/rtl/bpu_sram_128x64.sv	2026-12-24 11:10:21.759832697 +0000
@@ -1,14 +1,16 @@
 // Wrapper around one 128x64 register file macro, both ports on the core clock.
-module bpu_sram_128x64 (
-  input  logic        clk,
-  input  logic        scan_en,
-  input  logic        ren,
-  input  logic [6:0]  raddr,
-  output logic [63:0] rdata,
-  input  logic        wen,
-  input  logic [6:0]  waddr,
-  input  logic [63:0] wdata,
-  input  logic [63:0] wmask
+module bpu_sram_128x64
+  import bpu_pkg::*;
+(
+  input  logic                  clk,
+  input  logic                  scan_en,
+  input  logic                  ren,
+  input  logic [INDEX_BITS-1:0] raddr,
+  output logic [63:0]           rdata,
+  input  logic                  wen,
+  input  logic [INDEX_BITS-1:0] waddr,
+  input  logic [63:0]           wdata,
+  input  logic [63:0]           wmask
 );
 
   // PORT CLOCK GATES
