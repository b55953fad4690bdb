// Cycle-accurate behavioural reference model of the branch predictor, for the testbench scoreboard.
module bpu_model #(
  parameter int SHADOW_DEPTH = 40
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,

  input  logic        fetch_valid,
  input  logic [47:0] fetch_addr,
  input  logic        fetch_redirect,
  output logic        fetch_ready,

  output logic        pred_valid,
  output logic        pred_taken,
  output logic [2:0]  pred_slot,
  output logic [47:0] pred_target,
  output logic [5:0]  pred_id,
  output logic [63:0] pred_meta,

  input  logic        exe_valid,
  input  logic [5:0]  exe_id,
  input  logic [42:0] exe_addr,
  input  logic [2:0]  exe_slot,
  input  logic        exe_cond,
  input  logic        exe_taken,
  input  logic [47:0] exe_target,

  input  logic        commit_valid,
  input  logic [5:0]  commit_id,
  input  logic [42:0] commit_addr,
  input  logic [2:0]  commit_slot,
  input  logic        commit_cond,
  input  logic        commit_taken,
  input  logic [47:0] commit_target,
  input  logic [63:0] commit_meta,
  input  logic        commit_branch,
  output logic        commit_ready,

  input  logic        flush_valid,
  input  logic [5:0]  flush_id,
  input  logic [2:0]  flush_slot,
  input  logic        flush_taken,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_phase
);

  // Every state element below changes only in a posedge clk process and only by nonblocking assignment, so
  // the whole model reads the state of the cycle that the edge ends. Inputs are sampled at the edge as well.

  // CONSTANTS
  localparam int MACROS      = 17;
  localparam int BASE_MACRO  = 8;
  localparam int SBTB_DEPTH  = 16;
  localparam logic [1:0] MODE_START  = 2'd0;
  localparam logic [1:0] MODE_EXPECT = 2'd1;
  localparam logic [1:0] MODE_WAIT   = 2'd2;
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // TYPES
  typedef struct packed {
    logic        valid;
    logic [47:0] addr;
    logic        redirect;
    logic [5:0]  id;
  } lookup_t;

  typedef struct packed {
    lookup_t         lookup;
    logic [4:1][6:0] index;
    logic [4:1][8:0] tag;
  } hashed_t;

  typedef struct packed {
    hashed_t                hashed;
    logic [4:1][1:0][63:0]  tage_word;     // [table][half]
    logic [63:0]            base_word;
    logic [3:0][63:0]       btb_word;      // addressed half of each way
    logic                   sbtb_hit;
    logic [2:0]             sbtb_slot;
    logic                   sbtb_cond;
    logic [45:0]            sbtb_target;
    logic [4:0][7:0]        sbuf_found;    // [table][slot]
    logic [4:0][7:0][2:0]   sbuf_ctr;
  } read_t;

  typedef struct packed {
    hashed_t          hashed;
    logic [7:0][2:0]  provider;
    logic [7:0][2:0]  alt;
    logic [7:0][2:0]  alloc;
    logic [7:0][2:0]  provider_ctr;  // as used, base counter zero-extended
    logic [7:0][1:0]  provider_u;
    logic [7:0][1:0]  base_ctr;
    logic [7:0]       dir;
    logic [7:0]       altpred;
    logic [7:0]       shadow_ctr;
    logic             main_hit;
    logic [2:0]       main_slot;
    logic [1:0]       main_way;
    logic             main_cond;
    logic [45:0]      main_target;
    logic [1:0]       victim_way;
    logic             sbtb_hit;
    logic [2:0]       sbtb_slot;
    logic             sbtb_cond;
    logic [45:0]      sbtb_target;
  } slots_t;

  typedef struct packed {
    logic        valid;
    logic        retired;
    logic [5:0]  id;
    logic [42:0] block;
    logic [2:0]  slot;
    logic        cond;
    logic [45:0] target;
  } sbtb_entry_t;

  typedef struct packed {
    logic       valid;
    logic       retired;
    logic [5:0] id;
    logic [2:0] table_number;
    logic [8:0] index;
    logic [2:0] slot;
    logic [2:0] ctr;
  } sbuf_entry_t;

  typedef struct packed {
    logic        valid;
    logic [5:0]  id;
    logic [42:0] block;
    logic [2:0]  slot;
    logic        cond;
    logic        taken;
    logic [47:0] target;
  } exe_t;

  typedef struct packed {
    logic        valid;
    logic        to_sbtb;
    logic        to_sbuf;
    sbtb_entry_t sbtb_entry;
    sbuf_entry_t sbuf_entry;
  } exe_write_t;

  typedef struct packed {
    logic        valid;
    logic [5:0]  id;
    logic [42:0] block;
    logic [2:0]  slot;
    logic        cond;
    logic        taken;
    logic [47:0] target;
    logic [63:0] meta;
    logic        branch;
  } commit_t;

  typedef struct packed {
    logic       valid;
    logic [5:0] id;
    logic [2:0] slot;
    logic       taken;
  } flush_t;

  // FUNCTIONS
  function automatic int history_length(int table_number);
    case (table_number)
      1:       return 5;
      2:       return 12;
      3:       return 27;
      default: return 64;
    endcase
  endfunction

  // XOR of the width-bit chunks of history[length-1:0], the last chunk zero-padded.
  function automatic logic [8:0] fold(logic [63:0] history, int length, int width);
    logic [8:0] result;
    result = '0;
    for (int bit_index = 0; bit_index < length; bit_index++)
      result[bit_index % width] = result[bit_index % width] ^ history[bit_index];
    return result;
  endfunction

  function automatic logic [6:0] tage_index(logic [42:0] block, logic [63:0] history, int table_number);
    logic [8:0] folded;
    folded = fold(history, history_length(table_number), 7);
    return block[6:0] ^ block[13:7] ^ folded[6:0];
  endfunction

  function automatic logic [8:0] tage_tag(logic [42:0] block, logic [63:0] history, int table_number);
    logic [8:0] folded9;
    logic [8:0] folded8;
    folded9 = fold(history, history_length(table_number), 9);
    folded8 = fold(history, history_length(table_number), 8);
    return block[8:0] ^ block[17:9] ^ folded9 ^ {folded8[7:0], 1'b0};
  endfunction

  function automatic logic [12:0] btb_tag(logic [42:0] block);
    return block[20:8] ^ block[33:21] ^ {4'b0, block[42:34]};
  endfunction

  function automatic logic [2:0] sat3(logic [2:0] counter, logic taken);
    if (taken)
      return (counter == 3'd7) ? counter : counter + 3'd1;
    return (counter == 3'd0) ? counter : counter - 3'd1;
  endfunction

  function automatic logic [1:0] sat2(logic [1:0] counter, logic taken);
    if (taken)
      return (counter == 2'd3) ? counter : counter + 2'd1;
    return (counter == 2'd0) ? counter : counter - 2'd1;
  endfunction

  function automatic int tage_macro(int table_number, logic [2:0] slot);
    return 2 * (table_number - 1) + int'(slot[2]);
  endfunction

  function automatic int btb_macro(int way, logic set_high);
    return 9 + 2 * way + int'(set_high);
  endfunction

  function automatic string macro_name(int index);
    return bpu_tb_pkg::macro_name(index);
  endfunction

  // ID x lies after flush_id and before the allocation pointer.
  function automatic logic in_flush_window(logic [5:0] id, logic [5:0] flushed_id, logic [5:0] next_id);
    return 6'(id - flushed_id - 6'd1) < 6'(next_id - flushed_id - 6'd1);
  endfunction

  function automatic logic squashed_by(flush_t flush, logic [5:0] id, logic [2:0] slot, logic [5:0] next_id);
    return flush.valid && (in_flush_window(id, flush.id, next_id) || (id == flush.id && slot > flush.slot));
  endfunction

  function automatic logic in_commit_range(logic [5:0] id, logic [5:0] first_id, logic [5:0] last_id);
    return 6'(id - first_id) <= 6'(last_id - first_id);
  endfunction

  // Age from the allocation pointer: a smaller distance is a younger ID.
  function automatic logic [5:0] age(logic [5:0] id, logic [5:0] next_id);
    return 6'(next_id - 6'd1 - id);
  endfunction

  // STATE
  logic [1:0]  core_sync = 2'b00;
  logic [1:0]  axi_seen_sync = 2'b00;   // clk-domain copy of axi_rst_n for the divider clear
  logic [1:0]  axi_sync = 2'b00;        // axi_clk-domain reset synchroniser
  logic        phase = 1'b0;
  logic        core_rst;
  logic        axi_rst;
  logic        both_in_reset;
  logic        axi_edge;

  logic [63:0] mem [MACROS][128];
  logic [7:0]  init_count;
  logic        init_done;

  lookup_t     stage_accept;   // in n+1
  hashed_t     stage_hashed;   // in n+2
  read_t       stage_read;     // in n+3
  slots_t      stage_slots;    // in n+4

  logic [63:0] history;
  logic [1:0]  mode;
  logic [45:0] expected_addr;  // fetch address bits [47:2]

  logic [5:0]  next_id;
  logic [5:0]  oldest_id;
  logic [63:0] live;
  logic [63:0] checkpoint [64];
  logic [63:0] record_meta [64];
  logic        ready_q;

  sbtb_entry_t sbtb [SBTB_DEPTH];
  sbuf_entry_t sbuf [SHADOW_DEPTH];

  exe_t        exe_q;          // e1
  exe_write_t  exe_write_q;    // e2
  commit_t     commit_q;       // c+1
  flush_t      flush_q;        // f+1

  logic [MACROS-1:0] write_en;          // c+2, drive the macro write pins
  logic [6:0]        write_addr [MACROS];
  logic [63:0]       write_data [MACROS];
  logic [63:0]       write_mask [MACROS];

  logic        predict_en;
  logic        shadow_en;
  logic [7:0]  trim;
  logic        alert = 1'b0;
  logic        alert_q;
  logic        alert_seen;
  logic [31:0] count_lookups;
  logic [31:0] count_taken;
  logic [31:0] count_commits;
  logic [31:0] count_flushes;
  logic [31:0] count_alerts;

  logic        aw_held;
  logic [11:0] aw_addr;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strb;

  logic        status_clear;
  logic        status_clear_q = 1'b0;  // the clear reaches alert_seen one clk edge after the write edge
  logic        lookup_accept;
  logic        flush_accept;
  logic        commit_accept;
  logic        exe_accept;
  logic [5:0]  sbuf_count;
  logic [4:0]  sbtb_count;

  // RESETS AND DIVIDER
  // Both resets seen together hold the phase at 0 with the gate open (axi_clk follows clk); either alone leaves it running.
  assign core_rst = !core_sync[1];
  assign both_in_reset = core_rst && !axi_seen_sync[1];
  assign axi_edge = phase || both_in_reset;
  assign axi_rst = !axi_sync[1];
  assign s_axi_phase = phase;

  always @(posedge clk) begin
    core_sync <= {core_sync[0], rst_n};
    axi_seen_sync <= {axi_seen_sync[0], axi_rst_n};
    phase <= both_in_reset ? 1'b0 : !phase;
    if (axi_edge)
      axi_sync <= {axi_sync[0], axi_rst_n};
  end

  // SENSOR
  always @(posedge clk)
    alert <= bpu_tb_pkg::droop_level > trim;

  // PORT HANDSHAKES
  assign init_done = init_count == 8'd128;
  assign fetch_ready = ready_q && !core_rst;
  assign commit_ready = !core_rst && init_done;
  assign lookup_accept = fetch_valid && fetch_ready;
  assign commit_accept = commit_valid && commit_ready;
  assign flush_accept = flush_valid && !core_rst && init_done;
  assign exe_accept = exe_valid && !core_rst && init_done;

  always_comb begin
    sbuf_count = '0;
    for (int entry = 0; entry < SHADOW_DEPTH; entry++)
      sbuf_count = sbuf_count + 6'(sbuf[entry].valid);
    sbtb_count = '0;
    for (int entry = 0; entry < SBTB_DEPTH; entry++)
      sbtb_count = sbtb_count + 5'(sbtb[entry].valid);
  end

  // LOOKUP STAGE FUNCTIONS
  function automatic hashed_t hash_lookup(lookup_t lookup, logic [63:0] speculative_history);
    hashed_t result;
    result.lookup = lookup;
    for (int t = 1; t <= 4; t++) begin
      result.index[t] = tage_index(lookup.addr[47:5], speculative_history, t);
      result.tag[t] = tage_tag(lookup.addr[47:5], speculative_history, t);
    end
    return result;
  endfunction

  // Macro read data and shadow search results as registered at the edge ending n+2.
  function automatic read_t read_tables(hashed_t hashed);
    read_t       result;
    logic [42:0] block;
    logic [2:0]  offset;
    logic [8:0]  base_index;
    logic [7:0]  set;
    logic [8:0]  key_index;
    block = hashed.lookup.addr[47:5];
    offset = hashed.lookup.addr[4:2];
    base_index = block[8:0];
    set = block[7:0];
    result = '0;
    result.hashed = hashed;
    for (int t = 1; t <= 4; t++) begin
      result.tage_word[t][0] = mem[tage_macro(t, 3'd0)][hashed.index[t]];
      result.tage_word[t][1] = mem[tage_macro(t, 3'd4)][hashed.index[t]];
    end
    result.base_word = mem[BASE_MACRO][base_index[8:2]];
    for (int way = 0; way < 4; way++)
      result.btb_word[way] = mem[btb_macro(way, set[7])][set[6:0]];

    if (shadow_en) begin
      for (int entry = 0; entry < SBTB_DEPTH; entry++) begin
        if (sbtb[entry].valid && sbtb[entry].block == block && sbtb[entry].slot >= offset) begin
          if (!result.sbtb_hit || sbtb[entry].slot < result.sbtb_slot) begin
            result.sbtb_hit = 1'b1;
            result.sbtb_slot = sbtb[entry].slot;
            result.sbtb_cond = sbtb[entry].cond;
            result.sbtb_target = sbtb[entry].target;
          end
        end
      end
      for (int t = 0; t <= 4; t++) begin
        key_index = (t == 0) ? base_index : {2'b00, hashed.index[t]};
        for (int entry = 0; entry < SHADOW_DEPTH; entry++) begin
          if (sbuf[entry].valid && sbuf[entry].table_number == 3'(t) && sbuf[entry].index == key_index) begin
            result.sbuf_found[t][sbuf[entry].slot] = 1'b1;
            result.sbuf_ctr[t][sbuf[entry].slot] = sbuf[entry].ctr;
          end
        end
      end
    end
    return result;
  endfunction

  // The reads of read_tables() as the macros see them: both tagged halves, the base word and the addressed BTB half.
  function automatic void log_reads(hashed_t hashed);
    logic [42:0] block;
    logic [7:0]  set;
    block = hashed.lookup.addr[47:5];
    set = block[7:0];
    for (int t = 1; t <= 4; t++) begin
      bpu_tb_pkg::model_read(macro_name(tage_macro(t, 3'd0)), int'(hashed.index[t]));
      bpu_tb_pkg::model_read(macro_name(tage_macro(t, 3'd4)), int'(hashed.index[t]));
    end
    bpu_tb_pkg::model_read(macro_name(BASE_MACRO), int'(block[8:2]));
    for (int way = 0; way < 4; way++)
      bpu_tb_pkg::model_read(macro_name(btb_macro(way, set[7])), int'(set[6:0]));
  endfunction

  // Per-slot provider, alternate and allocation choice, and the main BTB winner (cycle n+3).
  function automatic slots_t resolve_slots(read_t read);
    slots_t          result;
    logic [42:0]     block;
    logic [2:0]      offset;
    logic [8:0]      base_index;
    logic [12:0]     tag_btb;
    logic [4:1][13:0] entry;
    logic [4:1][2:0] ctr_used;
    logic [4:1]      hit;
    logic [1:0]      base_used;
    logic [2:0]      provider;
    logic [2:0]      alt;
    logic [2:0]      alloc;
    logic [63:0]     btb_entry;
    logic            victim_found;
    int              position;
    block = read.hashed.lookup.addr[47:5];
    offset = read.hashed.lookup.addr[4:2];
    base_index = block[8:0];
    tag_btb = btb_tag(block);
    result = '0;
    result.hashed = read.hashed;

    for (int s = 0; s < 8; s++) begin
      for (int t = 1; t <= 4; t++) begin
        entry[t] = read.tage_word[t][s / 4][14 * (s % 4) +: 14];
        hit[t] = entry[t][13:5] == read.hashed.tag[t];
        ctr_used[t] = read.sbuf_found[t][s] ? read.sbuf_ctr[t][s] : entry[t][4:2];
      end
      position = 2 * (8 * int'(base_index[1:0]) + s);
      base_used = read.sbuf_found[0][s] ? read.sbuf_ctr[0][s][1:0] : read.base_word[position +: 2];

      provider = 3'd0;
      for (int t = 1; t <= 4; t++)
        if (hit[t])
          provider = 3'(t);
      alt = 3'd0;
      for (int t = 1; t <= 4; t++)
        if (hit[t] && t < int'(provider))
          alt = 3'(t);
      alloc = 3'd0;
      for (int t = 4; t >= 1; t--)
        if (t > int'(provider) && entry[t][1:0] == 2'b00)
          alloc = 3'(t);

      result.provider[s] = provider;
      result.alt[s] = alt;
      result.alloc[s] = alloc;
      result.base_ctr[s] = base_used;
      if (provider == 3'd0) begin
        result.provider_ctr[s] = {1'b0, base_used};
        result.provider_u[s] = 2'b00;
        result.dir[s] = base_used[1];
        result.shadow_ctr[s] = read.sbuf_found[0][s];
      end else begin
        result.provider_ctr[s] = ctr_used[provider];
        result.provider_u[s] = entry[provider][1:0];
        result.dir[s] = ctr_used[provider][2];
        result.shadow_ctr[s] = read.sbuf_found[provider][s];
      end
      result.altpred[s] = (alt == 3'd0) ? base_used[1] : ctr_used[alt][2];
    end

    // Lowest slot wins, and a strict compare keeps ties on the lowest way.
    victim_found = 1'b0;
    for (int way = 0; way < 4; way++) begin
      btb_entry = read.btb_word[way];
      if (btb_entry[63] && btb_entry[58:46] == tag_btb && btb_entry[61:59] >= offset) begin
        if (!result.main_hit || btb_entry[61:59] < result.main_slot) begin
          result.main_hit = 1'b1;
          result.main_slot = btb_entry[61:59];
          result.main_way = 2'(way);
          result.main_cond = btb_entry[62];
          result.main_target = btb_entry[45:0];
        end
      end
      if (!btb_entry[63] && !victim_found) begin
        victim_found = 1'b1;
        result.victim_way = 2'(way);
      end
    end
    if (!victim_found)
      result.victim_way = tag_btb[1:0];

    result.sbtb_hit = read.sbtb_hit;
    result.sbtb_slot = read.sbtb_slot;
    result.sbtb_cond = read.sbtb_cond;
    result.sbtb_target = read.sbtb_target;
    return result;
  endfunction

  // CORE DOMAIN
  always @(posedge clk) begin : core_step
    logic [5:0]  next_id_new;
    logic [5:0]  oldest_id_new;
    logic [63:0] live_new;
    logic [5:0]  accept_id;
    logic [5:0]  ready_count;
    logic        record_write;
    logic [5:0]  record_id;
    logic [7:0]  init_count_new;
    sbtb_entry_t sbtb_new [SBTB_DEPTH];
    sbuf_entry_t sbuf_new [SHADOW_DEPTH];

    // final stage
    logic [42:0] block;
    logic [2:0]  offset;
    logic        known;
    logic        use_shadow;
    logic [2:0]  slot;
    logic        cond;
    logic [45:0] branch_target;
    logic        main_at_slot;
    logic [1:0]  way;
    logic        taken;
    logic [47:0] target;
    logic        on_path;
    logic [63:0] meta;
    logic [2:0]  provider;
    logic [2:0]  alloc;

    // commit write set
    logic [63:0] beat_meta;
    logic        at_slot;
    logic [8:0]  base_index;
    int          position;
    int          macro;
    logic [2:0]  ctr;
    logic [1:0]  useful;
    logic [1:0]  useful_new;
    logic [13:0] tage_entry;
    logic [7:0]  set;

    // execute
    logic [63:0] exe_meta;
    logic        exe_at_slot;
    int          target_entry;
    int          youngest;
    logic        retire_now;

    // MACRO WRITES
    // The write registers drive the macro pins through the whole cycle, so a write lands at this edge even
    // when the core reset has just been asserted.
    for (int index = 0; index < MACROS; index++) begin
      if (write_en[index]) begin
        mem[index][write_addr[index]] <= (mem[index][write_addr[index]] & ~write_mask[index])
                                       | (write_data[index] & write_mask[index]);
        bpu_tb_pkg::model_write(macro_name(index), int'(write_addr[index]), write_data[index] & write_mask[index],
                                write_mask[index]);
      end
    end

    // MACRO READS
    // The index registers drive the read pins through the whole cycle, so the lookup in n+2 reads at this
    // edge even when a flush at this edge drops it or the core reset has just been asserted.
    if (stage_hashed.lookup.valid)
      log_reads(stage_hashed);

    if (core_rst) begin
      init_count <= '0;
      stage_accept <= '0;
      stage_hashed <= '0;
      stage_read <= '0;
      stage_slots <= '0;
      history <= '0;
      mode <= MODE_START;
      expected_addr <= '0;
      next_id <= '0;
      oldest_id <= '0;
      live <= '0;
      ready_q <= 1'b0;
      for (int id = 0; id < 64; id++) begin
        checkpoint[id] <= '0;
        record_meta[id] <= '0;
      end
      for (int entry = 0; entry < SBTB_DEPTH; entry++)
        sbtb[entry] <= '0;
      for (int entry = 0; entry < SHADOW_DEPTH; entry++)
        sbuf[entry] <= '0;
      exe_q <= '0;
      exe_write_q <= '0;
      commit_q <= '0;
      flush_q <= '0;
      write_en <= '0;
      pred_valid <= 1'b0;
      pred_taken <= 1'b0;
      pred_slot <= '0;
      pred_target <= '0;
      pred_id <= '0;
      pred_meta <= '0;
    end else begin
      oldest_id_new = oldest_id;
      live_new = live;
      record_write = 1'b0;
      record_id = '0;
      for (int entry = 0; entry < SBTB_DEPTH; entry++)
        sbtb_new[entry] = sbtb[entry];
      for (int entry = 0; entry < SHADOW_DEPTH; entry++)
        sbuf_new[entry] = sbuf[entry];

      // INITIALISATION PASS
      init_count_new = init_count;
      if (!init_done) begin
        for (int index = 0; index < MACROS; index++) begin
          mem[index][init_count[6:0]] <= '0;
          bpu_tb_pkg::model_write(macro_name(index), int'(init_count[6:0]), 64'd0, '1);
        end
        init_count_new = init_count + 8'd1;
      end
      init_count <= init_count_new;

      // ACCEPT AND ID ALLOCATION
      // In the cycle after a flush the lookup takes flush_id + 1, ahead of the pointer update at this edge.
      accept_id = flush_q.valid ? flush_q.id + 6'd1 : next_id;
      next_id_new = accept_id + 6'(lookup_accept);

      // LOOKUP PIPELINE
      if (flush_accept) begin
        // Every lookup in flight and the one accepted at this edge are dropped.
        stage_accept.valid <= 1'b0;
        stage_hashed.lookup.valid <= 1'b0;
        stage_read.hashed.lookup.valid <= 1'b0;
        stage_slots.hashed.lookup.valid <= 1'b0;
        pred_valid <= 1'b0;
      end else begin
        stage_accept <= '{valid: lookup_accept, addr: fetch_addr, redirect: fetch_redirect, id: accept_id};
        stage_hashed <= hash_lookup(stage_accept, history);
        stage_read <= read_tables(stage_hashed);
        stage_slots <= resolve_slots(stage_read);

        // FINAL STAGE (n+4)
        pred_valid <= stage_slots.hashed.lookup.valid;
        if (stage_slots.hashed.lookup.valid) begin
          block = stage_slots.hashed.lookup.addr[47:5];
          offset = stage_slots.hashed.lookup.addr[4:2];
          use_shadow = stage_slots.sbtb_hit && (!stage_slots.main_hit || stage_slots.sbtb_slot <= stage_slots.main_slot);
          known = predict_en && (stage_slots.sbtb_hit || stage_slots.main_hit);
          if (!known) begin
            slot = 3'd7;
            cond = 1'b0;
            branch_target = '0;
          end else if (use_shadow) begin
            slot = stage_slots.sbtb_slot;
            cond = stage_slots.sbtb_cond;
            branch_target = stage_slots.sbtb_target;
          end else begin
            slot = stage_slots.main_slot;
            cond = stage_slots.main_cond;
            branch_target = stage_slots.main_target;
          end
          main_at_slot = known && stage_slots.main_hit && stage_slots.main_slot == slot;
          way = main_at_slot ? stage_slots.main_way : stage_slots.victim_way;
          taken = known && (cond ? stage_slots.dir[slot] : 1'b1);
          if (taken)
            target = {branch_target, 2'b00};
          else if (known && slot != 3'd7)
            target = {block, slot + 3'd1, 2'b00};
          else
            target = {block + 43'd1, 5'b00000};

          on_path = stage_slots.hashed.lookup.redirect || mode == MODE_START
                 || (mode == MODE_EXPECT && stage_slots.hashed.lookup.addr[47:2] == expected_addr);

          provider = stage_slots.provider[slot];
          alloc = stage_slots.alloc[slot];
          meta = '0;
          meta[2:0] = slot;
          meta[3] = known;
          meta[4] = main_at_slot;
          meta[6:5] = way;
          meta[7] = known && use_shadow;
          meta[8] = taken;
          meta[9] = cond;
          meta[12:10] = provider;
          meta[19:13] = (provider == 3'd0) ? 7'd0 : stage_slots.hashed.index[provider];
          meta[28:20] = (provider == 3'd0) ? 9'd0 : stage_slots.hashed.tag[provider];
          meta[31:29] = stage_slots.provider_ctr[slot];
          meta[33:32] = stage_slots.provider_u[slot];
          meta[34] = stage_slots.altpred[slot];
          meta[37:35] = alloc;
          meta[44:38] = (alloc == 3'd0) ? 7'd0 : stage_slots.hashed.index[alloc];
          meta[53:45] = (alloc == 3'd0) ? 9'd0 : stage_slots.hashed.tag[alloc];
          meta[55:54] = stage_slots.base_ctr[slot];
          meta[56] = stage_slots.shadow_ctr[slot];
          meta[59:57] = offset;
          meta[60] = on_path;
          meta[63:61] = stage_slots.alt[slot];

          pred_taken <= taken;
          pred_slot <= slot;
          pred_target <= target;
          pred_id <= stage_slots.hashed.lookup.id;
          pred_meta <= meta;
          checkpoint[stage_slots.hashed.lookup.id] <= history;
          record_meta[stage_slots.hashed.lookup.id] <= meta;
          record_write = 1'b1;
          record_id = stage_slots.hashed.lookup.id;

          // A registered flush cannot meet a valid final stage, because every stage was emptied at the
          // flush edge.
          if (on_path) begin
            history <= {history[62:0], taken};
            if (target == {block + 43'd1, 5'b00000}) begin
              mode <= MODE_EXPECT;
              expected_addr <= target[47:2];
            end else begin
              mode <= MODE_WAIT;
            end
          end else if (mode == MODE_EXPECT) begin
            mode <= MODE_WAIT;
          end
        end
      end

      // FLUSH (f+1)
      flush_q <= '{valid: flush_accept, id: flush_id, slot: flush_slot, taken: flush_taken};
      if (flush_q.valid) begin
        for (int id = 0; id < 64; id++)
          if (in_flush_window(6'(id), flush_q.id, next_id))
            live_new[id] = 1'b0;
        history <= {checkpoint[flush_q.id][62:0], flush_q.taken};
        mode <= MODE_WAIT;
      end

      // COMMIT (c+1)
      commit_q <= '{valid: commit_accept, id: commit_id, block: commit_addr, slot: commit_slot, cond: commit_cond,
                    taken: commit_taken, target: commit_target, meta: commit_meta, branch: commit_branch};
      write_en <= '0;
      for (int index = 0; index < MACROS; index++) begin
        write_addr[index] <= '0;
        write_data[index] <= '0;
        write_mask[index] <= '0;
      end
      if (commit_q.valid) begin
        for (int id = 0; id < 64; id++)
          if (in_commit_range(6'(id), oldest_id, commit_q.id))
            live_new[id] = 1'b0;
        oldest_id_new = commit_q.id + 6'd1;

        beat_meta = commit_q.meta;
        at_slot = beat_meta[3] && beat_meta[2:0] == commit_q.slot;
        if (commit_q.branch) begin
          // counter update
          if (commit_q.cond && at_slot) begin
            if (beat_meta[12:10] == 3'd0) begin
              base_index = commit_q.block[8:0];
              position = 2 * (8 * int'(base_index[1:0]) + int'(commit_q.slot));
              write_en[BASE_MACRO] <= 1'b1;
              write_addr[BASE_MACRO] <= base_index[8:2];
              write_data[BASE_MACRO] <= 64'(sat2(beat_meta[55:54], commit_q.taken)) << position;
              write_mask[BASE_MACRO] <= 64'h3 << position;
            end else if (beat_meta[12:10] <= 3'd4) begin
              ctr = beat_meta[31:29];
              useful = beat_meta[33:32];
              useful_new = useful;
              if (beat_meta[34] != ctr[2]) begin
                if (ctr[2] == commit_q.taken)
                  useful_new = (useful == 2'd3) ? useful : useful + 2'd1;
                else
                  useful_new = (useful == 2'd0) ? useful : useful - 2'd1;
              end
              tage_entry = {beat_meta[28:20], sat3(ctr, commit_q.taken), useful_new};
              macro = tage_macro(int'(beat_meta[12:10]), commit_q.slot);
              position = 14 * int'(commit_q.slot[1:0]);
              write_en[macro] <= 1'b1;
              write_addr[macro] <= beat_meta[19:13];
              write_data[macro] <= 64'(tage_entry) << position;
              write_mask[macro] <= 64'h3fff << position;
            end
          end

          // allocation
          if (commit_q.cond && beat_meta[37:35] != 3'd0 && beat_meta[37:35] <= 3'd4
              && (at_slot ? beat_meta[8] != commit_q.taken : commit_q.taken)) begin
            tage_entry = {beat_meta[53:45], commit_q.taken ? 3'd4 : 3'd3, 2'b00};
            macro = tage_macro(int'(beat_meta[37:35]), commit_q.slot);
            position = 14 * int'(commit_q.slot[1:0]);
            write_en[macro] <= 1'b1;
            write_addr[macro] <= beat_meta[44:38];
            write_data[macro] <= 64'(tage_entry) << position;
            write_mask[macro] <= 64'h3fff << position;
          end

          // BTB fill
          if (commit_q.taken && !(beat_meta[4] && beat_meta[2:0] == commit_q.slot)) begin
            set = commit_q.block[7:0];
            macro = btb_macro(int'(beat_meta[6:5]), set[7]);
            write_en[macro] <= 1'b1;
            write_addr[macro] <= set[6:0];
            write_data[macro] <= {1'b1, commit_q.cond, commit_q.slot, btb_tag(commit_q.block), commit_q.target[47:2]};
            write_mask[macro] <= '1;
          end
        end
      end

      // SHADOW RETIRE AND FREE
      // Entries retired before this edge are freed here, at the edge of their macro write. A flush frees the
      // unretired entries it squashes, and a commit marks the entries of the IDs it frees. Free wins.
      for (int entry = 0; entry < SBTB_DEPTH; entry++) begin
        if (sbtb[entry].valid) begin
          if (commit_q.valid && in_commit_range(sbtb[entry].id, oldest_id, commit_q.id))
            sbtb_new[entry].retired = 1'b1;
          if (sbtb[entry].retired || (!sbtb[entry].retired && squashed_by(flush_q, sbtb[entry].id, sbtb[entry].slot, next_id)))
            sbtb_new[entry] = '0;
        end
      end
      for (int entry = 0; entry < SHADOW_DEPTH; entry++) begin
        if (sbuf[entry].valid) begin
          if (commit_q.valid && in_commit_range(sbuf[entry].id, oldest_id, commit_q.id))
            sbuf_new[entry].retired = 1'b1;
          if (sbuf[entry].retired || (!sbuf[entry].retired && squashed_by(flush_q, sbuf[entry].id, sbuf[entry].slot, next_id)))
            sbuf_new[entry] = '0;
        end
      end

      // EXECUTE e0
      exe_q <= '{valid: exe_accept, id: exe_id, block: exe_addr, slot: exe_slot, cond: exe_cond, taken: exe_taken,
                 target: exe_target};

      // EXECUTE e1: record read, candidates, squash by the flush registered at edge e
      exe_meta = record_meta[exe_q.id];
      exe_at_slot = exe_meta[3] && exe_meta[2:0] == exe_q.slot;
      exe_write_q <= '0;
      if (exe_q.valid && live[exe_q.id] && !squashed_by(flush_q, exe_q.id, exe_q.slot, next_id) && shadow_en) begin
        exe_write_q.valid <= 1'b1;
        exe_write_q.to_sbtb <= exe_q.taken && !exe_at_slot;
        exe_write_q.to_sbuf <= exe_q.cond && exe_at_slot;
        exe_write_q.sbtb_entry <= '{valid: 1'b1, retired: 1'b0, id: exe_q.id, block: exe_q.block, slot: exe_q.slot,
                                    cond: exe_q.cond, target: exe_q.target[47:2]};
        exe_write_q.sbuf_entry <= '{valid: 1'b1, retired: 1'b0, id: exe_q.id,
                                    table_number: exe_meta[12:10],
                                    index: (exe_meta[12:10] == 3'd0) ? exe_q.block[8:0] : {2'b00, exe_meta[19:13]},
                                    slot: exe_q.slot,
                                    ctr: (exe_meta[12:10] == 3'd0) ? {1'b0, sat2(exe_meta[55:54], exe_q.taken)}
                                                                   : sat3(exe_meta[31:29], exe_q.taken)};
      end

      // EXECUTE e2: squash by the flush registered at edge e+1, liveness, key match and victim
      // A write whose ID is retired by the commit at this same edge is written as retired, so that it is
      // freed at the next edge with that commit's macro write.
      if (exe_write_q.valid && live[exe_write_q.sbtb_entry.id]
          && !squashed_by(flush_q, exe_write_q.sbtb_entry.id, exe_write_q.sbtb_entry.slot, next_id)) begin
        retire_now = commit_q.valid && in_commit_range(exe_write_q.sbtb_entry.id, oldest_id, commit_q.id);

        if (exe_write_q.to_sbtb) begin
          target_entry = -1;
          for (int entry = 0; entry < SBTB_DEPTH; entry++)
            if (sbtb[entry].valid && sbtb[entry].block == exe_write_q.sbtb_entry.block
                && sbtb[entry].slot == exe_write_q.sbtb_entry.slot)
              target_entry = entry;
          if (target_entry >= 0) begin
            if (!sbtb[target_entry].retired
                && age(sbtb[target_entry].id, next_id) > age(exe_write_q.sbtb_entry.id, next_id))
              target_entry = -1;
          end else begin
            for (int entry = SBTB_DEPTH - 1; entry >= 0; entry--)
              if (!sbtb[entry].valid)
                target_entry = entry;
            if (target_entry < 0) begin
              youngest = -1;
              for (int entry = 0; entry < SBTB_DEPTH; entry++)
                if (!sbtb[entry].retired
                    && (youngest < 0 || age(sbtb[entry].id, next_id) < age(sbtb[youngest].id, next_id)))
                  youngest = entry;
              if (youngest >= 0 && age(sbtb[youngest].id, next_id) < age(exe_write_q.sbtb_entry.id, next_id))
                target_entry = youngest;
            end
          end
          if (target_entry >= 0) begin
            sbtb_new[target_entry] = exe_write_q.sbtb_entry;
            sbtb_new[target_entry].retired = retire_now;
          end
        end

        if (exe_write_q.to_sbuf) begin
          target_entry = -1;
          for (int entry = 0; entry < SHADOW_DEPTH; entry++)
            if (sbuf[entry].valid && sbuf[entry].table_number == exe_write_q.sbuf_entry.table_number
                && sbuf[entry].index == exe_write_q.sbuf_entry.index && sbuf[entry].slot == exe_write_q.sbuf_entry.slot)
              target_entry = entry;
          if (target_entry >= 0) begin
            if (!sbuf[target_entry].retired
                && age(sbuf[target_entry].id, next_id) > age(exe_write_q.sbuf_entry.id, next_id))
              target_entry = -1;
          end else begin
            for (int entry = SHADOW_DEPTH - 1; entry >= 0; entry--)
              if (!sbuf[entry].valid)
                target_entry = entry;
            if (target_entry < 0) begin
              youngest = -1;
              for (int entry = 0; entry < SHADOW_DEPTH; entry++)
                if (!sbuf[entry].retired
                    && (youngest < 0 || age(sbuf[entry].id, next_id) < age(sbuf[youngest].id, next_id)))
                  youngest = entry;
              if (youngest >= 0 && age(sbuf[youngest].id, next_id) < age(exe_write_q.sbuf_entry.id, next_id))
                target_entry = youngest;
            end
          end
          if (target_entry >= 0) begin
            sbuf_new[target_entry] = exe_write_q.sbuf_entry;
            sbuf_new[target_entry].retired = retire_now;
          end
        end
      end

      // STATE UPDATE
      // The record write sets its live bit after the frees, so a write wins over a free of the same ID.
      if (record_write)
        live_new[record_id] = 1'b1;
      next_id <= next_id_new;
      oldest_id <= oldest_id_new;
      live <= live_new;
      for (int entry = 0; entry < SBTB_DEPTH; entry++)
        sbtb[entry] <= sbtb_new[entry];
      for (int entry = 0; entry < SHADOW_DEPTH; entry++)
        sbuf[entry] <= sbuf_new[entry];
      // A flush accepted at this edge frees every ID after flush_id, and the lookup accepted with it is dropped.
      ready_count = flush_accept ? 6'(flush_id + 6'd1 - oldest_id_new) : 6'(next_id_new - oldest_id_new);
      ready_q <= init_count_new == 8'd128 && ready_count < 6'd63;
    end
  end

  // EVENT COUNTERS AND ALERT STATUS (clk domain)
  always @(posedge clk) begin
    if (core_rst) begin
      count_lookups <= '0;
      count_taken <= '0;
      count_commits <= '0;
      count_flushes <= '0;
      count_alerts <= '0;
      alert_q <= 1'b0;
      alert_seen <= 1'b0;
    end else begin
      count_lookups <= count_lookups + 32'(lookup_accept);
      count_taken <= count_taken + 32'(pred_valid && pred_taken);
      count_commits <= count_commits + 32'(commit_accept && commit_branch);
      count_flushes <= count_flushes + 32'(flush_accept);
      count_alerts <= count_alerts + 32'(alert && !alert_q);
      alert_q <= alert;
      alert_seen <= (alert_seen && !status_clear_q) || alert;
    end
  end

  always @(posedge clk)
    status_clear_q <= status_clear;

  // AXI REGISTERS (axi_clk domain, one clk edge in two)
  logic        ar_pending = 1'b0;
  logic        rvalid_q = 1'b0;
  logic        bvalid_q = 1'b0;
  logic [11:0] ar_addr = '0;

  function automatic logic [33:0] read_register(logic [11:0] addr);  // {resp, data}
    logic [31:0] status;
    status = '0;
    status[0] = !init_done;
    status[1] = core_rst;
    status[13:8] = 6'(next_id - oldest_id);
    status[21:16] = sbuf_count;
    status[28:24] = sbtb_count;
    status[31] = alert_seen;
    case (addr[11:2])
      10'h000: return {RESP_OKAY, 32'h4250_5501};
      10'h001: return {RESP_OKAY, 30'd0, shadow_en, predict_en};
      10'h002: return {RESP_OKAY, core_rst ? 32'h0000_0002 : status};
      10'h003: return {RESP_OKAY, 24'd0, trim};
      10'h004: return {RESP_OKAY, core_rst ? 32'd0 : count_lookups};
      10'h005: return {RESP_OKAY, core_rst ? 32'd0 : count_taken};
      10'h006: return {RESP_OKAY, core_rst ? 32'd0 : count_commits};
      10'h007: return {RESP_OKAY, core_rst ? 32'd0 : count_flushes};
      10'h008: return {RESP_OKAY, core_rst ? 32'd0 : count_alerts};
      default: return {RESP_SLVERR, 32'd0};
    endcase
  endfunction

  function automatic logic mapped(logic [11:0] addr);
    return addr[11:2] <= 10'h008;
  endfunction

  assign s_axi_awready = !axi_rst && !aw_held;
  assign s_axi_wready = !axi_rst && !w_held;
  // valid outputs drop in the first cycle of an AXI reset
  assign s_axi_rvalid = !axi_rst && rvalid_q;
  assign s_axi_bvalid = !axi_rst && bvalid_q;
  assign s_axi_arready = !axi_rst && !ar_pending && !rvalid_q;
  assign status_clear = axi_edge && !axi_rst && aw_held && w_held && !bvalid_q
                     && aw_addr[11:2] == 10'h002 && w_strb[3] && w_data[31];

  always @(posedge clk) begin
    if (axi_edge) begin
      if (axi_rst) begin
        aw_held <= 1'b0;
        aw_addr <= '0;
        w_held <= 1'b0;
        w_data <= '0;
        w_strb <= '0;
        bvalid_q <= 1'b0;
        s_axi_bresp <= RESP_OKAY;
        ar_pending <= 1'b0;
        rvalid_q <= 1'b0;
        s_axi_rdata <= '0;
        s_axi_rresp <= RESP_OKAY;
        predict_en <= 1'b1;
        shadow_en <= 1'b1;
        trim <= 8'h80;
      end else begin
        // write channel: the address and data are held until the response is taken
        if (s_axi_awvalid && s_axi_awready) begin
          aw_held <= 1'b1;
          aw_addr <= s_axi_awaddr;
        end
        if (s_axi_wvalid && s_axi_wready) begin
          w_held <= 1'b1;
          w_data <= s_axi_wdata;
          w_strb <= s_axi_wstrb;
        end
        if (bvalid_q && s_axi_bready) begin
          bvalid_q <= 1'b0;
          aw_held <= 1'b0;
          w_held <= 1'b0;
        end else if (aw_held && w_held && !bvalid_q) begin
          bvalid_q <= 1'b1;
          s_axi_bresp <= mapped(aw_addr) ? RESP_OKAY : RESP_SLVERR;
          if (aw_addr[11:2] == 10'h001 && w_strb[0]) begin
            predict_en <= w_data[0];
            shadow_en <= w_data[1];
          end
          if (aw_addr[11:2] == 10'h003 && w_strb[0])
            trim <= w_data[7:0];
        end

        // read channel
        // the address is registered at its handshake and the register is read at the next axi_clk edge
        ar_pending <= s_axi_arvalid && s_axi_arready;
        if (s_axi_arvalid && s_axi_arready)
          ar_addr <= s_axi_araddr;
        if (ar_pending) begin
          rvalid_q <= 1'b1;
          {s_axi_rresp, s_axi_rdata} <= read_register(ar_addr);
        end else if (rvalid_q && s_axi_rready) begin
          rvalid_q <= 1'b0;
        end
      end
    end
  end

endmodule
