// Commit register, write-set formation and the write registers of all macros.
module bpu_commit
  import bpu_pkg::*;
(
  input  logic                              clk,
  input  logic                              core_reset,
  input  logic                              active,
  input  logic                              init_busy,
  input  logic [6:0]                        init_word,

  // commit port
  input  logic                              commit_valid,
  input  id_t                               commit_id,
  input  block_t                            commit_addr,
  input  logic [2:0]                        commit_slot,
  input  logic                              commit_cond,
  input  logic                              commit_taken,
  input  target_t                           commit_target,
  /* verilator lint_off UNUSEDSIGNAL */
  input  meta_t                             commit_meta,    // shadow, offset, path and alt fields unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                              commit_branch,

  // commit register
  output logic                              commit_stage_valid,
  output id_t                               commit_stage_id,

  // macro write pins
  output logic [TABLES:1][1:0]              tage_wen,
  output logic [TABLES:1][6:0]              tage_waddr,
  output logic [TABLES:1][63:0]             tage_wdata,
  output logic [TABLES:1][63:0]             tage_wmask,
  output logic                              base_wen,
  output logic [6:0]                        base_waddr,
  output logic [63:0]                       base_wdata,
  output logic [63:0]                       base_wmask,
  output logic [WAYS-1:0][1:0]              btb_wen,
  output logic [6:0]                        btb_waddr,
  output logic [63:0]                       btb_wdata
);

  // COMMIT REGISTER
  logic stage_branch;
  block_t stage_addr;
  logic [2:0] stage_slot;
  logic stage_cond;
  logic stage_taken;
  target_t stage_target;
  logic meta_known;
  logic [2:0] meta_slot;
  logic meta_main_hit;
  logic [1:0] meta_way;
  logic meta_taken;
  logic [2:0] meta_provider;
  logic [INDEX_BITS-1:0] meta_provider_index;
  logic [TAG_BITS-1:0] meta_provider_tag;
  logic [2:0] meta_provider_ctr;
  logic [1:0] meta_provider_u;
  logic meta_altpred;
  logic [2:0] meta_alloc_table;
  logic [INDEX_BITS-1:0] meta_alloc_index;
  logic [TAG_BITS-1:0] meta_alloc_tag;
  logic [1:0] meta_base_ctr;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      commit_stage_valid <= 1'b0;
    end else begin
      commit_stage_valid <= commit_valid && active;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      commit_stage_id <= commit_id;
      stage_branch <= commit_branch;
      stage_addr <= commit_addr;
      stage_slot <= commit_slot;
      stage_cond <= commit_cond;
      stage_taken <= commit_taken;
      stage_target <= commit_target;
      meta_known <= commit_meta.known;
      meta_slot <= commit_meta.slot;
      meta_main_hit <= commit_meta.main_hit;
      meta_way <= commit_meta.way;
      meta_taken <= commit_meta.taken;
      meta_provider <= commit_meta.provider;
      meta_provider_index <= commit_meta.provider_index;
      meta_provider_tag <= commit_meta.provider_tag;
      meta_provider_ctr <= commit_meta.provider_ctr;
      meta_provider_u <= commit_meta.provider_u;
      meta_altpred <= commit_meta.altpred;
      meta_alloc_table <= commit_meta.alloc_table;
      meta_alloc_index <= commit_meta.alloc_index;
      meta_alloc_tag <= commit_meta.alloc_tag;
      meta_base_ctr <= commit_meta.base_ctr;
    end
  end

  // WRITE SET
  logic branch;
  logic at_slot;
  logic counter_write;
  logic alloc_write;
  logic btb_write;

  assign branch = commit_stage_valid && stage_branch;
  assign at_slot = meta_known && (meta_slot == stage_slot);
  assign counter_write = branch && stage_cond && at_slot;
  assign alloc_write = branch && stage_cond && (meta_alloc_table != 3'd0)
                       && (at_slot ? (meta_taken != stage_taken) : stage_taken);
  assign btb_write = branch && stage_taken && !(meta_main_hit && (meta_slot == stage_slot));

  // Useful bits move only when the provider and the alternate disagree
  logic provider_taken;
  logic [1:0] useful;
  tage_entry_t provider_entry;
  tage_entry_t alloc_entry;

  assign provider_taken = meta_provider_ctr[2];

  always_comb begin
    useful = meta_provider_u;
    if (meta_altpred != provider_taken) begin
      if (provider_taken == stage_taken) begin
        useful = (meta_provider_u == 2'd3) ? meta_provider_u : meta_provider_u + 2'd1;
      end else begin
        useful = (meta_provider_u == 2'd0) ? meta_provider_u : meta_provider_u - 2'd1;
      end
    end
  end

  assign provider_entry = {meta_provider_tag, saturate3(meta_provider_ctr, stage_taken), useful};
  assign alloc_entry = {meta_alloc_tag, stage_taken ? 3'd4 : 3'd3, 2'b00};

  // INITIALISATION PASS
  // The pass writes word k in the k-th cycle after reset, so its address and enable reach the pins around the
  // write registers. Data and masks of the pass wait in the write registers, loaded during reset and the pass.
  logic init_write;
  logic initial_value;

  assign init_write = init_busy && !core_reset;
  assign initial_value = init_busy || core_reset;

  // TAGGED TABLE WRITE REGISTERS
  // Provider and allocation always name different tables, so each table takes at most one write.
  logic [TABLES:1][1:0] tage_write_enable;
  logic [TABLES:1][INDEX_BITS-1:0] tage_write_address;
  tage_entry_t [TABLES:1] tage_write_entry;
  logic [TABLES:1][3:0] tage_write_group;

  for (genvar t = 1; t <= TABLES; t++) begin : gen_tage
    logic provider_here;
    logic alloc_here;

    assign provider_here = counter_write && (meta_provider == 3'(t));
    assign alloc_here = alloc_write && (meta_alloc_table == 3'(t));

    always_ff @(posedge clk) begin
      if (core_reset) begin
        tage_write_enable[t] <= '0;
      end else begin
        tage_write_enable[t][0] <= (provider_here || alloc_here) && !stage_slot[2];
        tage_write_enable[t][1] <= (provider_here || alloc_here) && stage_slot[2];
      end
    end

    always_ff @(posedge clk) begin
      tage_write_address[t] <= provider_here ? meta_provider_index : meta_alloc_index;
      if (initial_value) begin
        tage_write_entry[t] <= '0;
        tage_write_group[t] <= 4'b1111;
      end else begin
        tage_write_entry[t] <= provider_here ? provider_entry : alloc_entry;
        tage_write_group[t] <= 4'b0001 << stage_slot[1:0];
      end
    end

    assign tage_wen[t] = tage_write_enable[t] | {2{init_write}};
    assign tage_waddr[t] = init_busy ? init_word : tage_write_address[t];
    assign tage_wdata[t] = {8'h00, {4{tage_write_entry[t]}}};
    assign tage_wmask[t] = {{8{init_busy}},
                            {ENTRY_BITS{tage_write_group[t][3]}},
                            {ENTRY_BITS{tage_write_group[t][2]}},
                            {ENTRY_BITS{tage_write_group[t][1]}},
                            {ENTRY_BITS{tage_write_group[t][0]}}};
  end

  // BASE TABLE WRITE REGISTERS
  logic base_write_enable;
  logic [6:0] base_write_address;
  logic [1:0] base_write_value;
  logic [31:0] base_write_position;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      base_write_enable <= 1'b0;
    end else begin
      base_write_enable <= counter_write && (meta_provider == 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    base_write_address <= stage_addr[8:2];
    if (initial_value) begin
      base_write_value <= 2'b00;
      base_write_position <= '1;
    end else begin
      base_write_value <= saturate2(meta_base_ctr, stage_taken);
      base_write_position <= 32'd1 << {stage_addr[1:0], stage_slot};
    end
  end

  assign base_wen = base_write_enable || init_write;
  assign base_waddr = init_busy ? init_word : base_write_address;
  assign base_wdata = {32{base_write_value}};

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      base_wmask[2 * k +: 2] = {2{base_write_position[k]}};
    end
  end

  // BTB WRITE REGISTERS
  logic [WAYS-1:0][1:0] btb_write_enable;
  logic [6:0] btb_write_address;
  btb_entry_t btb_write_entry;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      btb_write_enable <= '0;
    end else begin
      for (int w = 0; w < WAYS; w++) begin
        btb_write_enable[w][0] <= btb_write && (meta_way == 2'(w)) && !stage_addr[7];
        btb_write_enable[w][1] <= btb_write && (meta_way == 2'(w)) && stage_addr[7];
      end
    end
  end

  always_ff @(posedge clk) begin
    btb_write_address <= stage_addr[6:0];
    if (initial_value) begin
      btb_write_entry <= '0;
    end else begin
      btb_write_entry <= {1'b1, stage_cond, stage_slot, btb_tag(stage_addr[42:8]), stage_target};
    end
  end

  assign btb_wen = btb_write_enable | {WAYS * 2{init_write}};
  assign btb_waddr = init_busy ? init_word : btb_write_address;
  assign btb_wdata = btb_write_entry;

endmodule
