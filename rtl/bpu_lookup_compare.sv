// Tag compares, provider choice and BTB way compare on the macro read data.
module bpu_lookup_compare
  import bpu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  core_reset,
  input  logic                                  flush_valid,

  // read stage
  input  logic                                  read_valid,
  input  logic [TABLES:1][INDEX_BITS-1:0]       read_tage_index,
  input  logic [TABLES:1][TAG_BITS-1:0]         read_tage_tag,
  input  logic [BTB_TAG_BITS-1:0]               read_btb_tag,
  input  block_t                                read_block,
  input  block_t                                read_block_next,
  input  logic [2:0]                            read_offset,
  input  logic                                  read_redirect,
  input  id_t                                   read_id,

  // macro read data and registered shadow search results
  input  logic [TABLES:1][1:0][63:0]            tage_rdata,
  input  logic [63:0]                           base_rdata,
  input  logic [WAYS-1:0][1:0][63:0]            btb_rdata,
  input  logic [TABLES:0][SLOTS-1:0]            buffer_found,
  input  logic [TABLES:0][SLOTS-1:0][2:0]       buffer_ctr,
  input  logic                                  shadow_found,
  input  logic [2:0]                            shadow_slot,
  input  logic                                  shadow_cond,
  input  target_t                               shadow_target,

  // select stage
  output logic                                  select_valid,
  output slot_result_t [SLOTS-1:0]              select_slot,
  output logic                                  select_main_found,
  output logic [2:0]                            select_main_slot,
  output logic [1:0]                            select_main_way,
  output logic                                  select_main_cond,
  output target_t                               select_main_target,
  output logic                                  select_main_sequential,
  output logic [1:0]                            select_victim_way,
  output logic                                  select_shadow_found,
  output logic [2:0]                            select_shadow_slot,
  output logic                                  select_shadow_cond,
  output target_t                               select_shadow_target,
  output logic                                  select_shadow_sequential,
  output logic [TABLES:1][INDEX_BITS-1:0]       select_tage_index,
  output logic [TABLES:1][TAG_BITS-1:0]         select_tage_tag,
  output block_t                                select_block,
  output block_t                                select_block_next,
  output logic [2:0]                            select_offset,
  output logic                                  select_redirect,
  output id_t                                   select_id
);

  // COMPARE STAGE REGISTERS
  logic compare_valid;
  logic [TABLES:1][INDEX_BITS-1:0] compare_tage_index;
  logic [TABLES:1][TAG_BITS-1:0] compare_tage_tag;
  logic [BTB_TAG_BITS-1:0] compare_btb_tag;
  block_t compare_block;
  block_t compare_block_next;
  logic [2:0] compare_offset;
  logic compare_redirect;
  id_t compare_id;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid && !flush_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      compare_tage_index <= read_tage_index;
      compare_tage_tag <= read_tage_tag;
      compare_btb_tag <= read_btb_tag;
      compare_block <= read_block;
      compare_block_next <= read_block_next;
      compare_offset <= read_offset;
      compare_redirect <= read_redirect;
      compare_id <= read_id;
    end
  end

  // TAGGED TABLES AND BASE PER SLOT
  slot_result_t [SLOTS-1:0] slot_result;
  logic [15:0] base_group;

  assign base_group = base_rdata[16 * compare_block[1:0] +: 16];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      tage_entry_t entry [TABLES:1];
      logic [TABLES:1] hit;
      logic [TABLES:1][2:0] ctr_used;
      logic [1:0] base_used;
      logic [2:0] provider;
      logic [2:0] alt_table;
      logic [2:0] alloc_table;
      logic [2:0] provider_ctr;

      for (int t = 1; t <= TABLES; t++) begin
        entry[t] = tage_entry_t'(tage_rdata[t][s / 4][ENTRY_BITS * (s % 4) +: ENTRY_BITS]);
        hit[t] = entry[t].tag == compare_tage_tag[t];
        ctr_used[t] = buffer_found[t][s] ? buffer_ctr[t][s] : entry[t].ctr;
      end
      base_used = buffer_found[0][s] ? buffer_ctr[0][s][1:0] : base_group[2 * s +: 2];

      provider = 3'd0;
      for (int t = 1; t <= TABLES; t++) begin
        if (hit[t]) begin
          provider = 3'(t);
        end
      end

      alt_table = 3'd0;
      for (int t = 1; t <= TABLES; t++) begin
        if (hit[t] && (3'(t) < provider)) begin
          alt_table = 3'(t);
        end
      end

      alloc_table = 3'd0;
      for (int t = TABLES; t >= 1; t--) begin
        if ((3'(t) > provider) && (entry[t].u == 2'd0)) begin
          alloc_table = 3'(t);
        end
      end

      provider_ctr = {1'b0, base_used};
      slot_result[s].provider_u = 2'd0;
      for (int t = 1; t <= TABLES; t++) begin
        if (provider == 3'(t)) begin
          provider_ctr = ctr_used[t];
          slot_result[s].provider_u = entry[t].u;
        end
      end

      slot_result[s].altpred = base_used[1];
      for (int t = 1; t <= TABLES; t++) begin
        if (alt_table == 3'(t)) begin
          slot_result[s].altpred = ctr_used[t][2];
        end
      end

      slot_result[s].provider = provider;
      slot_result[s].alt_table = alt_table;
      slot_result[s].provider_ctr = provider_ctr;
      slot_result[s].direction = (provider == 3'd0) ? base_used[1] : provider_ctr[2];
      slot_result[s].alloc_table = alloc_table;
      slot_result[s].base_ctr = base_used;
      slot_result[s].shadow_ctr = buffer_found[provider][s];
    end
  end

  // BTB WAYS
  btb_entry_t [WAYS-1:0] way_entry;
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_win;
  logic [WAYS-1:0] way_sequential;
  logic main_cond;
  target_t main_target;
  logic main_sequential;
  logic [1:0] main_way;
  logic [2:0] main_slot;
  logic [1:0] victim_way;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_entry[w] = btb_entry_t'(btb_rdata[w][compare_block[7]]);
      way_hit[w] = way_entry[w].valid && (way_entry[w].tag == compare_btb_tag)
                   && (way_entry[w].slot >= compare_offset);
      way_sequential[w] = way_entry[w].target == {compare_block_next, 3'b000};
    end
  end

  // Lowest slot wins, the lowest way on equal slots
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_win[w] = way_hit[w];
      for (int other = 0; other < WAYS; other++) begin
        if (other < w) begin
          way_win[w] = way_win[w] && !(way_hit[other] && (way_entry[other].slot <= way_entry[w].slot));
        end else if (other > w) begin
          way_win[w] = way_win[w] && !(way_hit[other] && (way_entry[other].slot < way_entry[w].slot));
        end
      end
    end
  end

  always_comb begin
    main_cond = 1'b0;
    main_target = '0;
    main_sequential = 1'b0;
    main_way = 2'd0;
    main_slot = 3'd0;
    for (int w = 0; w < WAYS; w++) begin
      main_cond = main_cond | (way_win[w] & way_entry[w].cond);
      main_target = main_target | (way_entry[w].target & {TARGET_BITS{way_win[w]}});
      main_sequential = main_sequential | (way_win[w] & way_sequential[w]);
      main_way = main_way | (2'(w) & {2{way_win[w]}});
      main_slot = main_slot | (way_entry[w].slot & {3{way_win[w]}});
    end
  end

  always_comb begin
    victim_way = compare_btb_tag[1:0];
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!way_entry[w].valid) begin
        victim_way = 2'(w);
      end
    end
  end

  // SELECT STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= compare_valid && !flush_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      select_slot <= slot_result;
      select_main_found <= |way_hit;
      select_main_slot <= main_slot;
      select_main_way <= main_way;
      select_main_cond <= main_cond;
      select_main_target <= main_target;
      select_main_sequential <= main_sequential;
      select_victim_way <= victim_way;
      select_shadow_found <= shadow_found;
      select_shadow_slot <= shadow_slot;
      select_shadow_cond <= shadow_cond;
      select_shadow_target <= shadow_target;
      select_shadow_sequential <= shadow_target == {compare_block_next, 3'b000};
      select_tage_index <= compare_tage_index;
      select_tage_tag <= compare_tage_tag;
      select_block <= compare_block;
      select_block_next <= compare_block_next;
      select_offset <= compare_offset;
      select_redirect <= compare_redirect;
      select_id <= compare_id;
    end
  end

endmodule
