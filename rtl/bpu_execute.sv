// Execute pipeline that turns resolutions into shadow BTB fills and shadow buffer updates.
module bpu_execute
  import bpu_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  active,
  input  logic                  shadow_enable,

  // execute port
  input  logic                  exe_valid,
  input  id_t                   exe_id,
  input  block_t                exe_addr,
  input  logic [2:0]            exe_slot,
  input  logic                  exe_cond,
  input  logic                  exe_taken,
  input  target_t               exe_target,

  // record reads
  output id_t                   execute_id,
  input  logic                  execute_live,
  input  record_meta_t          execute_meta,
  output id_t                   check_id,
  input  logic                  check_live,

  // registered flush
  input  logic                  flush_valid,
  input  id_t                   flush_id,
  input  logic [2:0]            flush_slot,
  input  id_t                   next,

  // shadow writes
  output logic                  fill_valid,
  output id_t                   write_id,
  output block_t                write_block,
  output logic [2:0]            write_slot,
  output logic                  write_cond,
  output target_t               write_target,
  output logic                  update_valid,
  output logic [2:0]            update_table,
  output logic [8:0]            update_index,
  output logic [2:0]            update_ctr
);

  // E0 REGISTER
  logic e0_valid;
  id_t e0_id;
  block_t e0_block;
  logic [2:0] e0_slot;
  logic e0_cond;
  logic e0_taken;
  target_t e0_target;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      e0_valid <= 1'b0;
    end else begin
      e0_valid <= exe_valid && active;
    end
  end

  always_ff @(posedge clk) begin
    if (exe_valid) begin
      e0_id <= exe_id;
      e0_block <= exe_addr;
      e0_slot <= exe_slot;
      e0_cond <= exe_cond;
      e0_taken <= exe_taken;
      e0_target <= exe_target;
    end
  end

  // E1: RECORD READ AND CANDIDATES
  logic at_slot;
  logic e1_squash;
  logic e1_keep;
  logic [2:0] e1_ctr;

  assign execute_id = e0_id;
  assign at_slot = execute_meta.known && (execute_meta.slot == e0_slot);
  assign e1_squash = flush_valid
                     && (after_flush(e0_id, flush_id, next) || ((e0_id == flush_id) && (e0_slot > flush_slot)));
  assign e1_keep = e0_valid && execute_live && !e1_squash && shadow_enable;
  assign e1_ctr = (execute_meta.provider == 3'd0) ? {1'b0, saturate2(execute_meta.base_ctr, e0_taken)}
                                                  : saturate3(execute_meta.provider_ctr, e0_taken);

  logic e1_fill;
  logic e1_update;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      e1_fill <= 1'b0;
      e1_update <= 1'b0;
    end else begin
      e1_fill <= e1_keep && e0_taken && !at_slot;
      e1_update <= e1_keep && e0_cond && at_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (e0_valid) begin
      write_id <= e0_id;
      write_block <= e0_block;
      write_slot <= e0_slot;
      write_cond <= e0_cond;
      write_target <= e0_target;
      update_table <= execute_meta.provider;
      update_index <= (execute_meta.provider == 3'd0) ? e0_block[8:0] : {2'b00, execute_meta.provider_index};
      update_ctr <= e1_ctr;
    end
  end

  // E2: SECOND CHECK
  logic e2_squash;
  logic e2_keep;

  assign check_id = write_id;
  assign e2_squash = flush_valid
                     && (after_flush(write_id, flush_id, next) || ((write_id == flush_id) && (write_slot > flush_slot)));
  assign e2_keep = check_live && !e2_squash;
  assign fill_valid = e1_fill && e2_keep;
  assign update_valid = e1_update && e2_keep;

endmodule
