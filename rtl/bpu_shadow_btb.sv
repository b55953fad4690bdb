// Fully associative shadow BTB filled from execute resolutions.
module bpu_shadow_btb
  import bpu_pkg::*;
(
  input  logic                clk,
  input  logic                core_reset,
  input  logic                scan_en,
  input  logic                shadow_enable,

  // search in the read cycle, result registered
  input  block_t              search_block,
  input  logic [2:0]          search_offset,
  output logic                found,
  output logic [2:0]          found_slot,
  output logic                found_cond,
  output target_t             found_target,

  // write from the execute pipeline
  input  logic                write_valid,
  input  id_t                 write_id,
  input  block_t              write_block,
  input  logic [2:0]          write_slot,
  input  logic                write_cond,
  input  target_t             write_target,

  // squash and retirement
  input  logic                flush_valid,
  input  id_t                 flush_id,
  input  logic [2:0]          flush_slot,
  input  logic                commit_valid,
  input  id_t                 commit_id,
  input  id_t                 oldest,
  input  id_t                 next,

  output logic [4:0]          count
);

  localparam int DEPTH = SHADOW_BTB_DEPTH;

  // ENTRIES
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_retired;
  id_t [DEPTH-1:0] entry_id;
  block_t [DEPTH-1:0] entry_block;
  logic [DEPTH-1:0][2:0] entry_slot;
  logic [DEPTH-1:0] entry_cond;
  target_t [DEPTH-1:0] entry_target;

  // SEARCH
  logic [DEPTH-1:0] search_hit;
  logic [SLOTS-1:0] slot_hit;
  logic [SLOTS-1:0] first_slot;
  logic [DEPTH-1:0] winner;
  logic winner_cond;
  target_t winner_target;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      search_hit[e] = entry_valid[e] && (entry_block[e] == search_block) && (entry_slot[e] >= search_offset);
    end
  end

  always_comb begin
    slot_hit = '0;
    for (int e = 0; e < DEPTH; e++) begin
      slot_hit[entry_slot[e]] = slot_hit[entry_slot[e]] | search_hit[e];
    end
  end

  // An entry wins when no hit sits at a lower slot; keys are unique, so every hit has its own slot.
  logic [SLOTS-1:0] lower_hit;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      lower_hit[s] = |(slot_hit & ~({SLOTS{1'b1}} << s));
    end
  end

  assign first_slot = slot_hit & ~lower_hit;

  always_comb begin
    winner_cond = 1'b0;
    winner_target = '0;
    for (int e = 0; e < DEPTH; e++) begin
      winner[e] = search_hit[e] && !lower_hit[entry_slot[e]];
      winner_cond = winner_cond | (winner[e] & entry_cond[e]);
      winner_target = winner_target | (entry_target[e] & {TARGET_BITS{winner[e]}});
    end
  end

  always_ff @(posedge clk) begin
    found <= shadow_enable && (|slot_hit);
    found_cond <= winner_cond;
    found_target <= winner_target;
  end

  logic [2:0] found_slot_next;

  always_comb begin
    found_slot_next = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (first_slot[s]) begin
        found_slot_next = 3'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    found_slot <= found_slot_next;
  end

  // WRITE CHOICE
  logic [DEPTH-1:0] write_match;
  logic [DEPTH-1:0] write_select;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      write_match[e] = entry_valid[e] && (entry_block[e] == write_block) && (entry_slot[e] == write_slot);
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
    block_t block_word;
    logic [2:0] slot_word;
    logic cond_word;
    target_t target_word;

    always_ff @(posedge payload_clock) begin
      id_word <= write_id;
      block_word <= write_block;
      slot_word <= write_slot;
      cond_word <= write_cond;
      target_word <= write_target;
    end

    assign entry_id[e] = id_word;
    assign entry_block[e] = block_word;
    assign entry_slot[e] = slot_word;
    assign entry_cond[e] = cond_word;
    assign entry_target[e] = target_word;
  end

  // OCCUPANCY
  always_comb begin
    count = '0;
    for (int e = 0; e < DEPTH; e++) begin
      count = count + {4'd0, entry_valid[e]};
    end
  end

endmodule
