// Branch ID allocation and the per-ID records of history checkpoint and metadata.
module bpu_id_table
  import bpu_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          scan_en,
  input  logic                          active,
  input  logic                          active_next,

  // allocation
  input  logic                          fetch_valid,
  output logic                          fetch_ready,
  output logic                          accept,
  output id_t                           next,
  output id_t                           lookup_id,
  output id_t                           oldest,
  output logic [5:0]                    outstanding,

  // flush port and its register
  input  logic                          flush_valid,
  input  id_t                           flush_id,
  input  logic [2:0]                    flush_slot,
  input  logic                          flush_taken,
  output logic                          flush_stage_valid,
  output id_t                           flush_stage_id,
  output logic [2:0]                    flush_stage_slot,
  output logic                          flush_stage_taken,
  output logic [HISTORY_BITS-2:0]       restore_history,

  // commit register
  input  logic                          commit_stage_valid,
  input  id_t                           commit_stage_id,

  // record write from the select stage
  input  logic                          record_write,
  input  id_t                           record_id,
  input  logic [HISTORY_BITS-2:0]       record_history,
  input  record_meta_t                  record_meta,

  // reads for the execute pipeline
  input  id_t                           execute_id,
  output logic                          execute_live,
  output record_meta_t                  execute_meta,
  input  id_t                           check_id,
  output logic                          check_live
);

  // FLUSH REGISTER
  always_ff @(posedge clk) begin
    if (core_reset) begin
      flush_stage_valid <= 1'b0;
    end else begin
      flush_stage_valid <= flush_valid && active;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_valid) begin
      flush_stage_id <= flush_id;
      flush_stage_slot <= flush_slot;
      flush_stage_taken <= flush_taken;
    end
  end

  // ALLOCATION POINTERS
  id_t next_base;
  id_t oldest_next;
  id_t span_next;
  id_t span_flush;
  logic flush_now;
  logic room;

  logic ready_register;

  // The ready drops in the first cycle of a core reset
  assign fetch_ready = ready_register && !core_reset;
  assign accept = fetch_valid && fetch_ready;
  assign next_base = flush_stage_valid ? flush_stage_id + 6'd1 : next;
  assign oldest_next = commit_stage_valid ? commit_stage_id + 6'd1 : oldest;
  assign outstanding = next - oldest;

  // The lookup accepted in the cycle after a flush takes the first ID after the flushed one
  assign lookup_id = next_base;

  // At most 63 IDs outstanding; the accept term comes late from the port, so it picks between two compares.
  // A flush at the port frees every ID after its own and drops the lookup accepted with it, so the count
  // that it leaves decides the next cycle's ready.
  assign flush_now = flush_valid && active;
  assign span_next = next_base - oldest_next;
  assign span_flush = flush_id + 6'd1 - oldest_next;
  assign room = flush_now ? (span_flush != 6'd63) : accept ? (span_next != 6'd62) : (span_next != 6'd63);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      next <= '0;
      oldest <= '0;
      ready_register <= 1'b0;
    end else begin
      next <= next_base + {5'd0, accept};
      oldest <= oldest_next;
      ready_register <= active_next && room;
    end
  end

  // RECORDS
  // Checkpoints carry no reset. A flush that names an ID with no record since the reset restores a zero
  // history instead, as the reset history would be, so the written bits stand in for the reset.
  logic [ID_COUNT-1:0] live;
  logic [ID_COUNT-1:0] written;
  logic [ID_COUNT-1:0][HISTORY_BITS-2:0] checkpoint;
  record_meta_t [ID_COUNT-1:0] meta;

  for (genvar x = 0; x < ID_COUNT; x++) begin : gen_record
    logic write;
    logic freed;
    logic record_clock;

    assign write = record_write && (record_id == 6'(x));
    assign freed = (commit_stage_valid && up_to_commit(6'(x), oldest, commit_stage_id))
                   || (flush_stage_valid && after_flush(6'(x), flush_stage_id, next));

    always_ff @(posedge clk) begin
      if (core_reset) begin
        written[x] <= 1'b0;
      end else if (write) begin
        written[x] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        live[x] <= 1'b0;
      end else if (write) begin
        live[x] <= 1'b1;
      end else if (freed) begin
        live[x] <= 1'b0;
      end
    end

    bpu_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gclk        (record_clock)
    );

    logic [HISTORY_BITS-2:0] checkpoint_word;
    record_meta_t meta_word;

    always_ff @(posedge record_clock) begin
      checkpoint_word <= record_history;
      meta_word <= record_meta;
    end

    assign checkpoint[x] = checkpoint_word;
    assign meta[x] = meta_word;
  end

  // READS
  assign restore_history = checkpoint[flush_stage_id] & {(HISTORY_BITS - 1){written[flush_stage_id]}};
  assign execute_live = live[execute_id];
  assign execute_meta = meta[execute_id];
  assign check_live = live[check_id];

  // CHECKS
  // A new lookup never takes the record of an outstanding ID
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) record_write |-> !live[record_id]);

endmodule
