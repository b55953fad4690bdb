// Sizes, field layouts and hashing functions of the branch predictor.
package bpu_pkg;

  // SIZES
  localparam int SHADOW_DEPTH = 40;
  localparam int SHADOW_BTB_DEPTH = 16;
  localparam int ID_COUNT = 64;
  localparam int TABLES = 4;
  localparam int SLOTS = 8;
  localparam int WAYS = 4;
  localparam int HISTORY_BITS = 64;
  localparam int INIT_WORDS = 128;

  // WIDTHS
  localparam int BLOCK_BITS = 43;
  localparam int TARGET_BITS = 46;
  localparam int INDEX_BITS = 7;
  localparam int TAG_BITS = 9;
  localparam int BTB_TAG_BITS = 13;
  localparam int ENTRY_BITS = 14;

  typedef logic [BLOCK_BITS-1:0] block_t;
  typedef logic [TARGET_BITS-1:0] target_t;
  typedef logic [5:0] id_t;

  // PREDICTION METADATA
  typedef struct packed {
    logic [2:0] alt_table;
    logic on_path;
    logic [2:0] offset;
    logic shadow_ctr;
    logic [1:0] base_ctr;
    logic [TAG_BITS-1:0] alloc_tag;
    logic [INDEX_BITS-1:0] alloc_index;
    logic [2:0] alloc_table;
    logic altpred;
    logic [1:0] provider_u;
    logic [2:0] provider_ctr;
    logic [TAG_BITS-1:0] provider_tag;
    logic [INDEX_BITS-1:0] provider_index;
    logic [2:0] provider;
    logic cond;
    logic taken;
    logic shadow_btb;
    logic [1:0] way;
    logic main_hit;
    logic known;
    logic [2:0] slot;
  } meta_t;

  // Fields of the metadata that execute reads back from the record
  typedef struct packed {
    logic known;
    logic [2:0] slot;
    logic [2:0] provider;
    logic [INDEX_BITS-1:0] provider_index;
    logic [2:0] provider_ctr;
    logic [1:0] base_ctr;
  } record_meta_t;

  // MACRO ENTRIES
  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic [2:0] ctr;
    logic [1:0] u;
  } tage_entry_t;

  typedef struct packed {
    logic valid;
    logic cond;
    logic [2:0] slot;
    logic [BTB_TAG_BITS-1:0] tag;
    target_t target;
  } btb_entry_t;

  // Per-slot result of the tagged-table compare
  typedef struct packed {
    logic [2:0] provider;
    logic [2:0] alt_table;
    logic [2:0] provider_ctr;
    logic [1:0] provider_u;
    logic direction;
    logic altpred;
    logic [2:0] alloc_table;
    logic [1:0] base_ctr;
    logic shadow_ctr;
  } slot_result_t;

  // HASHING
  function automatic int history_length(input int table_number);
    case (table_number)
      1: history_length = 5;
      2: history_length = 12;
      3: history_length = 27;
      default: history_length = 64;
    endcase
  endfunction

  // Chunk k of the history, bits k*W to k*W+W-1, is folded onto the W result bits
  function automatic logic [6:0] fold7(input logic [HISTORY_BITS-1:0] history, input int length);
    fold7 = '0;
    for (int i = 0; i < HISTORY_BITS; i++) begin
      if (i < length) begin
        fold7[i % 7] = fold7[i % 7] ^ history[i];
      end
    end
  endfunction

  function automatic logic [7:0] fold8(input logic [HISTORY_BITS-1:0] history, input int length);
    fold8 = '0;
    for (int i = 0; i < HISTORY_BITS; i++) begin
      if (i < length) begin
        fold8[i % 8] = fold8[i % 8] ^ history[i];
      end
    end
  endfunction

  function automatic logic [8:0] fold9(input logic [HISTORY_BITS-1:0] history, input int length);
    fold9 = '0;
    for (int i = 0; i < HISTORY_BITS; i++) begin
      if (i < length) begin
        fold9[i % 9] = fold9[i % 9] ^ history[i];
      end
    end
  endfunction

  function automatic logic [INDEX_BITS-1:0] tage_index(input logic [13:0] block_low,
                                                      input logic [HISTORY_BITS-1:0] history,
                                                      input int table_number);
    tage_index = block_low[6:0] ^ block_low[13:7] ^ fold7(history, history_length(table_number));
  endfunction

  function automatic logic [TAG_BITS-1:0] tage_tag(input logic [17:0] block_low,
                                                  input logic [HISTORY_BITS-1:0] history,
                                                  input int table_number);
    tage_tag = block_low[8:0] ^ block_low[17:9] ^ fold9(history, history_length(table_number))
               ^ {fold8(history, history_length(table_number)), 1'b0};
  endfunction

  function automatic logic [BTB_TAG_BITS-1:0] btb_tag(input logic [42:8] block_high);
    btb_tag = block_high[20:8] ^ block_high[33:21] ^ {4'b0, block_high[42:34]};
  endfunction

  // COUNTERS
  function automatic logic [2:0] saturate3(input logic [2:0] counter, input logic taken);
    if (taken) begin
      saturate3 = (counter == 3'd7) ? counter : counter + 3'd1;
    end else begin
      saturate3 = (counter == 3'd0) ? counter : counter - 3'd1;
    end
  endfunction

  function automatic logic [1:0] saturate2(input logic [1:0] counter, input logic taken);
    if (taken) begin
      saturate2 = (counter == 2'd3) ? counter : counter + 2'd1;
    end else begin
      saturate2 = (counter == 2'd0) ? counter : counter - 2'd1;
    end
  endfunction

  // ID WINDOWS
  // An ID after flush_id and before the allocation pointer
  function automatic logic after_flush(input id_t id, input id_t flush_id, input id_t next);
    id_t distance;
    id_t span;
    distance = id - flush_id - 6'd1;
    span = next - flush_id - 6'd1;
    after_flush = distance < span;
  endfunction

  // An ID from oldest up to commit_id
  function automatic logic up_to_commit(input id_t id, input id_t oldest, input id_t commit_id);
    id_t distance;
    id_t span;
    distance = id - oldest;
    span = commit_id - oldest;
    up_to_commit = distance <= span;
  endfunction

endpackage
