// First known branch, on-path test, speculative history and the prediction registers.
module bpu_lookup_select
  import bpu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  core_reset,
  input  logic                                  scan_en,
  input  logic                                  flush_valid,
  input  logic                                  predict_enable,

  // select stage
  input  logic                                  select_valid,
  input  slot_result_t [SLOTS-1:0]              select_slot,
  input  logic                                  select_main_found,
  input  logic [2:0]                            select_main_slot,
  input  logic [1:0]                            select_main_way,
  input  logic                                  select_main_cond,
  input  target_t                               select_main_target,
  input  logic                                  select_main_sequential,
  input  logic [1:0]                            select_victim_way,
  input  logic                                  select_shadow_found,
  input  logic [2:0]                            select_shadow_slot,
  input  logic                                  select_shadow_cond,
  input  target_t                               select_shadow_target,
  input  logic                                  select_shadow_sequential,
  input  logic [TABLES:1][INDEX_BITS-1:0]       select_tage_index,
  input  logic [TABLES:1][TAG_BITS-1:0]         select_tage_tag,
  input  block_t                                select_block,
  input  block_t                                select_block_next,
  input  logic [2:0]                            select_offset,
  input  logic                                  select_redirect,
  input  id_t                                   select_id,

  // history restore from a registered flush
  input  logic                                  restore_valid,
  input  logic [HISTORY_BITS-2:0]               restore_history,
  input  logic                                  restore_taken,
  output logic [HISTORY_BITS-1:0]               history,

  // record write
  output logic                                  record_write,
  output id_t                                   record_id,
  output logic [HISTORY_BITS-2:0]               record_history,
  output record_meta_t                          record_meta,

  // prediction port
  output logic                                  pred_valid,
  output logic                                  pred_taken,
  output logic [2:0]                            pred_slot,
  output logic [47:0]                           pred_target,
  output id_t                                   pred_id,
  output logic [63:0]                           pred_meta
);

  typedef enum logic [1:0] {
    START  = 2'd0,
    EXPECT = 2'd1,
    WAIT   = 2'd2
  } path_mode_t;

  logic active;

  assign active = select_valid && !flush_valid;

  // FIRST KNOWN BRANCH
  // The shadow BTB wins at an equal slot.
  logic use_shadow;
  logic known;
  logic [2:0] branch_slot;
  slot_result_t chosen;
  logic cond;
  logic taken;
  logic sequential;
  logic main_hit;
  logic [47:0] next_address;

  assign use_shadow = select_shadow_found && (!select_main_found || (select_shadow_slot <= select_main_slot));
  assign known = (select_main_found || select_shadow_found) && predict_enable;
  assign branch_slot = known ? (use_shadow ? select_shadow_slot : select_main_slot) : 3'd7;
  assign chosen = select_slot[branch_slot];
  assign cond = known && (use_shadow ? select_shadow_cond : select_main_cond);
  assign taken = known && (!cond || chosen.direction);
  assign main_hit = known && select_main_found && (select_main_slot == branch_slot);

  always_comb begin
    if (taken) begin
      next_address = {(use_shadow ? select_shadow_target : select_main_target), 2'b00};
      sequential = use_shadow ? select_shadow_sequential : select_main_sequential;
    end else if (known && (branch_slot != 3'd7)) begin
      next_address = {select_block, branch_slot + 3'd1, 2'b00};
      sequential = 1'b0;
    end else begin
      next_address = {select_block_next, 5'b00000};
      sequential = 1'b1;
    end
  end

  // ON-PATH TEST AND HISTORY
  path_mode_t mode;
  block_t expected_block;
  logic on_path;

  assign on_path = select_redirect || (mode == START)
                   || ((mode == EXPECT) && (select_block == expected_block) && (select_offset == 3'd0));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      history <= '0;
      mode <= START;
    end else if (restore_valid) begin
      history <= {restore_history, restore_taken};
      mode <= WAIT;
    end else if (active && on_path) begin
      history <= {history[HISTORY_BITS-2:0], taken};
      mode <= sequential ? EXPECT : WAIT;
    end else if (active && (mode == EXPECT)) begin
      mode <= WAIT;
    end
  end

  always_ff @(posedge clk) begin
    if (active && on_path && sequential) begin
      expected_block <= select_block_next;
    end
  end

  // METADATA
  meta_t meta;

  always_comb begin
    meta = '0;
    meta.slot = branch_slot;
    meta.known = known;
    meta.main_hit = main_hit;
    meta.way = main_hit ? select_main_way : select_victim_way;
    meta.shadow_btb = known && use_shadow;
    meta.taken = taken;
    meta.cond = cond;
    meta.provider = chosen.provider;
    meta.provider_ctr = chosen.provider_ctr;
    meta.provider_u = chosen.provider_u;
    meta.altpred = chosen.altpred;
    meta.alloc_table = chosen.alloc_table;
    meta.base_ctr = chosen.base_ctr;
    meta.shadow_ctr = chosen.shadow_ctr;
    meta.offset = select_offset;
    meta.on_path = on_path;
    meta.alt_table = chosen.alt_table;
    for (int t = 1; t <= TABLES; t++) begin
      if (chosen.provider == 3'(t)) begin
        meta.provider_index = select_tage_index[t];
        meta.provider_tag = select_tage_tag[t];
      end
      if (chosen.alloc_table == 3'(t)) begin
        meta.alloc_index = select_tage_index[t];
        meta.alloc_tag = select_tage_tag[t];
      end
    end
  end

  // RECORD WRITE
  // The checkpoint holds the history before this prediction's own bit.
  assign record_write = active;
  assign record_id = select_id;
  assign record_history = history[HISTORY_BITS-2:0];
  assign record_meta.known = meta.known;
  assign record_meta.slot = meta.slot;
  assign record_meta.provider = meta.provider;
  assign record_meta.provider_index = meta.provider_index;
  assign record_meta.provider_ctr = meta.provider_ctr;
  assign record_meta.base_ctr = meta.base_ctr;

  // PREDICTION REGISTERS
  // The held fields sit behind a clock gate, so that a late flush reaches one enable pin rather than every field.
  logic prediction_clock;

  bpu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active || core_reset),
    .test_enable (scan_en),
    .gclk        (prediction_clock)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pred_valid <= 1'b0;
    end else begin
      pred_valid <= active;
    end
  end

  always_ff @(posedge prediction_clock) begin
    if (core_reset) begin
      pred_taken <= 1'b0;
      pred_slot <= '0;
      pred_target <= '0;
      pred_id <= '0;
      pred_meta <= '0;
    end else begin
      pred_taken <= taken;
      pred_slot <= branch_slot;
      pred_target <= next_address;
      pred_id <= select_id;
      pred_meta <= meta;
    end
  end

endmodule
