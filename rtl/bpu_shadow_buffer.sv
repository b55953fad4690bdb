// Shadow buffer of speculative counter updates, one entry per table, index and slot.
module bpu_shadow_buffer
  import bpu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  core_reset,
  input  logic                                  scan_en,
  input  logic                                  shadow_enable,

  // search in the read cycle, result registered
  input  logic [8:0]                            search_base_index,
  input  logic [TABLES:1][INDEX_BITS-1:0]       search_index,
  output logic [TABLES:0][SLOTS-1:0]            found,
  output logic [TABLES:0][SLOTS-1:0][2:0]       found_ctr,

  // write from the execute pipeline
  input  logic                                  write_valid,
  input  id_t                                   write_id,
  input  logic [2:0]                            write_table,
  input  logic [8:0]                            write_index,
  input  logic [2:0]                            write_slot,
  input  logic [2:0]                            write_ctr,

  // squash and retirement
  input  logic                                  flush_valid,
  input  id_t                                   flush_id,
  input  logic [2:0]                            flush_slot,
  input  logic                                  commit_valid,
  input  id_t                                   commit_id,
  input  id_t                                   oldest,
  input  id_t                                   next,

  output logic [5:0]                            count
);

  localparam int DEPTH = SHADOW_DEPTH;

  // ENTRIES
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_retired;
  id_t [DEPTH-1:0] entry_id;
  logic [DEPTH-1:0][2:0] entry_table;
  logic [DEPTH-1:0][8:0] entry_index;
  logic [DEPTH-1:0][2:0] entry_slot;
  logic [DEPTH-1:0][2:0] entry_ctr;

  // SEARCH
  logic [DEPTH-1:0][8:0] lookup_index;
  logic [DEPTH-1:0] search_hit;
  logic [TABLES:0][SLOTS-1:0] found_next;
  logic [TABLES:0][SLOTS-1:0][2:0] found_ctr_next;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      case (entry_table[e])
        3'd1: lookup_index[e] = {2'b00, search_index[1]};
        3'd2: lookup_index[e] = {2'b00, search_index[2]};
        3'd3: lookup_index[e] = {2'b00, search_index[3]};
        3'd4: lookup_index[e] = {2'b00, search_index[4]};
        default: lookup_index[e] = search_base_index;
      endcase
      search_hit[e] = entry_valid[e] && (entry_index[e] == lookup_index[e]);
    end
  end

  always_comb begin
    found_next = '0;
    found_ctr_next = '0;
    for (int e = 0; e < DEPTH; e++) begin
      for (int t = 0; t <= TABLES; t++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (search_hit[e] && (entry_table[e] == 3'(t)) && (entry_slot[e] == 3'(s))) begin
            found_next[t][s] = 1'b1;
            found_ctr_next[t][s] = found_ctr_next[t][s] | entry_ctr[e];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    found <= found_next & {(TABLES + 1) * SLOTS{shadow_enable}};
    found_ctr <= found_ctr_next;
  end

  // WRITE CHOICE
  logic [DEPTH-1:0] write_match;
  logic [DEPTH-1:0] write_select;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      write_match[e] = entry_valid[e] && (entry_table[e] == write_table) && (entry_index[e] == write_index)
                       && (entry_slot[e] == write_slot);
    end
  end

  bpu_shadow_replace #(.DEPTH(DEPTH)) u_replace (
    .clk           (clk),
    .core_reset    (core_reset),
    .entry_valid   (entry_valid),
    .entry_retired (entry_retired),
    .entry_id      (entry_id),
    .entry_match   (write_match),
    .next          (next),
    .request       (write_valid),
    .request_id    (write_id),
    .write_select  (write_select)
  );

  // STATE UPDATE
  logic write_retired;

  assign write_retired = commit_valid && up_to_commit(write_id, oldest, commit_id);

  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic flush_free;
    logic retire;
    logic payload_clock;

    assign flush_free = flush_valid && !entry_retired[e]
                        && (after_flush(entry_id[e], flush_id, next)
                            || ((entry_id[e] == flush_id) && (entry_slot[e] > flush_slot)));
    assign retire = commit_valid && entry_valid[e] && up_to_commit(entry_id[e], oldest, commit_id);

    // Retired entries leave one cycle after they are marked, when the macro write is visible.
    always_ff @(posedge clk) begin
      if (core_reset) begin
        entry_valid[e] <= 1'b0;
        entry_retired[e] <= 1'b0;
      end else if (write_select[e]) begin
        entry_valid[e] <= 1'b1;
        entry_retired[e] <= write_retired;
      end else begin
        entry_valid[e] <= entry_valid[e] && !entry_retired[e] && !flush_free;
        entry_retired[e] <= entry_retired[e] || retire;
      end
    end

    bpu_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_select[e]),
      .test_enable (scan_en),
      .gclk        (payload_clock)
    );

    id_t id_word;
    logic [2:0] table_word;
    logic [8:0] index_word;
    logic [2:0] slot_word;
    logic [2:0] ctr_word;

    always_ff @(posedge payload_clock) begin
      id_word <= write_id;
      table_word <= write_table;
      index_word <= write_index;
      slot_word <= write_slot;
      ctr_word <= write_ctr;
    end

    assign entry_id[e] = id_word;
    assign entry_table[e] = table_word;
    assign entry_index[e] = index_word;
    assign entry_slot[e] = slot_word;
    assign entry_ctr[e] = ctr_word;
  end

  // OCCUPANCY
  always_comb begin
    count = '0;
    for (int e = 0; e < DEPTH; e++) begin
      count = count + {5'd0, entry_valid[e]};
    end
  end

endmodule
