module bpu_tb;

  // CLOCK AND RESETS
  real period_ns;
  logic clk;
  logic rst_n;
  logic axi_rst_n;

  // FETCH, EXECUTE, COMMIT AND FLUSH INPUTS
  logic fetch_valid;
  logic [47:0] fetch_addr;
  logic fetch_redirect;
  logic exe_valid;
  logic [5:0] exe_id;
  logic [42:0] exe_addr;
  logic [2:0] exe_slot;
  logic exe_cond;
  logic exe_taken;
  logic [47:0] exe_target;
  logic commit_valid;
  logic [5:0] commit_id;
  logic [42:0] commit_addr;
  logic [2:0] commit_slot;
  logic commit_cond;
  logic commit_taken;
  logic [47:0] commit_target;
  logic [63:0] commit_meta;
  logic commit_branch;
  logic flush_valid;
  logic [5:0] flush_id;
  logic [2:0] flush_slot;
  logic flush_taken;

  // AXI AND SCAN INPUTS
  logic s_axi_awvalid;
  logic [11:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_wvalid;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bready;
  logic s_axi_arvalid;
  logic [11:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_rready;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;

  // DUT OUTPUTS
  wire d_fetch_ready;
  wire d_pred_valid;
  wire d_pred_taken;
  wire [2:0] d_pred_slot;
  wire [47:0] d_pred_target;
  wire [5:0] d_pred_id;
  wire [63:0] d_pred_meta;
  wire d_commit_ready;
  wire d_s_axi_awready;
  wire d_s_axi_wready;
  wire d_s_axi_bvalid;
  wire [1:0] d_s_axi_bresp;
  wire d_s_axi_arready;
  wire d_s_axi_rvalid;
  wire [31:0] d_s_axi_rdata;
  wire [1:0] d_s_axi_rresp;
  wire d_s_axi_phase;
  wire droop_alert;
  wire [15:0] scan_out;

  // MODEL OUTPUTS
  wire m_fetch_ready;
  wire m_pred_valid;
  wire m_pred_taken;
  wire [2:0] m_pred_slot;
  wire [47:0] m_pred_target;
  wire [5:0] m_pred_id;
  wire [63:0] m_pred_meta;
  wire m_commit_ready;
  wire m_s_axi_awready;
  wire m_s_axi_wready;
  wire m_s_axi_bvalid;
  wire [1:0] m_s_axi_bresp;
  wire m_s_axi_arready;
  wire m_s_axi_rvalid;
  wire [31:0] m_s_axi_rdata;
  wire [1:0] m_s_axi_rresp;
  wire m_s_axi_phase;

  bpu dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .fetch_valid(fetch_valid),
    .fetch_addr(fetch_addr),
    .fetch_redirect(fetch_redirect),
    .fetch_ready(d_fetch_ready),
    .pred_valid(d_pred_valid),
    .pred_taken(d_pred_taken),
    .pred_slot(d_pred_slot),
    .pred_target(d_pred_target),
    .pred_id(d_pred_id),
    .pred_meta(d_pred_meta),
    .exe_valid(exe_valid),
    .exe_id(exe_id),
    .exe_addr(exe_addr),
    .exe_slot(exe_slot),
    .exe_cond(exe_cond),
    .exe_taken(exe_taken),
    .exe_target(exe_target),
    .commit_valid(commit_valid),
    .commit_id(commit_id),
    .commit_addr(commit_addr),
    .commit_slot(commit_slot),
    .commit_cond(commit_cond),
    .commit_taken(commit_taken),
    .commit_target(commit_target),
    .commit_meta(commit_meta),
    .commit_branch(commit_branch),
    .commit_ready(d_commit_ready),
    .flush_valid(flush_valid),
    .flush_id(flush_id),
    .flush_slot(flush_slot),
    .flush_taken(flush_taken),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(d_s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(d_s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(d_s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(d_s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(d_s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(d_s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(d_s_axi_rdata),
    .s_axi_rresp(d_s_axi_rresp),
    .s_axi_phase(d_s_axi_phase),
    .droop_alert(droop_alert),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bpu_model model (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .fetch_valid(fetch_valid),
    .fetch_addr(fetch_addr),
    .fetch_redirect(fetch_redirect),
    .fetch_ready(m_fetch_ready),
    .pred_valid(m_pred_valid),
    .pred_taken(m_pred_taken),
    .pred_slot(m_pred_slot),
    .pred_target(m_pred_target),
    .pred_id(m_pred_id),
    .pred_meta(m_pred_meta),
    .exe_valid(exe_valid),
    .exe_id(exe_id),
    .exe_addr(exe_addr),
    .exe_slot(exe_slot),
    .exe_cond(exe_cond),
    .exe_taken(exe_taken),
    .exe_target(exe_target),
    .commit_valid(commit_valid),
    .commit_id(commit_id),
    .commit_addr(commit_addr),
    .commit_slot(commit_slot),
    .commit_cond(commit_cond),
    .commit_taken(commit_taken),
    .commit_target(commit_target),
    .commit_meta(commit_meta),
    .commit_branch(commit_branch),
    .commit_ready(m_commit_ready),
    .flush_valid(flush_valid),
    .flush_id(flush_id),
    .flush_slot(flush_slot),
    .flush_taken(flush_taken),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(m_s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(m_s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(m_s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(m_s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(m_s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(m_s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(m_s_axi_rdata),
    .s_axi_rresp(m_s_axi_rresp),
    .s_axi_phase(m_s_axi_phase)
  );

  // RUN CONTROL
  string test;
  int seed;
  int cyc;
  int errors;
  int run_cycles;
  int watchdog_cycles;
  bit check_on;
  bit finishing;

  // RECORD KINDS
  localparam int KIND_PENDING = 0;
  localparam int KIND_RESOLVED = 1;
  localparam int KIND_WRONG = 2;
  localparam int KIND_DISCARDED = 3;

  // PER-ID RECORDS
  logic [47:0] rec_addr [64];
  int rec_epoch [64];
  bit rec_arrived [64];
  bit rec_ptaken [64];
  logic [2:0] rec_pslot [64];
  logic [47:0] rec_ptarget [64];
  logic [63:0] rec_meta [64];
  int rec_kind [64];
  bit rec_cbranch [64];
  logic [2:0] rec_cslot [64];
  bit rec_ccond [64];
  bit rec_ctaken [64];
  logic [47:0] rec_ctarget [64];
  int rec_exe_left [64];
  logic [47:0] rec_next_pc [64];
  int order [$];
  int next_id;

  // PENDING EXECUTE RESOLUTIONS AND FLUSHES
  typedef struct {
    int id;
    logic [42:0] addr;
    logic [2:0] slot;
    bit cond;
    bit taken;
    logic [47:0] target;
    int due;
    bit wrong;
    bit counted;
  } exe_item_t;
  exe_item_t exe_pool [$];

  typedef struct {
    int id;
    logic [2:0] slot;
    bit taken;
    logic [47:0] pc;
    int due;
    bit arch;
    bit on_commit;
    int delay;
  } flush_item_t;
  flush_item_t flush_pool [$];

  // PROGRAM
  int prog_kind [longint];        // 1 biased conditional, 2 loop, 3 jump
  logic [47:0] prog_target [longint];
  int prog_bias [longint];
  int prog_trip [longint];
  int prog_count [longint];
  logic [42:0] region_base;
  int region_blocks;

  // ARCHITECTURAL PATH
  logic [47:0] arch_pc;
  logic [47:0] start_pc;
  bit dev_pending;
  int dev_id;
  bit have_committed;
  int last_committed;
  logic [47:0] committed_next_pc;
  logic [2:0] committed_slot;
  bit committed_taken;

  // FETCH UNIT
  logic [47:0] fetch_pc;
  bit fetch_restart;
  int fetch_epoch;
  int restart_wait;           // idle cycles before fetch offers the path after a flush
  bit fetch_on;

  // EXPECTED PREDICTIONS
  typedef struct {
    int id;
    int due;
  } pred_exp_t;
  pred_exp_t pred_exp [$];

  // EXPECTED MAIN-TABLE WRITES
  typedef struct {
    int edge_cycle;
    int macro;
    int addr;
    logic [63:0] data;
    logic [63:0] mask;
    bit optional;
  } write_exp_t;
  write_exp_t write_exp [$];
  bit init_seen [17*128];
  bit init_active;
  bit init_low_seen;
  int init_writes;

  // DUT ID STATE AS SEEN FROM THE PORTS
  int port_next;
  int port_oldest;
  bit commit_prev;
  int commit_prev_id;
  bit flush_prev;
  int flush_prev_id;
  bit ready_prev;

  // RESET STATE
  int core_reset_left;
  int axi_reset_left;
  int core_reset_cycle;
  int core_release_cycle;   // cycle in which rst_n was driven high again
  int axi_reset_cycle;
  bit core_quiet;

  // STIMULUS KNOBS
  int bubble_pct;
  int exe_delay_max;
  int commit_stall_pct;
  int wrong_exe_pct;
  int wrong_flush_pct;
  int restart_wait_pct;
  int squash_redirect_pct;
  int mode_exe_pct;
  int mode_commit_pct;
  int axi_pct;
  int droop_pct;
  int retire_flush_pct;
  int garbage_pct;
  int flush_delay_max;   // below 0: follows exe_delay_max
  int coalesce_pct;      // chance that a discarded ID gets no beat of its own
  bit exe_hold;          // resolutions wait in the pool
  bit commit_lockstep;   // branch beats wait for a lookup of their block
  int lockstep_lag;      // cycles from a beat to the lookup of the next ID's block
  int accept_cycle [8];  // recent accepted lookups, by cycle
  logic [42:0] accept_block [8];
  int exe_young_pct;     // chance that the youngest eligible resolution goes first
  int probe_pct;         // chance of an off-path lookup of another block
  bit commit_hold;
  bit flush_hold;

  // MEASUREMENT WINDOWS
  int window_start;
  int window_end;
  int window_accepted;
  bit window_done;

  // WORKLOAD SEEDS
  localparam int WORKLOAD_SEEDS = 4;
  localparam int WORKLOAD_CYCLES = 1200;
  int workload_seed;
  int workload_done;        // seeds measured
  int workload_state;       // 0 reset or initialising, 1 measuring, 2 draining
  int workload_mark;
  int workload_lowest;      // lowest lookup rate over the seeds, in percent
  int seed_offered;         // cycles in which fetch offers a lookup
  int seed_accepted;        // lookups transferred, the dropped ones included
  int seed_flush_lookups;   // lookups transferred in a flush cycle
  int seed_dropped;         // lookups dropped by a later flush
  int seed_predictions;
  int seed_flushes;
  int seed_most_outstanding;

  // COUNTS
  int n_lookups;
  int n_predictions;
  int n_dropped;
  int n_commits;
  int n_branch_commits;
  int n_flushes;
  int n_exes;
  int n_exe_squash_same;
  int n_exe_squash_before;
  int n_commit_flush_same;
  int n_writes;
  int n_axi_reads;
  int n_axi_writes;
  int n_alerts;
  int n_discarded;
  int n_probes;
  int n_coalesced;
  int last_commit_cycle;
  int stall_phase;
  int stall_count;
  int exe_last_cycle;
  int exe_last_id;

  // AXI MASTER
  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    int aw_delay;
    int w_delay;
  } axi_write_t;
  typedef struct {
    logic [11:0] addr;
    bit expect_zero;
    logic [31:0] check_mask;   // bits of the read data that must equal check_value
    logic [31:0] check_value;
  } axi_read_t;
  axi_write_t axi_wq [$];
  axi_read_t axi_rq [$];
  bit w_busy;
  bit aw_sent;
  bit w_sent;
  int aw_wait;
  int w_wait;
  axi_write_t w_cur;
  bit r_busy;
  bit ar_sent;
  axi_read_t r_cur;
  bit hs_aw;
  bit hs_w;
  bit hs_b;
  bit hs_ar;
  bit hs_r;
  logic [1:0] hs_bresp;
  logic [1:0] hs_rresp;
  logic [31:0] hs_rdata;
  bit r_zero_ok;

  // SENSOR TRIM BELIEF
  logic [7:0] trim_now;
  logic [7:0] trim_alt;
  int trim_alt_until;
  logic [7:0] level_prev;
  logic [7:0] trim_prev;
  logic [7:0] alt_prev;
  bit alt_prev_valid;
  bit droop_armed;

  // HELPERS
  function automatic int rnd(int n);
    if (n <= 1) return 0;
    return int'($urandom_range(n - 1, 0));
  endfunction

  function automatic bit chance(int pct);
    return int'($urandom_range(99, 0)) < pct;
  endfunction

  function automatic void fail(string msg);
    errors++;
    if (errors <= 40) $display("BENCH FAIL cycle %0d: %s", cyc, msg);
  endfunction

  function automatic longint key_of(logic [42:0] block, logic [2:0] slot);
    return longint'({block, slot});
  endfunction

  function automatic logic [47:0] block_addr(logic [42:0] block, int offset);
    return {block, 3'(offset), 2'b00};
  endfunction

  function automatic logic [47:0] next_block(logic [47:0] addr);
    return {addr[47:5] + 43'd1, 5'd0};
  endfunction

  function automatic logic [47:0] after_slot(logic [42:0] block, logic [2:0] slot);
    logic [45:0] word;
    word = {block, slot} + 46'd1;
    return {word, 2'b00};
  endfunction

  function automatic logic [12:0] btag_of(logic [42:0] b);
    return b[20:8] ^ b[33:21] ^ {4'b0, b[42:34]};
  endfunction

  function automatic int macro_index(string name);
    for (int m = 0; m < 17; m++) begin
      if (bpu_tb_pkg::macro_name(m) == name) return m;
    end
    return -1;
  endfunction

  function automatic string macro_name(int m);
    return bpu_tb_pkg::macro_name(m);
  endfunction

  // PROGRAM GENERATION
  function automatic logic [47:0] region_addr(int block, int offset);
    int b;
    b = block % region_blocks;
    if (b < 0) b += region_blocks;
    return block_addr(region_base + 43'(b), offset);
  endfunction

  function automatic void add_branch(int block, int slot, int kind, logic [47:0] target, int bias, int trip);
    longint k;
    k = key_of(region_base + 43'(block), 3'(slot));
    prog_kind[k] = kind;
    prog_target[k] = target;
    prog_bias[k] = bias;
    prog_trip[k] = trip;
    prog_count[k] = 0;
  endfunction

  // Mixed region: jumps go forward so that only conditional branches close loops, which always exit.
  function automatic void make_region(logic [42:0] base, int blocks, int branchy_pct, int multi_pct, int loop_pct, int jump_pct, int hard_pct);
    prog_kind.delete();
    prog_target.delete();
    prog_bias.delete();
    prog_trip.delete();
    prog_count.delete();
    region_base = base;
    region_blocks = blocks;
    for (int b = 0; b < blocks - 1; b++) begin
      int count;
      int slots [$];
      if (!chance(branchy_pct)) continue;
      count = 1;
      if (chance(multi_pct)) count = 2 + rnd(2);
      while (slots.size() < count) begin
        int s;
        bit dup;
        s = rnd(8);
        dup = 0;
        foreach (slots[i]) if (slots[i] == s) dup = 1;
        if (!dup) slots.push_back(s);
      end
      slots.sort();
      foreach (slots[i]) begin
        int r;
        int s;
        s = slots[i];
        r = rnd(100);
        if (r < loop_pct) begin
          if (chance(60)) add_branch(b, s, 2, region_addr(b, 0), 0, 2 + rnd(6));
          else add_branch(b, s, 2, region_addr(b - 1 - rnd(3), rnd(4)), 0, 2 + rnd(4));
        end else if (r < loop_pct + jump_pct) begin
          add_branch(b, s, 3, region_addr(b + 1 + rnd(6), rnd(8)), 0, 0);
        end else if (r < loop_pct + jump_pct + hard_pct) begin
          add_branch(b, s, 1, region_addr(rnd(blocks), rnd(8)), 30 + rnd(41), 0);
        end else if (chance(50)) begin
          add_branch(b, s, 1, region_addr(b + 1 + rnd(8), rnd(8)), 100, 0);
        end else begin
          add_branch(b, s, 1, region_addr(rnd(blocks), rnd(8)), 0, 0);
        end
      end
    end
    add_branch(blocks - 1, 7, 3, region_addr(0, 0), 0, 0);
  endfunction

  // Chain region: each block ends in one taken branch to the next block, so the path runs through every block
  // in order and a whole pass fits in the ID window. Targets at offset 0 of the next block are sequential
  // and cost no redirect. Some blocks also hold a rarely taken branch below the chain branch.
  function automatic void make_chain_region(logic [42:0] base, int blocks, int jump_pct, int bias, int offset_pct,
                                            int second_pct);
    prog_kind.delete();
    prog_target.delete();
    prog_bias.delete();
    prog_trip.delete();
    prog_count.delete();
    region_base = base;
    region_blocks = blocks;
    for (int b = 0; b < blocks - 1; b++) begin
      int s;
      logic [47:0] target;
      s = rnd(8);
      target = region_addr(b + 1, chance(offset_pct) ? rnd(8) : 0);
      if (chance(jump_pct)) add_branch(b, s, 3, target, 0, 0);
      else add_branch(b, s, 1, target, bias, 0);
      if (s > 0 && chance(second_pct)) add_branch(b, rnd(s), 1, region_addr(b + 2, rnd(8)), 10, 0);
    end
    add_branch(blocks - 1, 7, 3, region_addr(0, 0), 0, 0);
  endfunction

  // Loop chain region: a chain of conditional branches over blocks 0 to first - 1, whose last one loops back
  // over its last back blocks once, then a jump from block first to block 0. The loop revisits the youngest
  // lookups of a pass with the same history, so their shadow buffer keys are looked up again.
  function automatic void make_loop_chain_region(logic [42:0] base, int first, int back);
    prog_kind.delete();
    prog_target.delete();
    prog_bias.delete();
    prog_trip.delete();
    prog_count.delete();
    region_base = base;
    region_blocks = first + 1;
    for (int b = 0; b < first - 1; b++) add_branch(b, rnd(8), 1, region_addr(b + 1, 0), 100, 0);
    add_branch(first - 1, rnd(8), 2, region_addr(first - back, 0), 0, 2);
    add_branch(first, 7, 3, region_addr(0, 0), 0, 0);
  endfunction

  function automatic bit branch_at(logic [42:0] block, int slot);
    return prog_kind.exists(key_of(block, 3'(slot)));
  endfunction

  // True outcome of one dynamic branch; advances loop state.
  function automatic bit true_outcome(logic [42:0] block, int slot);
    longint k;
    k = key_of(block, 3'(slot));
    case (prog_kind[k])
      1: return chance(prog_bias[k]);
      2: begin
        prog_count[k] = prog_count[k] + 1;
        if (prog_count[k] >= prog_trip[k]) begin
          prog_count[k] = 0;
          return 0;
        end
        return 1;
      end
      default: return 1;
    endcase
  endfunction

  // EXPECTED WRITE SET OF A COMMIT BEAT
  function automatic logic [1:0] sat2(logic [1:0] c, bit t);
    if (t) return (c == 2'd3) ? c : c + 2'd1;
    return (c == 2'd0) ? c : c - 2'd1;
  endfunction

  function automatic logic [2:0] sat3(logic [2:0] c, bit t);
    if (t) return (c == 3'd7) ? c : c + 3'd1;
    return (c == 3'd0) ? c : c - 3'd1;
  endfunction

  function automatic void expect_write(int edge_cycle, int macro, int addr, logic [63:0] data, logic [63:0] mask);
    write_exp_t w;
    w.edge_cycle = edge_cycle;
    w.macro = macro;
    w.addr = addr;
    w.data = data & mask;
    w.mask = mask;
    w.optional = 0;
    write_exp.push_back(w);
  endfunction

  function automatic void expect_commit_writes(int edge_cycle, logic [42:0] addr, logic [2:0] s, bit cond, bit taken,
                                               logic [47:0] target, logic [63:0] m);
    bit at_slot;
    logic [2:0] provider;
    logic [2:0] pctr;
    logic [1:0] pu;
    logic [1:0] nu;
    bit ptaken;
    logic [2:0] alloc;
    int shift;
    logic [63:0] entry;
    logic [63:0] mask;
    at_slot = m[3] && (m[2:0] == s);
    provider = m[12:10];
    pctr = m[31:29];
    pu = m[33:32];
    ptaken = pctr[2];
    alloc = m[37:35];

    // counter and useful update
    if (cond && at_slot) begin
      if (provider == 3'd0) begin
        shift = 2 * (8 * int'(addr[1:0]) + int'(s));
        entry = 64'(sat2(m[55:54], taken)) << shift;
        mask = 64'd3 << shift;
        expect_write(edge_cycle, 8, int'(addr[8:2]), entry, mask);
      end else if (provider <= 3'd4) begin
        nu = pu;
        if (m[34] != ptaken) nu = (ptaken == taken) ? ((pu == 2'd3) ? pu : pu + 2'd1) : ((pu == 2'd0) ? pu : pu - 2'd1);
        shift = 14 * int'(s[1:0]);
        entry = 64'({m[28:20], sat3(pctr, taken), nu}) << shift;
        mask = 64'h3fff << shift;
        expect_write(edge_cycle, 2 * (int'(provider) - 1) + int'(s[2]), int'(m[19:13]), entry, mask);
      end
    end

    // allocation
    if (cond && alloc != 3'd0 && alloc <= 3'd4 && (at_slot ? (m[8] != taken) : taken)) begin
      shift = 14 * int'(s[1:0]);
      entry = 64'({m[53:45], taken ? 3'd4 : 3'd3, 2'b00}) << shift;
      mask = 64'h3fff << shift;
      expect_write(edge_cycle, 2 * (int'(alloc) - 1) + int'(s[2]), int'(m[44:38]), entry, mask);
    end

    // BTB fill
    if (taken && !(m[4] && m[2:0] == s)) begin
      entry = {1'b1, cond, s, btag_of(addr), target[47:2]};
      expect_write(edge_cycle, 9 + 2 * int'(m[6:5]) + int'(addr[7]), int'(addr[6:0]), entry, '1);
    end
  endfunction

  // BENCH STATE CLEAR ON CORE RESET
  function automatic void clear_core_side();
    order.delete();
    exe_pool.delete();
    flush_pool.delete();
    pred_exp.delete();
    foreach (write_exp[i]) write_exp[i].optional = 1;
    next_id = 0;
    port_next = 0;
    port_oldest = 0;
    commit_prev = 0;
    flush_prev = 0;
    dev_pending = 0;
    have_committed = 0;
    arch_pc = start_pc;
    fetch_pc = start_pc;
    fetch_restart = 1;
    fetch_epoch++;
    restart_wait = 0;
    foreach (init_seen[i]) init_seen[i] = 0;
    init_active = 1;
    init_low_seen = 0;
    init_writes = 0;
  endfunction

  // OUTPUT COMPARISON
  function automatic void compare(string name, logic [63:0] d, logic [63:0] m);
    if (d !== m) fail($sformatf("%s dut=%0h model=%0h", name, d, m));
  endfunction

  function automatic void compare_outputs();
    compare("fetch_ready", 64'(d_fetch_ready), 64'(m_fetch_ready));
    compare("pred_valid", 64'(d_pred_valid), 64'(m_pred_valid));
    compare("pred_taken", 64'(d_pred_taken), 64'(m_pred_taken));
    compare("pred_slot", 64'(d_pred_slot), 64'(m_pred_slot));
    compare("pred_target", 64'(d_pred_target), 64'(m_pred_target));
    compare("pred_id", 64'(d_pred_id), 64'(m_pred_id));
    compare("pred_meta", d_pred_meta, m_pred_meta);
    compare("commit_ready", 64'(d_commit_ready), 64'(m_commit_ready));
    compare("s_axi_awready", 64'(d_s_axi_awready), 64'(m_s_axi_awready));
    compare("s_axi_wready", 64'(d_s_axi_wready), 64'(m_s_axi_wready));
    compare("s_axi_bvalid", 64'(d_s_axi_bvalid), 64'(m_s_axi_bvalid));
    compare("s_axi_bresp", 64'(d_s_axi_bresp), 64'(m_s_axi_bresp));
    compare("s_axi_arready", 64'(d_s_axi_arready), 64'(m_s_axi_arready));
    compare("s_axi_rvalid", 64'(d_s_axi_rvalid), 64'(m_s_axi_rvalid));
    compare("s_axi_rdata", 64'(d_s_axi_rdata), 64'(m_s_axi_rdata));
    compare("s_axi_rresp", 64'(d_s_axi_rresp), 64'(m_s_axi_rresp));
    compare("s_axi_phase", 64'(d_s_axi_phase), 64'(m_s_axi_phase));
  endfunction

  // SENSOR ALERT
  function automatic void check_droop();
    bit expect_now;
    bit expect_alt;
    if (droop_armed) begin
      expect_now = level_prev > trim_prev;
      expect_alt = alt_prev_valid ? (level_prev > alt_prev) : expect_now;
      if (droop_alert !== expect_now && droop_alert !== expect_alt)
        fail($sformatf("droop_alert=%0b level=%0d trim=%0d", droop_alert, level_prev, trim_prev));
      if (droop_alert === 1'b1) n_alerts++;
    end
  endfunction

  function automatic void drive_droop();
    byte unsigned level;
    level = bpu_tb_pkg::droop_level;
    if (chance(droop_pct)) begin
      if (chance(70)) level = 8'(int'(trim_now) + rnd(7) - 3);
      else level = 8'(rnd(256));
    end
    bpu_tb_pkg::droop_level = level;
    level_prev = level;
    trim_prev = trim_now;
    alt_prev_valid = cyc <= trim_alt_until;
    alt_prev = trim_alt;
    droop_armed = check_on && axi_reset_left == 0;
  endfunction

  // MAIN-TABLE WRITES
  function automatic void check_writes();
    int edge_cycle;
    edge_cycle = cyc - 1;
    if (!check_on) begin
      bpu_tb_pkg::clear_writes();
      return;
    end
    foreach (bpu_tb_pkg::dut_writes[i]) begin
      int m;
      bit found;
      int addr;
      logic [63:0] data;
      logic [63:0] mask;
      m = macro_index(bpu_tb_pkg::dut_writes[i].macro);
      addr = int'(bpu_tb_pkg::dut_writes[i].addr);
      mask = bpu_tb_pkg::dut_writes[i].mask;
      data = bpu_tb_pkg::dut_writes[i].data & mask;
      n_writes++;
      if (m < 0) begin
        fail($sformatf("write from unknown macro %s", bpu_tb_pkg::dut_writes[i].macro));
        continue;
      end
      if (init_active && !ready_prev) begin
        if (data != 0 || mask != '1) fail($sformatf("init write to %s word %0d data %0h mask %0h", macro_name(m), addr, data, mask));
        else if (addr > 127) fail($sformatf("init write to %s word %0d", macro_name(m), addr));
        else if (init_seen[m * 128 + addr]) fail($sformatf("init pass wrote %s word %0d twice", macro_name(m), addr));
        else begin
          init_seen[m * 128 + addr] = 1;
          init_writes++;
        end
        continue;
      end
      found = 0;
      foreach (write_exp[j]) begin
        if (!found && write_exp[j].edge_cycle == edge_cycle && write_exp[j].macro == m) begin
          if (write_exp[j].addr != addr || write_exp[j].mask != mask || write_exp[j].data != data)
            fail($sformatf("write to %s: word %0d data %0h mask %0h, commit beat gives word %0d data %0h mask %0h",
                           macro_name(m), addr, data, mask, write_exp[j].addr, write_exp[j].data, write_exp[j].mask));
          write_exp.delete(j);
          found = 1;
        end
      end
      if (!found && core_quiet)
        fail($sformatf("write to %s word %0d data %0h mask %0h not two cycles after a committed branch beat",
                       macro_name(m), addr, data, mask));
    end

    // the package matches every macro write against the model's writes of the same edge
    if (bpu_tb_pkg::check_writes() != 0) fail("macro writes differ from the model (see above)");

    for (int j = write_exp.size() - 1; j >= 0; j--) begin
      if (write_exp[j].edge_cycle <= edge_cycle) begin
        if (!write_exp[j].optional && core_quiet)
          fail($sformatf("missing write to %s word %0d data %0h mask %0h at edge %0d", macro_name(write_exp[j].macro),
                         write_exp[j].addr, write_exp[j].data, write_exp[j].mask, write_exp[j].edge_cycle));
        write_exp.delete(j);
      end
    end
  endfunction

  // MACRO READS
  // Every lookup reads its 13 macro words at the edge ending its n+2, and nothing else is read.
  function automatic void check_reads();
    if (!check_on) begin
      bpu_tb_pkg::clear_reads();
      return;
    end
    if (bpu_tb_pkg::check_reads() != 0) fail("macro reads differ from the model (see above)");
  endfunction

  // PORT ID ACCOUNTING
  function automatic void check_readies();
    int outstanding;
    bit expect_ready;
    if (!check_on) return;
    if (d_commit_ready !== 1'b1) begin
      if (d_fetch_ready !== 1'b0) fail("fetch_ready high while commit_ready is low");
      return;
    end
    if (!core_quiet || !ready_prev) return;
    // a flush in the previous cycle leaves the IDs up to its own, and the lookup accepted with it is dropped
    if (flush_prev) outstanding = (flush_prev_id + 1 - port_oldest) & 63;
    else outstanding = (port_next - port_oldest) & 63;
    expect_ready = outstanding < 63;
    if (d_fetch_ready !== expect_ready)
      fail($sformatf("fetch_ready=%0b with %0d IDs outstanding, flush in the previous cycle %0b", d_fetch_ready, outstanding, flush_prev));
    if (outstanding == 63 && stall_phase == 1) begin
      stall_phase = 2;
      stall_count = 0;
    end
  endfunction

  // Advance the port view by the edge that ends this cycle.
  function automatic void advance_port_view(bit commit_now, int commit_now_id, bit flush_now, int flush_now_id);
    if (flush_prev) port_next = (flush_prev_id + 1) & 63;
    if (commit_prev) port_oldest = (commit_prev_id + 1) & 63;
    commit_prev = commit_now;
    commit_prev_id = commit_now_id;
    flush_prev = flush_now;
    flush_prev_id = flush_now_id;
  endfunction

  // PREDICTIONS
  function automatic void resolve(int id);
    logic [42:0] block;
    int offset;
    bit ptaken;
    int pslot;
    logic [47:0] ptarget;
    bit dev;
    int dev_slot;
    bit dev_taken;
    logic [47:0] dev_pc;
    bit resolved_branch;
    int last_nt;
    bit phantom;
    exe_item_t e;
    int edelay;

    block = rec_addr[id][47:5];
    offset = int'(rec_addr[id][4:2]);
    ptaken = rec_ptaken[id];
    pslot = int'(rec_pslot[id]);
    ptarget = rec_ptarget[id];
    dev = 0;
    dev_slot = 7;
    dev_taken = 0;
    dev_pc = 0;
    resolved_branch = 0;
    last_nt = -1;
    phantom = 0;
    rec_exe_left[id] = 0;
    rec_cbranch[id] = 0;
    rec_cslot[id] = 3'(rnd(8));
    rec_ccond[id] = chance(50);
    rec_ctaken[id] = chance(50);
    rec_ctarget[id] = {$urandom, $urandom};

    for (int j = offset; j < 8; j++) begin
      if (branch_at(block, j)) begin
        bit o;
        longint k;
        k = key_of(block, 3'(j));
        o = true_outcome(block, j);
        e.id = id;
        e.addr = block;
        e.slot = 3'(j);
        e.cond = prog_kind[k] != 3;
        e.taken = o;
        e.target = {prog_target[k][47:2], 2'(rnd(4))};
        e.wrong = 0;
        e.counted = 1;
        edelay = 1 + rnd(exe_delay_max);
        e.due = cyc + edelay;
        exe_pool.push_back(e);
        rec_exe_left[id]++;
        rec_cbranch[id] = 1;
        rec_cslot[id] = 3'(j);
        rec_ccond[id] = e.cond;
        rec_ctaken[id] = o;
        rec_ctarget[id] = e.target;
        if (j < pslot) begin
          if (o) begin
            dev = 1;
            dev_slot = j;
            dev_taken = 1;
            dev_pc = {prog_target[k][47:2], 2'b00};
            break;
          end
        end else begin
          if (o != ptaken || (o && ptarget != {prog_target[k][47:2], 2'b00})) begin
            dev = 1;
            dev_slot = j;
            dev_taken = o;
            dev_pc = o ? {prog_target[k][47:2], 2'b00} : after_slot(block, 3'(j));
          end
          break;
        end
      end else if (j == pslot) begin
        if (ptaken) begin
          dev = 1;
          phantom = 1;
          dev_slot = j;
          dev_taken = 0;
          dev_pc = after_slot(block, 3'(j));
          rec_cbranch[id] = 0;
        end
        break;
      end
    end

    rec_kind[id] = KIND_RESOLVED;
    path_count++;
    if (!dev) begin
      rec_next_pc[id] = ptarget;
      arch_pc = ptarget;
      return;
    end

    // misprediction: flush after the resolving branch
    rec_next_pc[id] = dev_pc;
    arch_pc = dev_pc;
    dev_pending = 1;
    dev_id = id;
    begin
      flush_item_t f;
      int r;
      f.id = id;
      f.slot = 3'(dev_slot);
      f.taken = dev_taken;
      f.pc = dev_pc;
      f.arch = 1;
      r = rnd(100);
      f.on_commit = 0;
      f.delay = 0;
      f.due = cyc + rnd((flush_delay_max < 0 ? exe_delay_max : flush_delay_max) + 2);
      if (r >= mode_exe_pct) begin
        f.on_commit = 1;
        f.delay = (r < mode_exe_pct + mode_commit_pct) ? 0 : 1 + rnd(3);
        f.due = 0;
      end
      flush_pool.push_back(f);
    end

    // a later branch of the same block executes on the wrong path before the flush
    if (!phantom && pslot > dev_slot && branch_at(block, pslot) && chance(wrong_exe_pct)) begin
      longint k;
      k = key_of(block, 3'(pslot));
      e.id = id;
      e.addr = block;
      e.slot = 3'(pslot);
      e.cond = prog_kind[k] != 3;
      e.taken = chance(70);
      e.target = prog_target[k];
      e.wrong = 1;
      e.counted = 1;
      e.due = cyc + rnd(exe_delay_max + 1);
      exe_pool.push_back(e);
      rec_exe_left[id]++;
    end
  endfunction

  function automatic void wrong_path_work(int id);
    logic [42:0] block;
    int s;
    exe_item_t e;
    block = rec_addr[id][47:5];
    s = int'(rec_pslot[id]);
    if (!branch_at(block, s) || !chance(wrong_exe_pct)) return;
    e.id = id;
    e.addr = block;
    e.slot = 3'(s);
    e.cond = prog_kind[key_of(block, 3'(s))] != 3;
    e.taken = chance(60);
    e.target = chance(50) ? prog_target[key_of(block, 3'(s))] : region_addr(rnd(region_blocks), rnd(8));
    e.wrong = 1;
    e.counted = 0;
    e.due = cyc + rnd(exe_delay_max + 1);
    exe_pool.push_back(e);

    // a younger wrong-path branch may flush first, to a wrong-path target
    if (chance(wrong_flush_pct)) begin
      flush_item_t f;
      f.id = id;
      f.slot = 3'(s);
      f.taken = e.taken;
      f.pc = e.taken ? {e.target[47:2], 2'b00} : after_slot(block, 3'(s));
      f.arch = 0;
      f.on_commit = 0;
      f.delay = 0;
      f.due = cyc + rnd(4);
      flush_pool.push_back(f);
    end
  endfunction

  function automatic void take_prediction();
    int id;
    bit fetch_path;
    if (d_pred_valid !== 1'b1) begin
      if (pred_exp.size() > 0 && pred_exp[0].due <= cyc && core_quiet)
        fail($sformatf("no prediction for ID %0d accepted five cycles earlier", pred_exp[0].id));
      while (pred_exp.size() > 0 && pred_exp[0].due <= cyc) void'(pred_exp.pop_front());
      return;
    end
    n_predictions++;
    if (workload_state > 0) seed_predictions++;
    if (pred_exp.size() == 0 || pred_exp[0].due != cyc) begin
      if (core_quiet) fail($sformatf("prediction ID %0d with no lookup accepted five cycles earlier", d_pred_id));
      return;
    end
    id = pred_exp[0].id;
    void'(pred_exp.pop_front());
    if (int'(d_pred_id) != id) fail($sformatf("pred_id %0d, lookup took ID %0d", d_pred_id, id));
    if (d_pred_target[1:0] != 2'b00) fail("pred_target bits [1:0] not zero");
    if (!d_pred_taken && d_pred_target != after_slot(rec_addr[id][47:5], d_pred_slot))
      fail($sformatf("not-taken pred_target %0h for lookup %0h slot %0d", d_pred_target, rec_addr[id], d_pred_slot));
    if (d_pred_slot < rec_addr[id][4:2]) fail($sformatf("pred_slot %0d below fetch offset %0d", d_pred_slot, rec_addr[id][4:2]));
    rec_arrived[id] = 1;
    rec_ptaken[id] = d_pred_taken;
    rec_pslot[id] = d_pred_slot;
    rec_ptarget[id] = d_pred_target;
    rec_meta[id] = d_pred_meta;
    if (directed_on) return;

    fetch_path = rec_epoch[id] == fetch_epoch;
    if (dev_pending) begin
      rec_kind[id] = KIND_WRONG;
      if (fetch_path) wrong_path_work(id);
    end else if (!fetch_path) begin
      rec_kind[id] = KIND_DISCARDED;
      n_discarded++;
    end else begin
      if (rec_addr[id][47:2] != arch_pc[47:2]) fail($sformatf("bench lost the path: lookup %0h, program at %0h", rec_addr[id], arch_pc));
      resolve(id);
    end

    // fetch follows the prediction
    if (fetch_path && d_pred_target != next_block(rec_addr[id])) begin
      fetch_epoch++;
      fetch_pc = d_pred_target;
      fetch_restart = 1;
      restart_wait = 0;
    end
  endfunction

  // FLUSH
  function automatic bit id_squashed(int id, int fid, int fslot, int slot);
    int window;
    window = (next_id - fid - 1) & 63;
    if (((id - fid - 1) & 63) < window) return 1;
    return id == fid && slot > fslot;
  endfunction

  function automatic void apply_flush(flush_item_t f);
    int window;
    int keep;
    window = (next_id - f.id - 1) & 63;
    flush_valid = 1;
    flush_id = 6'(f.id);
    flush_slot = f.slot;
    flush_taken = f.taken;
    n_flushes++;
    if (workload_state == 1) seed_flushes++;

    keep = 0;
    while (keep < order.size() && ((order[keep] - f.id - 1) & 63) >= window) keep++;
    while (order.size() > keep) void'(order.pop_back());

    for (int i = exe_pool.size() - 1; i >= 0; i--) begin
      if (id_squashed(exe_pool[i].id, f.id, int'(f.slot), int'(exe_pool[i].slot))) begin
        if (exe_pool[i].counted) rec_exe_left[exe_pool[i].id]--;
        exe_pool.delete(i);
      end
    end
    for (int i = flush_pool.size() - 1; i >= 0; i--) begin
      if (((flush_pool[i].id - f.id - 1) & 63) < window) flush_pool.delete(i);
    end
    if (dev_pending && ((dev_id - f.id - 1) & 63) < window) dev_pending = 0;
    if (f.arch) begin
      dev_pending = 0;
      arch_pc = f.pc;
    end
    next_id = (f.id + 1) & 63;
    for (int i = pred_exp.size() - 1; i >= 0; i--) begin
      if (pred_exp[i].due > cyc) begin
        pred_exp.delete(i);
        n_dropped++;
        if (workload_state > 0) seed_dropped++;
      end
    end

    // Fetch restarts at the flush target, at once or after a few idle cycles. It withdraws its pending
    // request, because in the next cycle it may offer only the first lookup of the new path.
    restart_wait = chance(restart_wait_pct) ? 1 + rnd(4) : 0;
    fetch_epoch++;
    fetch_pc = f.pc;
    fetch_restart = 1;
  endfunction

  // Flush at the last committed ID, as a core does for an exception or a context switch.
  function automatic flush_item_t retire_flush(logic [47:0] pc);
    flush_item_t f;
    f.id = last_committed;
    f.slot = committed_slot;
    f.taken = committed_taken;
    f.pc = pc;
    f.arch = 1;
    f.on_commit = 0;
    f.delay = 0;
    f.due = cyc;
    return f;
  endfunction

  // SHADOW ROUNDS
  int round_state;
  int round_count;
  int round_mark;
  int path_count;        // lookups resolved on the program path
  int passes_left;
  int pass_length;
  bit loop_round;
  int walk_start;

  // Order the waiting resolutions for a full shadow buffer: those that write no counter first, then the
  // youngest forty counter writes, and last the older ones, each of which replaces the youngest entry. The
  // youngest writes take the entries from first_victim on, youngest first, so the replacements walk through
  // those entries.
  function automatic void plan_exe_order(int first_victim);
    int other [$];
    int writes [$];
    int young [$];
    int old [$];
    int fill [40];
    int fill_count;
    int walk;
    int start;
    int position;
    foreach (exe_pool[i]) begin
      if (exe_pool[i].cond && rec_meta[exe_pool[i].id][3] && rec_meta[exe_pool[i].id][2:0] == exe_pool[i].slot)
        writes.push_back(i);
      else
        other.push_back(i);
    end
    writes.sort() with ((exe_pool[item].id - port_oldest) & 63);
    fill_count = (writes.size() < 40) ? writes.size() : 40;
    foreach (writes[i]) begin
      if (i < writes.size() - fill_count) old.push_back(writes[i]);
      else young.push_front(writes[i]);
    end
    walk = (old.size() < fill_count) ? old.size() : fill_count;
    start = (first_victim + walk <= fill_count) ? first_victim : fill_count - walk;
    for (int f = 0; f < fill_count; f++) fill[f] = -1;
    for (int i = 0; i < walk; i++) fill[start + i] = young.pop_front();
    young.shuffle();
    for (int f = 0; f < fill_count; f++) if (fill[f] < 0) fill[f] = young.pop_front();
    other.shuffle();
    old.shuffle();
    position = 1;
    foreach (other[i]) exe_pool[other[i]].due = cyc + position++;
    for (int f = 0; f < fill_count; f++) exe_pool[fill[f]].due = cyc + position++;
    foreach (old[i]) exe_pool[old[i]].due = cyc + position++;
  endfunction

  // In lock-step, fetch looks up a block again only when its last lookup is the oldest outstanding one, and
  // that lookup commits a few cycles after the new one. Every beat then lands while a lookup of its own
  // block is in flight, and the next lookup searches the entries of the next oldest ID.
  function automatic bit lockstep_fetch_ok(logic [42:0] block);
    if (cyc - last_commit_cycle > 40) return 1;
    for (int i = 1; i < order.size(); i++)
      if (rec_kind[order[i]] != KIND_DISCARDED && rec_addr[order[i]][47:5] == block) return 0;
    return order.size() == 0 || rec_addr[order[0]][47:5] != block || cyc - last_commit_cycle > lockstep_lag;
  endfunction

  function automatic bit lockstep_ready(int id);
    if (rec_kind[id] != KIND_RESOLVED || !rec_cbranch[id] || cyc - last_commit_cycle > 40) return 1;
    for (int back = 1; back < 8; back++) begin
      if (accept_cycle[(cyc - back) % 8] == cyc - back && accept_block[(cyc - back) % 8] == rec_addr[id][47:5])
        return chance(50);
    end
    return 0;
  endfunction

  function automatic bit committable(int id);
    return rec_arrived[id] && rec_exe_left[id] <= 0 && (rec_kind[id] == KIND_RESOLVED || rec_kind[id] == KIND_DISCARDED);
  endfunction

  // CORE SIDE DRIVER
  bit force_retire_flush;
  logic [47:0] retire_flush_pc;

  function automatic void idle_core_inputs();
    exe_valid = 0;
    exe_id = 6'(rnd(64));
    exe_addr = {$urandom, $urandom};
    exe_slot = 3'(rnd(8));
    exe_cond = chance(50);
    exe_taken = chance(50);
    exe_target = {$urandom, $urandom};
    commit_valid = 0;
    commit_id = 6'(rnd(64));
    commit_addr = {$urandom, $urandom};
    commit_slot = 3'(rnd(8));
    commit_cond = chance(50);
    commit_taken = chance(50);
    commit_target = {$urandom, $urandom};
    commit_meta = {$urandom, $urandom};
    commit_branch = chance(50);
    flush_valid = 0;
    flush_id = 6'(rnd(64));
    flush_slot = 3'(rnd(8));
    flush_taken = chance(50);
  endfunction

  function automatic void drive_core();
    bit do_flush;
    flush_item_t f;
    int pick;
    int eligible [$];
    bit commit_now;
    int commit_now_id;

    idle_core_inputs();
    commit_now = 0;
    commit_now_id = 0;

    if (d_commit_ready !== 1'b1) begin
      // in reset or in the initialisation pass: execute and flush must be ignored
      if (check_on && chance(garbage_pct)) exe_valid = 1;
      if (check_on && chance(garbage_pct / 2)) flush_valid = 1;
      advance_port_view(0, 0, 0, 0);
      return;
    end

    // execute: any eligible resolution, in any order
    if (!exe_hold) foreach (exe_pool[i]) if (exe_pool[i].due <= cyc) eligible.push_back(i);
    if (eligible.size() > 0) begin
      exe_item_t e;
      pick = eligible[rnd(eligible.size())];
      if (exe_young_pct > 0 && chance(exe_young_pct)) begin
        foreach (eligible[i])
          if (((exe_pool[eligible[i]].id - port_oldest) & 63) > ((exe_pool[pick].id - port_oldest) & 63)) pick = eligible[i];
      end
      e = exe_pool[pick];
      exe_pool.delete(pick);
      exe_valid = 1;
      exe_id = 6'(e.id);
      exe_addr = e.addr;
      exe_slot = e.slot;
      exe_cond = e.cond;
      exe_taken = e.taken;
      exe_target = e.target;
      n_exes++;
      exe_last_cycle = cyc;
      exe_last_id = e.id;
      if (e.counted) rec_exe_left[e.id]--;
    end

    // flush due now; the oldest flushing ID wins
    do_flush = 0;
    if (force_retire_flush && have_committed) begin
      f = retire_flush(retire_flush_pc);
      do_flush = 1;
      force_retire_flush = 0;
    end else if (have_committed && chance(retire_flush_pct)) begin
      f = retire_flush(committed_next_pc);
      do_flush = 1;
    end else if (!flush_hold) begin
      foreach (flush_pool[i]) begin
        if (!flush_pool[i].on_commit && flush_pool[i].due <= cyc) begin
          if (!do_flush || ((flush_pool[i].id - port_oldest) & 63) < ((f.id - port_oldest) & 63)) begin
            f = flush_pool[i];
            do_flush = 1;
          end
        end
      end
    end
    force_retire_flush = 0;

    // commit: oldest ID, in order, once it is resolved and executed
    if (!do_flush && !commit_hold && order.size() > 0 && !chance(commit_stall_pct)) begin
      int id;
      // a discarded ID may be left to the next beat, which frees it with its own
      while (order.size() > 1 && rec_kind[order[0]] == KIND_DISCARDED && rec_arrived[order[0]]
             && committable(order[1]) && coalesce_pct > 0 && chance(coalesce_pct)) begin
        void'(order.pop_front());
        n_coalesced++;
      end
      id = order[0];
      if (committable(id) && (!commit_lockstep || lockstep_ready(id))) begin
        void'(order.pop_front());
        commit_valid = 1;
        commit_id = 6'(id);
        commit_now = 1;
        commit_now_id = id;
        n_commits++;
        last_commit_cycle = cyc;
        if (commit_lockstep) lockstep_lag = rnd(3);
        have_committed = 1;
        last_committed = id;
        if (rec_kind[id] == KIND_RESOLVED && rec_cbranch[id]) begin
          commit_branch = 1;
          commit_addr = rec_addr[id][47:5];
          commit_slot = rec_cslot[id];
          commit_cond = rec_ccond[id];
          commit_taken = rec_ctaken[id];
          commit_target = rec_ctarget[id];
          commit_meta = rec_meta[id];
          n_branch_commits++;
          expect_commit_writes(cyc + 2, commit_addr, commit_slot, commit_cond, commit_taken, commit_target, commit_meta);
        end else begin
          commit_branch = 0;
        end
        if (rec_kind[id] == KIND_RESOLVED) begin
          committed_next_pc = rec_next_pc[id];
          committed_slot = rec_cbranch[id] ? rec_cslot[id] : 3'd7;
          committed_taken = rec_cbranch[id] ? rec_ctaken[id] : 1'b0;
        end else begin
          committed_slot = 3'd7;
          committed_taken = 0;
        end

        // flush at or after the commit of the mispredicted ID
        foreach (flush_pool[i]) begin
          if (flush_pool[i].on_commit && flush_pool[i].id == id) begin
            flush_pool[i].on_commit = 0;
            flush_pool[i].due = cyc + flush_pool[i].delay;
            if (flush_pool[i].delay == 0) begin
              f = flush_pool[i];
              do_flush = 1;
              n_commit_flush_same++;
            end
          end
        end
      end
    end

    if (do_flush) begin
      foreach (flush_pool[i]) begin
        if (flush_pool[i].id == f.id && flush_pool[i].due == f.due && flush_pool[i].arch == f.arch) begin
          flush_pool.delete(i);
          break;
        end
      end
      if (exe_valid && exe_last_cycle == cyc && id_squashed(exe_last_id, f.id, int'(f.slot), int'(exe_slot))) n_exe_squash_same++;
      apply_flush(f);
    end else if (exe_valid) begin
      foreach (flush_pool[i]) if (flush_pool[i].due == cyc + 1 && !flush_pool[i].on_commit) n_exe_squash_before++;
    end

    advance_port_view(commit_now, commit_now_id, flush_valid, int'(flush_id));
  endfunction

  // FETCH DRIVER
  // Take the next ID for the lookup that transfers at the edge ending this cycle and expect its prediction.
  function automatic int record_lookup();
    int id;
    pred_exp_t p;
    id = next_id;
    next_id = (next_id + 1) & 63;
    rec_addr[id] = fetch_addr;
    rec_epoch[id] = fetch_epoch;
    port_next = (port_next + 1) & 63;
    rec_arrived[id] = 0;
    rec_kind[id] = KIND_PENDING;
    rec_exe_left[id] = 0;
    order.push_back(id);
    p.id = id;
    p.due = cyc + 5;
    pred_exp.push_back(p);
    n_lookups++;
    return id;
  endfunction

  function automatic void drive_fetch();
    bit accepted;
    bit probe;
    probe = 0;
    fetch_valid = 0;
    fetch_addr = {$urandom, $urandom};
    fetch_redirect = chance(50);
    // Lookups offered while a core reset passes its synchroniser still transfer and get no prediction.
    if (check_on && fetch_on && rst_n === 1'b0 && core_reset_cycle > 0 && cyc - core_reset_cycle < 2) begin
      fetch_valid = 1;
      fetch_addr = {fetch_pc[47:2], 2'(rnd(4))};
      fetch_redirect = 1;
      return;
    end
    if (!check_on || !fetch_on || core_reset_left > 0) return;
    if (commit_lockstep && !lockstep_fetch_ok(fetch_pc[47:5])) return;
    if (restart_wait > 0) begin
      restart_wait--;
    end else if (!chance(bubble_pct)) begin
      fetch_valid = 1;
      fetch_addr = {fetch_pc[47:2], 2'(rnd(4))};
      fetch_redirect = fetch_restart;
      // a lookup of some other block in place of the next one: off-path, so fetch restarts after it
      if (!fetch_restart && probe_pct > 0 && chance(probe_pct)) begin
        fetch_addr = region_addr(rnd(region_blocks), rnd(8));
        probe = 1;
      end
    end else if (flush_valid && chance(squash_redirect_pct)) begin
      fetch_valid = 1;
      fetch_addr = {fetch_pc[47:2], 2'(rnd(4))};
      fetch_redirect = 1;
    end
    accepted = fetch_valid && d_fetch_ready === 1'b1 && !flush_valid;
    if (window_start > 0 && cyc >= window_start && cyc < window_end && accepted) window_accepted++;
    if (workload_state == 1 && fetch_valid) begin
      seed_offered++;
      if (d_fetch_ready === 1'b1) seed_accepted++;
      if (d_fetch_ready === 1'b1 && flush_valid) seed_flush_lookups++;
    end
    if (accepted) begin
      int id;
      accept_cycle[cyc % 8] = cyc;
      accept_block[cyc % 8] = fetch_addr[47:5];
      id = record_lookup();
      rec_epoch[id] = probe ? -1 : fetch_epoch;
      if (probe) n_probes++;
      if (probe) fetch_restart = 1;
      if (rec_epoch[id] == fetch_epoch) begin
        fetch_pc = next_block(fetch_addr);
        fetch_restart = 0;
      end
    end
  endfunction

  // AXI MASTER
  function automatic bit mapped(logic [11:0] addr);
    return addr <= 12'h020 && addr[1:0] == 2'b00;
  endfunction

  function automatic void axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    axi_write_t w;
    w.addr = addr;
    w.data = data;
    w.strb = strb;
    w.aw_delay = rnd(3);
    w.w_delay = rnd(3);
    axi_wq.push_back(w);
  endfunction

  function automatic void axi_read(logic [11:0] addr);
    axi_read_t r;
    r.addr = addr;
    r.expect_zero = 0;
    r.check_mask = 0;
    r.check_value = 0;
    axi_rq.push_back(r);
  endfunction

  function automatic void axi_read_expect(logic [11:0] addr, logic [31:0] mask, logic [31:0] value);
    axi_read(addr);
    axi_rq[axi_rq.size() - 1].check_mask = mask;
    axi_rq[axi_rq.size() - 1].check_value = value;
  endfunction

  function automatic void axi_random_op();
    int r;
    r = rnd(100);
    if (r < 45) axi_read(12'(4 * rnd(9)));
    else if (r < 50) axi_read(12'(4 * (9 + rnd(1015))));
    else if (r < 75) axi_write(12'h00C, $urandom, 4'(rnd(16)));
    else if (r < 82) axi_write(12'h008, $urandom, 4'(rnd(16)));
    else if (r < 88) axi_write(12'(4 * rnd(9)), $urandom, 4'(rnd(16)));
    else axi_write(12'(4 * (9 + rnd(1015))), $urandom, 4'hf);
  endfunction

  function automatic void axi_abandon();
    w_busy = 0;
    r_busy = 0;
    hs_aw = 0;
    hs_w = 0;
    hs_b = 0;
    hs_ar = 0;
    hs_r = 0;
  endfunction

  function automatic void drive_axi();
    if (!check_on) begin
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_arvalid = 0;
      s_axi_bready = 0;
      s_axi_rready = 0;
      return;
    end

    if (d_s_axi_phase === 1'b1) begin
      // the next clk edge is an axi_clk edge: note what it will transfer
      hs_aw = s_axi_awvalid && d_s_axi_awready === 1'b1;
      hs_w = s_axi_wvalid && d_s_axi_wready === 1'b1;
      hs_b = s_axi_bready && d_s_axi_bvalid === 1'b1;
      hs_ar = s_axi_arvalid && d_s_axi_arready === 1'b1;
      hs_r = s_axi_rready && d_s_axi_rvalid === 1'b1;
      hs_bresp = d_s_axi_bresp;
      hs_rresp = d_s_axi_rresp;
      hs_rdata = d_s_axi_rdata;
      return;
    end

    // write channel
    if (w_busy) begin
      if (hs_aw) aw_sent = 1;
      if (hs_w) w_sent = 1;
      if (hs_b) begin
        if (!aw_sent || !w_sent) fail("write response before address and data were accepted");
        if (axi_reset_left == 0 && cyc > axi_reset_cycle + 12) begin
          if (hs_bresp != (mapped(w_cur.addr) ? 2'b00 : 2'b10))
            fail($sformatf("bresp %0d for write to %03h", hs_bresp, w_cur.addr));
        end
        if (w_cur.addr == 12'h00C && w_cur.strb[0]) begin
          trim_alt = trim_now;
          trim_now = w_cur.data[7:0];
          trim_alt_until = cyc + 4;
        end
        w_busy = 0;
        n_axi_writes++;
      end
    end
    if (!w_busy && axi_wq.size() > 0 && axi_reset_left == 0) begin
      w_cur = axi_wq.pop_front();
      w_busy = 1;
      aw_sent = 0;
      w_sent = 0;
      aw_wait = w_cur.aw_delay;
      w_wait = w_cur.w_delay;
      if (w_cur.addr == 12'h00C && w_cur.strb[0]) begin
        trim_alt = w_cur.data[7:0];
        trim_alt_until = 1 << 30;
      end
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_awaddr = 12'(rnd(4096));
    s_axi_wdata = $urandom;
    s_axi_wstrb = 4'(rnd(16));
    if (w_busy) begin
      if (!aw_sent) begin
        if (aw_wait > 0) aw_wait--;
        else begin
          s_axi_awvalid = 1;
          s_axi_awaddr = w_cur.addr;
        end
      end
      if (!w_sent) begin
        if (w_wait > 0) w_wait--;
        else begin
          s_axi_wvalid = 1;
          s_axi_wdata = w_cur.data;
          s_axi_wstrb = w_cur.strb;
        end
      end
    end
    s_axi_bready = chance(75) && axi_reset_left == 0;
    s_axi_awprot = 3'(rnd(8));

    // read channel
    if (r_busy) begin
      if (hs_ar) ar_sent = 1;
      if (hs_r) begin
        if (!ar_sent) fail("read data before the address was accepted");
        if (axi_reset_left == 0 && cyc > axi_reset_cycle + 12) begin
          if (hs_rresp != (mapped(r_cur.addr) ? 2'b00 : 2'b10))
            fail($sformatf("rresp %0d for read of %03h", hs_rresp, r_cur.addr));
          if (!mapped(r_cur.addr) && hs_rdata != 0) fail($sformatf("rdata %08h for unmapped %03h", hs_rdata, r_cur.addr));
          if (r_cur.addr == 12'h000 && hs_rdata != 32'h4250_5501) fail($sformatf("ID register reads %08h", hs_rdata));
          if (r_cur.expect_zero && r_zero_ok && hs_rdata != 0)
            fail($sformatf("counter %03h reads %0d during core reset", r_cur.addr, hs_rdata));
          if (r_cur.check_mask != 0) begin
            direct_checks++;
            if ((hs_rdata & r_cur.check_mask) != r_cur.check_value)
              fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", r_cur.addr, hs_rdata,
                             r_cur.check_value, r_cur.check_mask));
          end
        end
        r_busy = 0;
        n_axi_reads++;
      end
    end
    if (!r_busy && axi_rq.size() > 0 && axi_reset_left == 0) begin
      r_cur = axi_rq.pop_front();
      r_busy = 1;
      ar_sent = 0;
      r_zero_ok = core_reset_left >= 4 && cyc >= core_reset_cycle + 4;
    end
    if (r_busy && r_cur.expect_zero && core_reset_left == 0) r_zero_ok = 0;
    s_axi_arvalid = 0;
    s_axi_araddr = 12'(rnd(4096));
    if (r_busy && !ar_sent) begin
      s_axi_arvalid = 1;
      s_axi_araddr = r_cur.addr;
    end
    s_axi_rready = chance(75) && axi_reset_left == 0;
    s_axi_arprot = 3'(rnd(8));
    hs_aw = 0;
    hs_w = 0;
    hs_b = 0;
    hs_ar = 0;
    hs_r = 0;

    if (axi_wq.size() == 0 && axi_rq.size() == 0 && chance(axi_pct)) axi_random_op();
  endfunction

  // DIRECTED SEQUENCES
  // A script drives fetch and the core side cycle by cycle in place of the program. The model still checks
  // every output in every cycle, and the script checks the outcomes that the interface document states.
  localparam logic [42:0] FLUSH_BLOCKS = 43'h5_5000;
  localparam logic [42:0] FILL_BLOCKS = 43'h2A_0000;      // bits [13:7] zero, so block i has table 1 index i
  localparam logic [42:0] ZERO_TAG_BLOCK = 43'h48D1_4AA5; // bits [8:0] equal bits [17:9]
  localparam logic [42:0] TWIN_BLOCK = 43'h48D1_4CA5;     // same base index and BTB set, other tags
  localparam logic [42:0] CHAIN_BLOCKS = 43'h3C_1000;
  localparam logic [42:0] KEY_BLOCKS = 43'h3D_2000;
  localparam logic [42:0] WAY_BLOCK = 43'h3E_3080;    // a BTB set that no other block of the script uses
  localparam int SHADOW_FILLERS = 27;

  bit directed_on;
  int script_state;
  int script_mark;              // cycle in which the script entered script_state
  int script_slot;
  int script_ids [string];      // IDs of the script's lookups, by name
  int direct_checks;
  bit script_commit_now;
  int script_commit_id;
  bit script_flush_now;

  function automatic void script_go(int state);
    script_state = state;
    script_mark = cyc;
  endfunction

  function automatic void expect_value(string what, logic [63:0] got, logic [63:0] want);
    direct_checks++;
    if (got !== want) fail($sformatf("%s: %0h, expected %0h", what, got, want));
  endfunction

  function automatic logic [47:0] block_at(logic [42:0] base, int index);
    return {base + 43'(index), 5'd0};
  endfunction

  function automatic bit axi_idle();
    return axi_rq.size() == 0 && axi_wq.size() == 0 && !r_busy && !w_busy;
  endfunction

  // Offer a lookup. It keeps an ID and a prediction when it transfers outside a flush cycle.
  function automatic bit script_lookup(string name, logic [47:0] addr, bit redirect);
    fetch_valid = 1;
    fetch_addr = addr;
    fetch_redirect = redirect;
    if (d_fetch_ready !== 1'b1 || flush_valid) return 0;
    script_ids[name] = record_lookup();
    return 1;
  endfunction

  function automatic void script_must_lookup(string name, logic [47:0] addr, bit redirect);
    if (!script_lookup(name, addr, redirect)) fail($sformatf("directed lookup %s not accepted", name));
  endfunction

  function automatic bit script_arrived(string name);
    return script_ids.exists(name) && rec_arrived[script_ids[name]];
  endfunction

  function automatic logic [63:0] script_meta(string name);
    return rec_meta[script_ids[name]];
  endfunction

  function automatic void expect_prediction(string what, string name, bit taken, int slot, logic [47:0] target);
    int id;
    id = script_ids[name];
    expect_value({what, ": taken, slot, target"}, {rec_ptaken[id], rec_pslot[id], rec_ptarget[id]},
                 {taken, 3'(slot), target});
  endfunction

  function automatic void script_exe(string name, int slot, bit cond, bit taken, logic [47:0] target);
    int id;
    id = script_ids[name];
    exe_valid = 1;
    exe_id = 6'(id);
    exe_addr = rec_addr[id][47:5];
    exe_slot = 3'(slot);
    exe_cond = cond;
    exe_taken = taken;
    exe_target = target;
    n_exes++;
  endfunction

  function automatic void script_commit(int id, bit branch, int slot, bit cond, bit taken, logic [47:0] target);
    commit_valid = 1;
    commit_id = 6'(id);
    commit_addr = rec_addr[id][47:5];
    commit_slot = 3'(slot);
    commit_cond = cond;
    commit_taken = taken;
    commit_target = target;
    commit_meta = rec_meta[id];
    commit_branch = branch;
    if (branch) begin
      expect_commit_writes(cyc + 2, commit_addr, commit_slot, cond, taken, target, commit_meta);
      n_branch_commits++;
    end
    while (order.size() > 0 && order[0] != id) void'(order.pop_front());
    if (order.size() > 0) void'(order.pop_front());
    have_committed = 1;
    last_committed = id;
    n_commits++;
    last_commit_cycle = cyc;
    script_commit_now = 1;
    script_commit_id = id;
  endfunction

  function automatic void script_flush(int id, int slot, bit taken);
    flush_item_t f;
    f.id = id;
    f.slot = 3'(slot);
    f.taken = taken;
    f.pc = 0;
    f.arch = 1;
    f.on_commit = 0;
    f.delay = 0;
    f.due = cyc;
    apply_flush(f);
    script_flush_now = 1;
  endfunction

  function automatic void drive_directed();
    // the port view takes the previous cycle's commit and flush before this cycle's lookup counts
    advance_port_view(0, 0, 0, 0);
    idle_core_inputs();
    fetch_valid = 0;
    fetch_addr = {$urandom, $urandom};
    fetch_redirect = chance(50);
    script_commit_now = 0;
    script_commit_id = 0;
    script_flush_now = 0;
    if (test == "flush_race") flush_script();
    else shadow_script();
    advance_port_view(script_commit_now, script_commit_id, script_flush_now, int'(flush_id));
  endfunction

  // FLUSH CASES
  function automatic void flush_script();
    int t;
    logic [63:0] meta;
    t = cyc - script_mark;
    case (script_state)
      0: begin
        core_reset_left = 6;
        script_go(1);
      end

      // A flush, a resolution and a lookup in the first cycle out of reset and in the initialisation pass
      // are ignored. The first cycle that takes a flush comes 130 cycles after the release, and its flush
      // names ID 63, the one before the first ID after a reset.
      1: begin
        if (core_release_cycle > script_mark
            && (cyc == core_release_cycle + 2 || cyc == core_release_cycle + 40)) begin
          flush_valid = 1;
          exe_valid = 1;
          fetch_valid = 1;
        end
        if (core_release_cycle > script_mark && d_commit_ready === 1'b1) begin
          expect_value("cycles from the reset release to the first ready", cyc - core_release_cycle, 130);
          script_flush(63, 7, 1);
          fetch_valid = 1;
          fetch_addr = block_at(FLUSH_BLOCKS, 0);
          fetch_redirect = 1;
          script_go(2);
        end
      end
      2: begin
        expect_value("fetch_ready in the cycle after a flush", d_fetch_ready, 1);
        script_must_lookup("a0", block_at(FLUSH_BLOCKS, 0), 1);
        expect_value("ID of the lookup accepted in the cycle after the flush", script_ids["a0"], 0);
        script_go(3);
      end
      3: begin
        script_must_lookup($sformatf("a%0d", t), block_at(FLUSH_BLOCKS, t), 0);
        if (t == 9) script_go(4);
      end

      // flushes in consecutive cycles, with a lookup transferring in each
      4: if (script_arrived("a9")) begin
        script_flush(script_ids["a7"], 7, 0);
        fetch_valid = 1;
        fetch_addr = block_at(FLUSH_BLOCKS, 20);
        fetch_redirect = 1;
        script_go(5);
      end
      5: begin
        expect_value("fetch_ready between two flushes", d_fetch_ready, 1);
        script_flush(script_ids["a5"], 7, 1);
        fetch_valid = 1;
        fetch_addr = block_at(FLUSH_BLOCKS, 20);
        fetch_redirect = 1;
        script_go(6);
      end
      6: begin
        script_must_lookup("b0", block_at(FLUSH_BLOCKS, 20), 1);
        expect_value("ID of the lookup after two flushes in a row", script_ids["b0"], (script_ids["a5"] + 1) & 63);
        script_go(7);
      end

      // a redirect first offered two cycles after a flush
      7: if (script_arrived("b0")) begin
        script_flush(script_ids["b0"], 7, 0);
        script_go(8);
      end
      8: if (t == 2) begin
        script_must_lookup("b1", block_at(FLUSH_BLOCKS, 30), 1);
        expect_value("ID of a redirect first offered two cycles after a flush", script_ids["b1"],
                     (script_ids["b0"] + 1) & 63);
        script_go(9);
      end
      9: if (script_arrived("b1")) begin
        meta = script_meta("b1");
        expect_value("on-path flag of that redirect", meta[60], 1);
        script_go(10);
      end

      // resolutions at f and f+1 for squashed IDs, the one at f+1 naming the ID that the lookup accepted in
      // that cycle takes, and at f+2 for a kept ID
      10: begin
        script_must_lookup($sformatf("c%0d", t - 1), block_at(FLUSH_BLOCKS, 40 + t - 1), t == 1);
        if (t == 6) script_go(11);
      end
      11: if (script_arrived("c5")) begin
        script_flush(script_ids["c2"], 7, 0);
        script_exe("c4", 2, 0, 1, block_at(FLUSH_BLOCKS, 60));
        script_go(12);
      end
      12: begin
        script_exe("c3", 2, 0, 1, block_at(FLUSH_BLOCKS, 61));
        script_must_lookup("d0", block_at(FLUSH_BLOCKS, 50), 1);
        expect_value("ID of the lookup accepted beside a resolution for the freed ID", script_ids["d0"],
                     script_ids["c3"]);
        script_go(13);
      end
      13: begin
        script_exe("c1", 3, 0, 1, block_at(FLUSH_BLOCKS, 62));
        script_go(14);
      end

      // resolutions at f, f+1 and f+2 for IDs that a flush of the youngest ID keeps
      14: begin
        script_must_lookup($sformatf("e%0d", t - 1), block_at(FLUSH_BLOCKS, 70 + t - 1), t == 1);
        if (t == 4) script_go(15);
      end
      15: if (script_arrived("e3")) begin
        script_flush(script_ids["e3"], 7, 0);
        script_exe("e0", 1, 0, 1, block_at(FLUSH_BLOCKS, 63));
        script_go(16);
      end
      16: begin
        if (t == 1) script_exe("e1", 1, 0, 1, block_at(FLUSH_BLOCKS, 64));
        if (t == 2) script_exe("e2", 1, 0, 1, block_at(FLUSH_BLOCKS, 65));
        if (t == 4) script_must_lookup("x1", block_at(FLUSH_BLOCKS, 41), 1);
        if (t == 5) script_must_lookup("x3", block_at(FLUSH_BLOCKS, 43), 1);
        if (t == 6) script_must_lookup("x4", block_at(FLUSH_BLOCKS, 44), 1);
        if (t == 7) script_must_lookup("y0", block_at(FLUSH_BLOCKS, 70), 1);
        if (t == 8) script_must_lookup("y1", block_at(FLUSH_BLOCKS, 71), 1);
        if (t == 9) script_must_lookup("y2", block_at(FLUSH_BLOCKS, 72), 1);
        if (t == 9) script_go(17);
      end
      17: if (script_arrived("y2")) begin
        expect_prediction("kept resolution at f+2", "x1", 1, 3, block_at(FLUSH_BLOCKS, 62));
        expect_prediction("squashed resolution at f+1", "x3", 0, 7, block_at(FLUSH_BLOCKS, 44));
        expect_prediction("squashed resolution at f", "x4", 0, 7, block_at(FLUSH_BLOCKS, 45));
        expect_prediction("kept resolution at f", "y0", 1, 1, block_at(FLUSH_BLOCKS, 63));
        expect_prediction("kept resolution at f+1", "y1", 1, 1, block_at(FLUSH_BLOCKS, 64));
        expect_prediction("kept resolution at f+2", "y2", 1, 1, block_at(FLUSH_BLOCKS, 65));
        script_go(18);
      end

      // a commit and a flush of one ID in one cycle leave no ID outstanding
      18: begin
        script_must_lookup($sformatf("g%0d", t - 1), block_at(FLUSH_BLOCKS, 80 + t - 1), t == 1);
        if (t == 4) script_go(19);
      end
      19: if (script_arrived("g3")) begin
        script_exe("g1", 5, 0, 1, block_at(FLUSH_BLOCKS, 66));
        script_go(20);
      end
      20: begin
        if (t == 1) script_exe("g2", 6, 0, 1, block_at(FLUSH_BLOCKS, 67));
        if (t == 2) begin
          script_commit(script_ids["g1"], 0, 7, 0, 0, 0);
          script_flush(script_ids["g1"], 2, 0);
        end
        if (t == 8) axi_read_expect(12'h008, 32'h1f3f_3f00, 32'h0);
        if (t > 8 && axi_idle()) script_go(21);
      end
      21: begin
        script_must_lookup("h0", block_at(FLUSH_BLOCKS, 90), 1);
        expect_value("ID of the next lookup after a commit and a flush of one ID", script_ids["h0"],
                     (script_ids["g1"] + 1) & 63);
        script_go(22);
      end

      // 63 outstanding IDs: a flush of the youngest keeps fetch_ready low, and one of the last committed
      // ID frees them all
      22: begin
        if (d_fetch_ready === 1'b1) script_must_lookup($sformatf("k%0d", t), block_at(FLUSH_BLOCKS, 100 + t), 0);
        else if (rec_arrived[(next_id + 63) & 63]) begin
          expect_value("outstanding IDs when fetch_ready falls", (port_next - port_oldest) & 63, 63);
          script_flush((next_id + 63) & 63, 7, 0);
          script_go(23);
        end
      end
      23: if (t == 1) begin
        expect_value("fetch_ready after a flush of the youngest of 63 IDs", d_fetch_ready, 0);
        script_flush(last_committed, 7, 1);
        script_go(24);
      end
      24: begin
        expect_value("fetch_ready after a flush of the last committed ID", d_fetch_ready, 1);
        script_must_lookup("m0", block_at(FLUSH_BLOCKS, 200), 1);
        expect_value("ID after a flush at 63 outstanding IDs", script_ids["m0"], (last_committed + 1) & 63);
        axi_pct = 0;
        axi_reset_left = 8;
        script_go(25);
      end

      // a flush in the first cycle after an AXI reset ends
      25: if (d_s_axi_awready === 1'b0) script_go(26);
      26: if (d_s_axi_awready === 1'b1) begin
        script_flush(script_ids["m0"], 7, 0);
        script_go(27);
      end
      27: begin
        script_must_lookup("n0", block_at(FLUSH_BLOCKS, 210), 1);
        expect_value("ID of the lookup after a flush at the end of an AXI reset", script_ids["n0"],
                     (script_ids["m0"] + 1) & 63);
        script_go(28);
      end
      28: if (script_arrived("n0")) begin
        script_commit(script_ids["n0"], 0, 7, 0, 0, 0);
        script_go(29);
      end
      29: if (t == 10) begin
        $display("directed flush cases: %0d direct checks", direct_checks);
        run_cycles = cyc + 5;
      end
      default: ;
    endcase
  endfunction

  // SHADOW STRUCTURE CASES
  // With a zero history, every tag of a block whose bits [8:0] equal bits [17:9] is zero and hits the
  // cleared tagged tables, so table 4 provides. With history bit 27 alone set, tables 1 to 3 still hit
  // and table 3 provides. The lowest free shadow buffer entry is taken, so the resolutions below fill
  // entries 0 to 26 with fillers, then 27 with a table-4 entry of that block at slot 6, 28 with a base-table
  // entry of the same index and slot, and 29 with a table-3 entry at slot 0. Lookups then read each of them.
  function automatic void shadow_script();
    int t;
    logic [63:0] meta;
    t = cyc - script_mark;
    case (script_state)
      0: begin
        core_reset_left = 6;
        script_go(1);
      end
      1: if (core_release_cycle > script_mark && d_commit_ready === 1'b1) script_go(2);

      // the main BTB learns a conditional branch at slot 0 of every filler block and of the zero-tag block
      2: begin
        if (t <= SHADOW_FILLERS) begin
          script_must_lookup($sformatf("train%0d", t - 1), block_at(FILL_BLOCKS, t - 1), 0);
        end else begin
          script_must_lookup("train_zero", {ZERO_TAG_BLOCK, 5'd0}, 0);
          script_go(3);
        end
      end
      3: if (script_arrived("train_zero")) script_go(4);
      4: begin
        if (t <= SHADOW_FILLERS) begin
          script_commit(script_ids[$sformatf("train%0d", t - 1)], 1, 0, 1, 1, block_at(FILL_BLOCKS, 40 + t));
        end else begin
          script_commit(script_ids["train_zero"], 1, 0, 1, 1, block_at(FILL_BLOCKS, 80));
          script_go(5);
        end
      end

      // a second branch of the zero-tag block at slot 6 takes the next BTB way, and the twin block learns
      // its branch at slot 6 in the shadow BTB
      5: begin
        if (t == 4) script_must_lookup("train_zero6", {ZERO_TAG_BLOCK, 3'd6, 2'd0}, 0);
        if (t == 5) begin
          script_must_lookup("twin_first", {TWIN_BLOCK, 3'd6, 2'd0}, 0);
          script_go(6);
        end
      end
      6: if (script_arrived("twin_first")) begin
        meta = script_meta("twin_first");
        expect_value("twin block branch known at first", meta[3], 0);
        script_commit(script_ids["train_zero6"], 1, 6, 1, 1, block_at(FILL_BLOCKS, 81));
        script_exe("twin_first", 6, 1, 1, block_at(FILL_BLOCKS, 90));
        script_go(7);
      end

      // filler resolutions take shadow buffer entries 0 to 26
      7: begin
        if (t <= SHADOW_FILLERS) script_must_lookup($sformatf("fill%0d", t - 1), block_at(FILL_BLOCKS, t - 1), 0);
        else if (script_arrived($sformatf("fill%0d", SHADOW_FILLERS - 1))) script_go(8);
      end
      8: begin
        if (t <= SHADOW_FILLERS) begin
          meta = script_meta($sformatf("fill%0d", t - 1));
          expect_value("filler prediction known at slot 0", meta[3:0], 4'b1000);
          script_exe($sformatf("fill%0d", t - 1), 0, 1, 0, 0);
        end else begin
          script_go(9);
        end
      end

      // entry 27 takes table 4 at slot 6 with counter 1, entry 28 the base table at that index and slot with 0
      9: begin
        script_must_lookup("zero_t4", {ZERO_TAG_BLOCK, 3'd6, 2'd0}, 0);
        script_go(10);
      end
      10: if (script_arrived("zero_t4")) begin
        meta = script_meta("zero_t4");
        expect_value("zero-tag block at a zero history: provider, slot", {meta[12:10], meta[2:0]}, {3'd4, 3'd6});
        script_exe("zero_t4", 6, 1, 1, block_at(FILL_BLOCKS, 91));
        script_go(11);
      end
      11: begin
        script_must_lookup("twin_base", {TWIN_BLOCK, 3'd6, 2'd0}, 0);
        script_go(12);
      end
      12: if (script_arrived("twin_base")) begin
        meta = script_meta("twin_base");
        expect_value("twin block: provider, slot, branch from the shadow BTB", {meta[12:10], meta[2:0], meta[7]},
                     {3'd0, 3'd6, 1'b1});
        script_exe("twin_base", 6, 1, 0, block_at(FILL_BLOCKS, 90));
        script_go(13);
      end
      13: if (t == 2) begin
        script_must_lookup("zero_check", {ZERO_TAG_BLOCK, 3'd6, 2'd0}, 0);
        script_go(14);
      end
      14: if (script_arrived("zero_check")) begin
        meta = script_meta("zero_check");
        expect_value("zero-tag lookup: provider, shadow counter flag, provider counter, base counter",
                     {meta[12:10], meta[56], meta[31:29], meta[55:54]}, {3'd4, 1'b1, 3'd1, 2'd0});
        // a taken flush of the youngest ID frees nothing and leaves a history of 1
        script_flush(script_ids["zero_check"], 7, 1);
        script_go(15);
      end

      // 27 on-path predictions, none taken, move that bit up to history bit 27
      15: begin
        if (t <= 27) script_must_lookup($sformatf("chain%0d", t - 1), block_at(CHAIN_BLOCKS, t - 1), t == 1);
        else if (script_arrived("chain26")) script_go(16);
      end

      // entry 29 takes table 3 at slot 0 with counter 1
      16: begin
        script_must_lookup("zero_t3", {ZERO_TAG_BLOCK, 5'd0}, 0);
        script_go(17);
      end
      17: if (script_arrived("zero_t3")) begin
        meta = script_meta("zero_t3");
        expect_value("provider of the zero-tag block at history bit 27", meta[12:10], 3);
        script_exe("zero_t3", 0, 1, 1, block_at(FILL_BLOCKS, 92));
        script_go(18);
      end
      18: if (t == 2) begin
        script_must_lookup("zero_t3_check", {ZERO_TAG_BLOCK, 5'd0}, 0);
        script_go(19);
      end
      19: if (script_arrived("zero_t3_check")) begin
        meta = script_meta("zero_t3_check");
        expect_value("table-3 lookup: provider, shadow counter flag, provider counter",
                     {meta[12:10], meta[56], meta[31:29]}, {3'd3, 1'b1, 3'd1});
        axi_read_expect(12'h008, 32'h1f3f_0000, {8'h01, 8'd30, 16'h0});
        script_go(20);
      end
      20: if (axi_idle()) begin
        script_commit(script_ids["zero_t3_check"], 0, 7, 0, 0, 0);
        script_go(21);
      end
      21: if (t == 4) begin
        axi_read_expect(12'h008, 32'h1f3f_3f00, 32'h0);
        script_go(22);
      end
      22: if (axi_idle()) script_go(23);

      // shadow BTB keys: an older entry keeps its key against a younger resolution, and a younger entry
      // gives way to an older one
      23: begin
        case (t)
          1: script_must_lookup("key_a", block_at(KEY_BLOCKS, 0), 1);
          2: script_must_lookup("key_b", block_at(KEY_BLOCKS, 0), 0);
          3: script_must_lookup("key_c", block_at(KEY_BLOCKS, 1), 0);
          4: begin
            script_must_lookup("key_d", block_at(KEY_BLOCKS, 1), 0);
            script_go(24);
          end
          default: ;
        endcase
      end
      24: if (script_arrived("key_d")) script_go(25);
      25: begin
        case (t)
          1: script_exe("key_a", 3, 0, 1, block_at(KEY_BLOCKS, 40));
          2: script_exe("key_b", 3, 0, 1, block_at(KEY_BLOCKS, 50));
          3: script_exe("key_d", 3, 0, 1, block_at(KEY_BLOCKS, 51));
          4: script_exe("key_c", 3, 0, 1, block_at(KEY_BLOCKS, 41));
          6: script_must_lookup("key_check0", block_at(KEY_BLOCKS, 0), 0);
          7: begin
            script_must_lookup("key_check1", block_at(KEY_BLOCKS, 1), 0);
            script_go(26);
          end
          default: ;
        endcase
      end
      26: if (script_arrived("key_check1")) begin
        // the younger resolution was dropped, and the older one replaced the younger entry
        expect_prediction("key held by an older entry", "key_check0", 1, 3, block_at(KEY_BLOCKS, 40));
        expect_prediction("key held by a younger entry", "key_check1", 1, 3, block_at(KEY_BLOCKS, 41));
        meta = script_meta("key_check0");
        expect_value("key held by an older entry: from the shadow BTB", meta[7], 1);
        axi_read_expect(12'h008, 32'h1f00_0000, 32'h0200_0000);
        script_go(27);
      end
      27: if (axi_idle()) begin
        script_commit(script_ids["key_check1"], 0, 7, 0, 0, 0);
        script_slot = 0;
        script_go(28);
      end

      // jumps to the next block at slots 0 to 3 of one block fill the four ways of its BTB set, one at a time
      28: if (t == 4) begin
        script_must_lookup("way_train", {WAY_BLOCK, 3'(script_slot), 2'd0}, 0);
        script_go(29);
      end
      29: if (script_arrived("way_train")) begin
        script_commit(script_ids["way_train"], 1, script_slot, 0, 1, block_at(WAY_BLOCK, 1));
        script_slot++;
        script_go((script_slot < 4) ? 28 : 30);
      end

      // a taken jump from way 3 to the next block leaves the next lookup on-path without a redirect
      30: begin
        if (t == 4) script_must_lookup("way_jump", {WAY_BLOCK, 3'd3, 2'd0}, 1);
        if (t == 5) begin
          script_must_lookup("way_next", block_at(WAY_BLOCK, 1), 0);
          script_go(31);
        end
      end
      31: if (script_arrived("way_next")) begin
        meta = script_meta("way_jump");
        expect_value("jump from way 3: taken, slot, main BTB hit, way", {meta[8], meta[2:0], meta[4], meta[6:5]},
                     {1'b1, 3'd3, 1'b1, 2'd3});
        meta = script_meta("way_next");
        expect_value("on-path flag of the lookup after a jump to the next block", meta[60], 1);
        script_commit(script_ids["way_next"], 0, 7, 0, 0, 0);
        script_go(32);
      end
      32: if (t == 10) begin
        $display("directed shadow cases: %0d direct checks", direct_checks);
        run_cycles = cyc + 5;
      end
      default: ;
    endcase
  endfunction

  // TEST SETUP
  function automatic void setup_test();
    run_cycles = 3000;
    bubble_pct = 5;
    exe_delay_max = 6;
    commit_stall_pct = 10;
    wrong_exe_pct = 60;
    wrong_flush_pct = 0;
    restart_wait_pct = 15;
    squash_redirect_pct = 30;
    mode_exe_pct = 70;
    mode_commit_pct = 15;
    axi_pct = 3;
    droop_pct = 20;
    retire_flush_pct = 0;
    garbage_pct = 30;
    flush_delay_max = -1;
    coalesce_pct = 0;
    exe_hold = 0;
    exe_young_pct = 0;
    probe_pct = 0;
    commit_lockstep = 0;
    lockstep_lag = 0;
    foreach (accept_cycle[i]) accept_cycle[i] = -1;
    commit_hold = 0;
    flush_hold = 0;
    fetch_on = 1;
    start_pc = 0;
    case (test)
      "workload": begin
        run_cycles = 7000;
        workload_state = 0;
        commit_stall_pct = 0;
        wrong_flush_pct = 10;
        make_region(43'h12_3400, 96, 70, 15, 10, 30, 25);
      end
      "multi_branch": begin
        // the region wraps from the last block number to block 0
        make_region(43'h7ff_ffff_ffe0, 64, 85, 100, 10, 25, 20);
      end
      "straight": begin
        run_cycles = 900;
        bubble_pct = 0;
        commit_stall_pct = 0;
        restart_wait_pct = 0;
        // the block number carries from bit 6 to bit 42 half way through
        make_region(43'h3ff_ffff_ff80, 256, 0, 0, 0, 0, 0);
      end
      "id_stall": begin
        run_cycles = 3000;
        commit_stall_pct = 5;
        make_region(43'h2_0300, 64, 60, 20, 10, 30, 20);
      end
      "flush_race": begin
        run_cycles = 4000;
        exe_delay_max = 2;
        wrong_exe_pct = 100;
        wrong_flush_pct = 30;
        squash_redirect_pct = 60;
        mode_exe_pct = 40;
        mode_commit_pct = 30;
        retire_flush_pct = 1;
        make_region(43'h3_1000, 48, 80, 40, 10, 20, 50);
      end
      "loop": begin
        restart_wait_pct = 50;
        probe_pct = 3;
        make_region(43'h4_2000, 32, 70, 20, 70, 15, 5);
      end
      "shadow_full": begin
        run_cycles = 10000;
        watchdog_cycles = 10000;
        axi_pct = 0;
        exe_delay_max = 3;
        wrong_exe_pct = 100;
        commit_stall_pct = 0;
        mode_exe_pct = 100;
        make_region(43'h6_7700, 128, 90, 40, 5, 50, 30);
      end
      "axi": begin
        run_cycles = 2500;
        axi_pct = 0;
        droop_pct = 60;
        make_region(43'h1_0000, 64, 60, 20, 10, 30, 20);
      end
      "reset_core": begin
        axi_pct = 20;
        make_region(43'h1_8800, 64, 60, 20, 10, 30, 20);
      end
      "reset_axi": begin
        axi_pct = 30;
        make_region(43'h2_9900, 64, 60, 20, 10, 30, 20);
      end
      "init": begin
        run_cycles = 1400;
        garbage_pct = 80;
        make_region(43'h0_0040, 64, 60, 20, 10, 30, 20);
      end
      "random": begin
        bubble_pct = rnd(20);
        exe_delay_max = 1 + rnd(10);
        commit_stall_pct = rnd(30);
        wrong_flush_pct = rnd(30);
        restart_wait_pct = rnd(60);
        retire_flush_pct = rnd(2);
        axi_pct = 5;
        make_region(43'({$urandom, $urandom}), 32 + rnd(128), 40 + rnd(50), rnd(60), rnd(30), rnd(40), rnd(40));
      end
      default: begin
        $display("BENCH FAIL unknown test '%s'", test);
        $finish;
      end
    endcase
    start_pc = region_addr(0, 0);
    arch_pc = start_pc;
    fetch_pc = start_pc;
  endfunction

  // TEST SCENARIOS
  function automatic void scenario();
    int t;
    t = cyc;
    case (test)
      "workload": begin
        // One wrong-path program per seed, with a core reset between seeds. Retirement keeps up with one
        // beat a cycle, so only the flushes can cost lookups. Every cycle from the end of the initialisation
        // pass counts.
        case (workload_state)
          0: if (d_commit_ready === 1'b1 && core_quiet) begin
            workload_state = 1;
            workload_mark = t;
            seed_offered = 0;
            seed_accepted = 0;
            seed_flush_lookups = 0;
            seed_dropped = 0;
            seed_predictions = 0;
            seed_flushes = 0;
            seed_most_outstanding = 0;
          end
          1: begin
            if (((port_next - port_oldest) & 63) > seed_most_outstanding)
              seed_most_outstanding = (port_next - port_oldest) & 63;
            if (t - workload_mark >= WORKLOAD_CYCLES) begin
              fetch_on = 0;
              workload_state = 2;
              workload_mark = t;
            end
          end
          2: if (t - workload_mark >= 10) begin
            int rate;
            rate = (seed_offered > 0) ? (seed_accepted * 100) / seed_offered : 0;
            if (rate < workload_lowest) workload_lowest = rate;
            $display("workload seed %0d: %0d of %0d offered lookups accepted (%0d%%), %0d of them in flush cycles",
                     workload_seed, seed_accepted, seed_offered, rate, seed_flush_lookups);
            $display("workload seed %0d: %0d flushes, %0d lookups dropped later, %0d predictions, %0d IDs outstanding at most",
                     workload_seed, seed_flushes, seed_dropped, seed_predictions, seed_most_outstanding);
            if (seed_accepted != seed_offered) fail($sformatf("seed %0d: lookup rate below one a cycle", workload_seed));
            if (seed_predictions != seed_accepted - seed_flush_lookups - seed_dropped)
              fail($sformatf("seed %0d: %0d predictions for %0d lookups that no flush dropped", workload_seed,
                             seed_predictions, seed_accepted - seed_flush_lookups - seed_dropped));
            workload_done++;
            workload_state = 0;
            if (workload_done < WORKLOAD_SEEDS) begin
              workload_seed++;
              void'($urandom(workload_seed));
              make_region(43'h12_3400, 96, 70, 15, 10, 30, 25);
              start_pc = region_addr(0, 0);
              core_reset_left = 6;
              fetch_on = 1;
            end else begin
              window_done = 1;
              $display("FIGURE lookup_rate_pct %0d", workload_lowest);
              run_cycles = t + 5;
            end
          end
          default: ;
        endcase
      end
      "straight": begin
        if (window_start > 0 && t == window_end) begin
          $display("straight: %0d lookups accepted in %0d cycles", window_accepted, window_end - window_start);
          if (window_accepted != 200) fail($sformatf("only %0d branch-free lookups accepted in 200 cycles", window_accepted));
          window_done = 1;
        end
        if (d_commit_ready === 1'b1 && window_start == 0 && t > 40) begin
          window_start = t;
          window_end = t + 200;
        end
      end
      "id_stall": begin
        // stall commits until fetch_ready falls at 63, then flush at the last committed ID
        if (stall_phase == 0 && (t == 500 || t == 1300 || t == 2100)) begin
          commit_hold = 1;
          flush_hold = 1;
          stall_phase = 1;
          stall_count = 0;
        end
        if (stall_phase == 1) begin
          stall_count++;
          if (stall_count > 400) begin
            fail("fetch_ready never fell with commits stalled");
            stall_phase = 0;
            commit_hold = 0;
            flush_hold = 0;
          end
        end
        if (stall_phase == 2) begin
          stall_count++;
          if (stall_count >= 20 && t < 1000) begin
            // every ID but the last committed one is squashed
            force_retire_flush = 1;
            retire_flush_pc = committed_next_pc;
            commit_hold = 0;
            flush_hold = 0;
            stall_phase = 0;
            window_done = 1;
          end else if (stall_count >= 20) begin
            commit_hold = 0;
            flush_hold = 0;
            stall_phase = 3;
            stall_count = 0;
          end
        end else if (stall_phase == 3) begin
          stall_count++;
          if (stall_count >= 3 && last_commit_cycle == t - 1) begin
            force_retire_flush = 1;
            retire_flush_pc = committed_next_pc;
            stall_phase = 0;
          end else if (stall_count > 60) stall_phase = 0;
        end
      end
      "flush_race": begin
        if (t == 2400) begin
          directed_on = 1;
          script_go(0);
        end
      end
      "loop": begin
        // commits pause now and then, so that loop branches are fetched again while their resolutions are
        // still in the shadow structures
        commit_hold = (t % 400) >= 250 && (t % 400) < 330;
      end
      "shadow_full": begin
        if (t == 8600) begin
          directed_on = 1;
          script_go(0);
        end
        if (directed_on) return;
        // Rounds in fresh chain regions. In each held pass the commits wait and the resolutions wait until the
        // pass is fetched. Then they arrive in a chosen order, so that the shadow structures fill with live
        // entries and the older resolutions replace the youngest ones. The lookups that follow look up the
        // entries again before any of them retires. STATUS is read often for the entry counts.
        if (t % 40 == 0) axi_read(12'h008);
        case (round_state)
          0: if (t >= 200 && have_committed) begin
            // one round with a trained pass, one loop round, one lock-step round, then rounds of first
            // passes only
            loop_round = round_count == 1;
            if (round_count == 2) begin
              // a loop of about 45 blocks, whose next pass comes within the 63 IDs
              make_chain_region(43'({$urandom, $urandom}), 40 + rnd(6), 0, 100, 0, 0);
              exe_delay_max = 4;
              flush_delay_max = -1;
              commit_stall_pct = 10;
              round_state = 10;
            end else begin
              if (loop_round) begin
                // 48 counter writes fill the shadow buffer and replace 8 entries, and the loop looks up the
                // youngest 10 again within the 63 IDs
                make_loop_chain_region(43'({$urandom, $urandom}), 48, 10);
                pass_length = 48;
                passes_left = 5;
              end else begin
                make_chain_region(43'({$urandom, $urandom}), 24 + rnd(8), 60, 90, 40, 40);
                pass_length = region_blocks;
                passes_left = (round_count == 0) ? 1 : 0;
              end
              commit_hold = 1;
              exe_hold = 1;
              path_count = 0;
              exe_delay_max = 3;
              flush_delay_max = 3;
              commit_stall_pct = 0;
              round_state = 1;
            end
            round_count++;
            force_retire_flush = 1;
            retire_flush_pc = region_addr(0, 0);
            bubble_pct = 0;
            coalesce_pct = 0;
            round_mark = t;
          end
          1, 5: if (path_count >= pass_length || t - round_mark > 600) begin
            fetch_on = 0;
            round_state++;
            round_mark = t;
          end
          2, 6: begin
            if (t - round_mark == 8) begin
              // misses of the first pass: mostly youngest first, so that every later one replaces
              if (round_state == 2) exe_young_pct = 80;
              // hits of a trained pass: a walk of replacements through the shadow buffer
              else if (!loop_round) plan_exe_order(rnd(40));
              else begin
                plan_exe_order(walk_start);
                walk_start = (walk_start + 8) % 40;
              end
              exe_hold = 0;
            end
            if (t - round_mark > 8 && exe_pool.size() == 0) begin
              fetch_on = 1;
              path_count = 0;
              round_state++;
              round_mark = t;
            end
          end
          3: if (path_count >= 20 || t - round_mark >= 250) begin
            // train the main tables on the region
            commit_hold = 0;
            exe_young_pct = 0;
            exe_delay_max = 4;
            flush_delay_max = -1;
            bubble_pct = 5;
            commit_stall_pct = 10;
            round_state = (passes_left > 0) ? 4 : 8;
            round_mark = (passes_left > 0) ? t : t - 100;
          end
          4: if (t - round_mark >= 300) begin
            // drain, then start the held pass at block 0 with every ID free
            fetch_on = 0;
            if ((order.size() == 0 && have_committed) || t - round_mark >= 600) begin
              force_retire_flush = 1;
              retire_flush_pc = region_addr(0, 0);
              fetch_on = 1;
              commit_hold = 1;
              exe_hold = 1;
              path_count = 0;
              bubble_pct = 0;
              coalesce_pct = 0;
              round_state = 5;
              round_mark = t;
            end
          end
          7: if (path_count >= 20 || t - round_mark >= 120) begin
            // slow commits, with discarded IDs freed by the next beat
            commit_hold = 0;
            commit_stall_pct = 60;
            coalesce_pct = 70;
            exe_delay_max = 8;
            round_state = 8;
            round_mark = t;
          end
          8: if (t - round_mark >= 250) begin
            if (passes_left > 1) begin
              passes_left--;
              commit_stall_pct = 10;
              exe_delay_max = 4;
              round_state = 4;
              round_mark = t - 200;
            end else begin
              round_state = 0;
            end
          end
          10: if (t - round_mark >= 700) begin
            // the loop is trained: commits follow the refetches of their blocks
            commit_lockstep = 1;
            commit_stall_pct = 0;
            round_state = 11;
            round_mark = t;
          end
          11: if (t - round_mark >= 500) begin
            commit_lockstep = 0;
            round_state = 0;
          end
          default: ;
        endcase
      end
      "axi": begin
        if (t == 30) begin
          for (int a = 0; a <= 8; a++) axi_read(12'(4 * a));
          axi_read(12'h024);
          axi_read(12'hffc);
          axi_read(12'h100);
          axi_write(12'h000, 32'hffff_ffff, 4'hf);
          axi_read(12'h000);
          axi_write(12'h024, 32'h1234_5678, 4'hf);
          axi_write(12'h800, 32'h1, 4'h1);
          axi_write(12'h004, 32'h0000_0002, 4'h1);
          axi_read(12'h004);
          axi_write(12'h004, 32'h0000_0001, 4'h0);
          axi_read(12'h004);
          axi_write(12'h004, 32'h0000_0003, 4'hf);
          axi_read(12'h004);
          axi_write(12'h00C, 32'hffff_ff10, 4'h2);
          axi_read(12'h00C);
          axi_write(12'h00C, 32'h0000_0040, 4'h1);
          axi_read(12'h00C);
          for (int a = 4; a <= 8; a++) axi_write(12'(4 * a), 32'hffff_ffff, 4'hf);
          for (int a = 0; a <= 8; a++) axi_read(12'(4 * a));
        end
        if (t == 600) begin
          // read and write of one register completing together
          for (int i = 0; i < 6; i++) begin
            axi_write_t w;
            w.addr = (i % 2) ? 12'h004 : 12'h00C;
            w.data = $urandom;
            w.strb = 4'hf;
            w.aw_delay = 0;
            w.w_delay = 0;
            axi_wq.push_back(w);
            axi_read(w.addr);
          end
        end
        if (t == 900) begin
          axi_write(12'h004, 32'h0, 4'hf);
          axi_read(12'h004);
        end
        if (t == 1300) begin
          axi_write(12'h004, 32'h1, 4'hf);
          axi_read(12'h008);
        end
        if (t == 1700) begin
          axi_write(12'h004, 32'h3, 4'hf);
          axi_write(12'h008, 32'h8000_0000, 4'h8);
          axi_read(12'h008);
          axi_read(12'h020);
        end
        if (t > 1800) axi_pct = 10;
        if (t >= 100 && t < 2400 && (t % 100) == 0) begin
          axi_write(12'h00C, 32'(rnd(256)), 4'h1);
          axi_read(12'h020);
          axi_read(12'h008);
        end
      end
      "reset_core": begin
        if (t == 800 || t == 1900) core_reset_left = 30 + rnd(10);
        if (t == 808 || t == 1908) begin
          axi_rq.delete();
          axi_read(12'h010);
          axi_rq[axi_rq.size() - 1].expect_zero = 1;
          axi_read(12'h018);
          axi_rq[axi_rq.size() - 1].expect_zero = 1;
          axi_read(12'h008);
          axi_read(12'h01c);
          axi_rq[axi_rq.size() - 1].expect_zero = 1;
          axi_read(12'h020);
          axi_rq[axi_rq.size() - 1].expect_zero = 1;
          axi_read(12'h014);
          axi_rq[axi_rq.size() - 1].expect_zero = 1;
        end
        if (t == 1300) core_reset_left = 6;
      end
      "reset_axi": begin
        if (t == 700 || t == 1600) axi_reset_left = 8 + rnd(12);
        if (t == 1100) axi_reset_left = 8;
        if (t == 1600) begin
          axi_write(12'h004, 32'h1, 4'hf);
          axi_write(12'h00C, 32'h20, 4'h1);
        end
      end
      "init": begin
        if (t == 700) core_reset_left = 5;
      end
      "random": begin
        if (t == 1200) core_reset_left = 6 + rnd(10);
        if (t == 2200) axi_reset_left = 8 + rnd(10);
        if (t % 400 == 0) axi_write(12'h004, 32'(rnd(4)), 4'hf);
      end
      default: ;
    endcase
  endfunction

  // RESETS
  function automatic void drive_resets();
    if (cyc <= 4) begin
      rst_n = 0;
      axi_rst_n = 1;
      return;
    end
    if (cyc <= 24) begin
      rst_n = 0;
      axi_rst_n = 0;
      return;
    end
    if (core_reset_left > 0) begin
      if (rst_n) begin
        core_reset_cycle = cyc;
        clear_core_side();
      end
      rst_n = 0;
      core_reset_left--;
    end else begin
      if (!rst_n) core_release_cycle = cyc;
      rst_n = 1;
    end
    if (axi_reset_left > 0) begin
      if (axi_rst_n) begin
        axi_reset_cycle = cyc;
        trim_alt = trim_now;
        trim_now = 8'h80;
        trim_alt_until = cyc + 16;
        axi_abandon();
      end
      axi_rst_n = 0;
      axi_reset_left--;
    end else begin
      axi_rst_n = 1;
    end
  endfunction

  // ONE CYCLE, AT THE FALLING EDGE
  function automatic void step();
    cyc++;
    if (cyc == 17) begin
      check_on = 1;
      clear_core_side();
      trim_now = 8'h80;
      trim_alt = 8'h80;
    end
    core_quiet = check_on && cyc > core_reset_cycle + 4 && rst_n;

    if (check_on) begin
      compare_outputs();
      check_droop();
      check_readies();
    end
    check_writes();
    check_reads();
    if (init_active && d_commit_ready !== 1'b1) init_low_seen = 1;
    if (init_active && init_low_seen && check_on && d_commit_ready === 1'b1 && ready_prev === 1'b1) begin
      if (init_writes != 17 * 128) fail($sformatf("initialisation pass wrote %0d words, not %0d", init_writes, 17 * 128));
      init_active = 0;
    end
    if (check_on && rst_n) take_prediction();

    scenario();
    drive_resets();
    if (directed_on) begin
      drive_directed();
    end else begin
      drive_core();
      drive_fetch();
    end
    drive_axi();
    drive_droop();
    ready_prev = d_commit_ready === 1'b1;

    if (check_on && d_commit_ready === 1'b1 && cyc - last_commit_cycle > 1500 && !commit_hold) fail("no commit for 1500 cycles");
    if (cyc >= run_cycles || cyc >= watchdog_cycles || errors >= 40) finish_run();
  endfunction

  function automatic void finish_run();
    if (finishing) return;
    finishing = 1;
    if (cyc >= watchdog_cycles) fail("watchdog");
    if (test == "workload" && !window_done) fail("workload seeds not completed");
    if (test == "init" && init_active) fail("initialisation pass never completed");
    $display("cycles %0d lookups %0d predictions %0d dropped %0d discarded %0d probes %0d commits %0d branch commits %0d",
             cyc, n_lookups, n_predictions, n_dropped, n_discarded, n_probes, n_commits, n_branch_commits);
    $display("discarded IDs freed by a later beat %0d", n_coalesced);
    $display("flushes %0d exes %0d exe with squashing flush %0d, one before %0d, commit with flush %0d, writes %0d",
             n_flushes, n_exes, n_exe_squash_same, n_exe_squash_before, n_commit_flush_same, n_writes);
    $display("axi reads %0d writes %0d, alert cycles %0d, macro reads checked %0d", n_axi_reads, n_axi_writes, n_alerts,
             bpu_tb_pkg::reads_checked);
    $display("FIGURE cycles %0d", cyc);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    void'($urandom(seed));
    cyc = 0;
    errors = 0;
    check_on = 0;
    finishing = 0;
    watchdog_cycles = 8000;
    next_id = 0;
    fetch_epoch = 0;
    restart_wait = 0;
    dev_pending = 0;
    dev_id = 0;
    have_committed = 0;
    last_committed = 0;
    committed_next_pc = 0;
    committed_slot = 7;
    committed_taken = 0;
    port_next = 0;
    port_oldest = 0;
    commit_prev = 0;
    commit_prev_id = 0;
    flush_prev = 0;
    flush_prev_id = 0;
    ready_prev = 0;
    core_reset_left = 0;
    axi_reset_left = 0;
    core_reset_cycle = 0;
    core_release_cycle = 0;
    axi_reset_cycle = 0;
    core_quiet = 0;
    init_active = 0;
    init_low_seen = 0;
    init_writes = 0;
    window_start = 0;
    window_end = 0;
    window_accepted = 0;
    window_done = 0;
    workload_seed = seed;
    workload_done = 0;
    workload_state = -1;
    workload_mark = 0;
    workload_lowest = 100;
    n_lookups = 0;
    n_predictions = 0;
    n_dropped = 0;
    n_commits = 0;
    n_branch_commits = 0;
    n_flushes = 0;
    n_exes = 0;
    n_exe_squash_same = 0;
    n_exe_squash_before = 0;
    n_commit_flush_same = 0;
    n_writes = 0;
    n_axi_reads = 0;
    n_axi_writes = 0;
    n_alerts = 0;
    n_discarded = 0;
    n_probes = 0;
    n_coalesced = 0;
    last_commit_cycle = 0;
    stall_phase = 0;
    stall_count = 0;
    exe_last_cycle = -1;
    exe_last_id = 0;
    force_retire_flush = 0;
    retire_flush_pc = 0;
    directed_on = 0;
    script_state = 0;
    script_mark = 0;
    direct_checks = 0;
    round_state = 0;
    round_count = 0;
    round_mark = 0;
    path_count = 0;
    passes_left = 0;
    pass_length = 0;
    loop_round = 0;
    walk_start = 0;
    w_busy = 0;
    r_busy = 0;
    aw_sent = 0;
    w_sent = 0;
    ar_sent = 0;
    r_zero_ok = 0;
    axi_abandon();
    trim_now = 8'h80;
    trim_alt = 8'h80;
    trim_alt_until = 0;
    level_prev = 0;
    trim_prev = 8'h80;
    alt_prev = 8'h80;
    alt_prev_valid = 0;
    droop_armed = 0;
    bpu_tb_pkg::droop_level = 0;
    foreach (init_seen[i]) init_seen[i] = 0;
    for (int i = 0; i < 64; i++) begin
      rec_addr[i] = 0;
      rec_epoch[i] = 0;
      rec_arrived[i] = 0;
      rec_ptaken[i] = 0;
      rec_pslot[i] = 0;
      rec_ptarget[i] = 0;
      rec_meta[i] = 0;
      rec_kind[i] = KIND_PENDING;
      rec_cbranch[i] = 0;
      rec_cslot[i] = 0;
      rec_ccond[i] = 0;
      rec_ctaken[i] = 0;
      rec_ctarget[i] = 0;
      rec_exe_left[i] = 0;
      rec_next_pc[i] = 0;
    end
    setup_test();

    rst_n = 0;
    axi_rst_n = 1;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
    fetch_valid = 0;
    fetch_addr = 0;
    fetch_redirect = 0;
    exe_valid = 0;
    exe_id = 0;
    exe_addr = 0;
    exe_slot = 0;
    exe_cond = 0;
    exe_taken = 0;
    exe_target = 0;
    commit_valid = 0;
    commit_id = 0;
    commit_addr = 0;
    commit_slot = 0;
    commit_cond = 0;
    commit_taken = 0;
    commit_target = 0;
    commit_meta = 0;
    commit_branch = 0;
    flush_valid = 0;
    flush_id = 0;
    flush_slot = 0;
    flush_taken = 0;
    s_axi_awvalid = 0;
    s_axi_awaddr = 0;
    s_axi_awprot = 0;
    s_axi_wvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_araddr = 0;
    s_axi_arprot = 0;
    s_axi_rready = 0;

    clk = 0;
    forever begin
      #(period_ns * 0.5ns);
      clk = ~clk;
      if (!clk) step();
    end
  end

endmodule
