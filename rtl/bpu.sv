// Retire-gated branch predictor with TAGE, BTB and speculative shadow state.
module bpu
  import bpu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  // FETCH
  input  logic         fetch_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  fetch_addr,      // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         fetch_redirect,
  output logic         fetch_ready,

  // PREDICTION
  output logic         pred_valid,
  output logic         pred_taken,
  output logic [2:0]   pred_slot,
  output logic [47:0]  pred_target,
  output logic [5:0]   pred_id,
  output logic [63:0]  pred_meta,

  // EXECUTE
  input  logic         exe_valid,
  input  logic [5:0]   exe_id,
  input  logic [42:0]  exe_addr,
  input  logic [2:0]   exe_slot,
  input  logic         exe_cond,
  input  logic         exe_taken,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  exe_target,      // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */

  // COMMIT
  input  logic         commit_valid,
  input  logic [5:0]   commit_id,
  input  logic [42:0]  commit_addr,
  input  logic [2:0]   commit_slot,
  input  logic         commit_cond,
  input  logic         commit_taken,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  commit_target,   // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]  commit_meta,
  input  logic         commit_branch,
  output logic         commit_ready,

  // FLUSH
  input  logic         flush_valid,
  input  logic [5:0]   flush_id,
  input  logic [2:0]   flush_slot,
  input  logic         flush_taken,

  // AXI4-LITE
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_phase,

  // SENSOR
  output logic         droop_alert,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,         // stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // The chains are stitched after placement
  assign scan_out = '0;

  // RESETS AND CLOCKS
  // Scan mode takes the reset pins directly, around the synchronisers.
  logic core_reset_n_sync;
  logic axi_reset_n_sync;
  logic core_reset;
  logic axi_reset;
  logic core_reset_pin;
  logic axi_reset_pin;
  logic axi_clk;

  bpu_sync u_sync_core (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_n_sync)
  );

  // The bypass term stays a gate of its own, so that scan_mode held low cuts the raw pin off every register.
  assign core_reset_pin = scan_mode && !rst_n;
  assign core_reset = core_reset_pin || (!scan_mode && !core_reset_n_sync);

  bpu_clk_div u_clk_div (
    .clk       (clk),
    .core_rst  (core_reset),
    .axi_rst_n (axi_rst_n),
    .scan_mode (scan_mode),
    .axi_clk   (axi_clk),
    .phase     (s_axi_phase)
  );

  bpu_sync u_sync_axi (
    .clk (axi_clk),
    .d   (axi_rst_n),
    .q   (axi_reset_n_sync)
  );

  assign axi_reset_pin = scan_mode && !axi_rst_n;
  assign axi_reset = axi_reset_pin || (!scan_mode && !axi_reset_n_sync);

  // INITIALISATION
  logic init_busy;
  logic [6:0] init_word;
  logic active;
  logic active_next;

  bpu_init u_init (
    .clk         (clk),
    .core_reset  (core_reset),
    .busy        (init_busy),
    .word        (init_word),
    .active      (active),
    .active_next (active_next)
  );

  assign commit_ready = active && !core_reset;

  // CONTROL AND STATUS
  logic predict_enable;
  logic shadow_enable;
  logic [7:0] trim;
  logic sensor_alert;
  logic accept;
  logic [5:0] outstanding;
  logic [5:0] buffer_count;
  logic [4:0] shadow_btb_count;

  bpu_axi u_axi (
    .axi_clk         (axi_clk),
    .axi_rst         (axi_reset),
    .clk             (clk),
    .core_rst        (core_reset),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awprot    (s_axi_awprot),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arprot    (s_axi_arprot),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .scan_en         (scan_en),
    .ev_lookup       (accept),
    .ev_taken        (pred_valid && pred_taken),
    .ev_commit       (commit_valid && commit_ready && commit_branch),
    .ev_flush        (flush_valid && active),
    .alert           (sensor_alert),
    .st_init_busy    (init_busy),
    .st_outstanding  (outstanding),
    .st_sbuf_count   (buffer_count),
    .st_sbtb_count   (shadow_btb_count),
    .ctrl_predict_en (predict_enable),
    .ctrl_shadow_en  (shadow_enable),
    .trim            (trim)
  );

  droop_sensor u_droop_sensor (
    .clk   (clk),
    .trim  (trim),
    .alert (sensor_alert)
  );

  assign droop_alert = sensor_alert;

  // BRANCH IDS AND RECORDS
  id_t next;
  id_t lookup_id;
  id_t oldest;
  logic flush_stage_valid;
  id_t flush_stage_id;
  logic [2:0] flush_stage_slot;
  logic flush_stage_taken;
  logic [HISTORY_BITS-2:0] restore_history;
  logic commit_stage_valid;
  id_t commit_stage_id;
  logic record_write;
  id_t record_id;
  logic [HISTORY_BITS-2:0] record_history;
  record_meta_t record_meta;
  id_t execute_id;
  logic execute_live;
  record_meta_t execute_meta;
  id_t check_id;
  logic check_live;

  bpu_id_table u_id_table (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .active             (active),
    .active_next        (active_next),
    .fetch_valid        (fetch_valid),
    .fetch_ready        (fetch_ready),
    .accept             (accept),
    .next               (next),
    .lookup_id          (lookup_id),
    .oldest             (oldest),
    .outstanding        (outstanding),
    .flush_valid        (flush_valid),
    .flush_id           (flush_id),
    .flush_slot         (flush_slot),
    .flush_taken        (flush_taken),
    .flush_stage_valid  (flush_stage_valid),
    .flush_stage_id     (flush_stage_id),
    .flush_stage_slot   (flush_stage_slot),
    .flush_stage_taken  (flush_stage_taken),
    .restore_history    (restore_history),
    .commit_stage_valid (commit_stage_valid),
    .commit_stage_id    (commit_stage_id),
    .record_write       (record_write),
    .record_id          (record_id),
    .record_history     (record_history),
    .record_meta        (record_meta),
    .execute_id         (execute_id),
    .execute_live       (execute_live),
    .execute_meta       (execute_meta),
    .check_id           (check_id),
    .check_live         (check_live)
  );

  // LOOKUP: ACCEPT AND HASH
  logic [HISTORY_BITS-1:0] history;
  logic read_valid;
  logic [TABLES:1][INDEX_BITS-1:0] tage_address;
  logic [6:0] base_address;
  logic [6:0] btb_address;
  logic btb_half;
  logic [TABLES:1][INDEX_BITS-1:0] search_index;
  block_t search_block;
  logic [TABLES:1][TAG_BITS-1:0] read_tage_tag;
  logic [BTB_TAG_BITS-1:0] read_btb_tag;
  block_t read_block;
  block_t read_block_next;
  logic [2:0] read_offset;
  logic read_redirect;
  id_t read_id;

  bpu_lookup_index u_lookup_index (
    .clk             (clk),
    .core_reset      (core_reset),
    .flush_valid     (flush_valid),
    .accept          (accept),
    .fetch_address   (fetch_addr[47:2]),
    .fetch_redirect  (fetch_redirect),
    .lookup_id       (lookup_id),
    .history         (history),
    .read_valid      (read_valid),
    .tage_address    (tage_address),
    .base_address    (base_address),
    .btb_address     (btb_address),
    .btb_half        (btb_half),
    .search_index    (search_index),
    .search_block    (search_block),
    .read_tage_tag   (read_tage_tag),
    .read_btb_tag    (read_btb_tag),
    .read_block      (read_block),
    .read_block_next (read_block_next),
    .read_offset     (read_offset),
    .read_redirect   (read_redirect),
    .read_id         (read_id)
  );

  // SHADOW STRUCTURES
  logic fill_valid;
  id_t write_id;
  block_t write_block;
  logic [2:0] write_slot;
  logic write_cond;
  target_t write_target;
  logic update_valid;
  logic [2:0] update_table;
  logic [8:0] update_index;
  logic [2:0] update_ctr;
  logic shadow_found;
  logic [2:0] shadow_slot;
  logic shadow_cond;
  target_t shadow_target;
  logic [TABLES:0][SLOTS-1:0] buffer_found;
  logic [TABLES:0][SLOTS-1:0][2:0] buffer_ctr;

  bpu_shadow_btb u_shadow_btb (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .shadow_enable (shadow_enable),
    .search_block  (search_block),
    .search_offset (read_offset),
    .found         (shadow_found),
    .found_slot    (shadow_slot),
    .found_cond    (shadow_cond),
    .found_target  (shadow_target),
    .write_valid   (fill_valid),
    .write_id      (write_id),
    .write_block   (write_block),
    .write_slot    (write_slot),
    .write_cond    (write_cond),
    .write_target  (write_target),
    .flush_valid   (flush_stage_valid),
    .flush_id      (flush_stage_id),
    .flush_slot    (flush_stage_slot),
    .commit_valid  (commit_stage_valid),
    .commit_id     (commit_stage_id),
    .oldest        (oldest),
    .next          (next),
    .count         (shadow_btb_count)
  );

  bpu_shadow_buffer u_shadow_buffer (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .shadow_enable     (shadow_enable),
    .search_base_index (search_block[8:0]),
    .search_index      (search_index),
    .found             (buffer_found),
    .found_ctr         (buffer_ctr),
    .write_valid       (update_valid),
    .write_id          (write_id),
    .write_table       (update_table),
    .write_index       (update_index),
    .write_slot        (write_slot),
    .write_ctr         (update_ctr),
    .flush_valid       (flush_stage_valid),
    .flush_id          (flush_stage_id),
    .flush_slot        (flush_stage_slot),
    .commit_valid      (commit_stage_valid),
    .commit_id         (commit_stage_id),
    .oldest            (oldest),
    .next              (next),
    .count             (buffer_count)
  );

  // EXECUTE
  bpu_execute u_execute (
    .clk           (clk),
    .core_reset    (core_reset),
    .active        (active),
    .shadow_enable (shadow_enable),
    .exe_valid     (exe_valid),
    .exe_id        (exe_id),
    .exe_addr      (exe_addr),
    .exe_slot      (exe_slot),
    .exe_cond      (exe_cond),
    .exe_taken     (exe_taken),
    .exe_target    (exe_target[47:2]),
    .execute_id    (execute_id),
    .execute_live  (execute_live),
    .execute_meta  (execute_meta),
    .check_id      (check_id),
    .check_live    (check_live),
    .flush_valid   (flush_stage_valid),
    .flush_id      (flush_stage_id),
    .flush_slot    (flush_stage_slot),
    .next          (next),
    .fill_valid    (fill_valid),
    .write_id      (write_id),
    .write_block   (write_block),
    .write_slot    (write_slot),
    .write_cond    (write_cond),
    .write_target  (write_target),
    .update_valid  (update_valid),
    .update_table  (update_table),
    .update_index  (update_index),
    .update_ctr    (update_ctr)
  );

  // COMMIT AND MACRO WRITES
  logic [TABLES:1][1:0] tage_wen;
  logic [TABLES:1][6:0] tage_waddr;
  logic [TABLES:1][63:0] tage_wdata;
  logic [TABLES:1][63:0] tage_wmask;
  logic base_wen;
  logic [6:0] base_waddr;
  logic [63:0] base_wdata;
  logic [63:0] base_wmask;
  logic [WAYS-1:0][1:0] btb_wen;
  logic [6:0] btb_waddr;
  logic [63:0] btb_wdata;

  bpu_commit u_commit (
    .clk                (clk),
    .core_reset         (core_reset),
    .active             (active),
    .init_busy          (init_busy),
    .init_word          (init_word),
    .commit_valid       (commit_valid),
    .commit_id          (commit_id),
    .commit_addr        (commit_addr),
    .commit_slot        (commit_slot),
    .commit_cond        (commit_cond),
    .commit_taken       (commit_taken),
    .commit_target      (commit_target[47:2]),
    .commit_meta        (commit_meta),
    .commit_branch      (commit_branch),
    .commit_stage_valid (commit_stage_valid),
    .commit_stage_id    (commit_stage_id),
    .tage_wen           (tage_wen),
    .tage_waddr         (tage_waddr),
    .tage_wdata         (tage_wdata),
    .tage_wmask         (tage_wmask),
    .base_wen           (base_wen),
    .base_waddr         (base_waddr),
    .base_wdata         (base_wdata),
    .base_wmask         (base_wmask),
    .btb_wen            (btb_wen),
    .btb_waddr          (btb_waddr),
    .btb_wdata          (btb_wdata)
  );

  // MACROS
  // Only the half of each BTB way that holds the set is read.
  localparam logic [63:0] BTB_MASK = '1;

  logic [TABLES:1][1:0][63:0] tage_rdata;
  logic [63:0] base_rdata;
  logic [WAYS-1:0][1:0][63:0] btb_rdata;
  logic [1:0] btb_read;

  assign btb_read[0] = read_valid && !btb_half;
  assign btb_read[1] = read_valid && btb_half;

  bpu_sram_128x64 u_sram_tage1_lo (
    .clk   (clk),
    .ren   (read_valid),
    .raddr (tage_address[1]),
    .rdata (tage_rdata[1][0]),
    .wen   (tage_wen[1][0]),
    .waddr (tage_waddr[1]),
    .wdata (tage_wdata[1]),
    .wmask (tage_wmask[1])
  );

  bpu_sram_128x64 u_sram_tage1_hi (
    .clk   (clk),
    .ren   (read_valid),
    .raddr (tage_address[1]),
    .rdata (tage_rdata[1][1]),
    .wen   (tage_wen[1][1]),
    .waddr (tage_waddr[1]),
    .wdata (tage_wdata[1]),
    .wmask (tage_wmask[1])
  );

  bpu_sram_128x64 u_sram_tage2_lo (
    .clk   (clk),
    .ren   (read_valid),
    .raddr (tage_address[2]),
    .rdata (tage_rdata[2][0]),
    .wen   (tage_wen[2][0]),
    .waddr (tage_waddr[2]),
    .wdata (tage_wdata[2]),
    .wmask (tage_wmask[2])
  );

  bpu_sram_128x64 u_sram_tage2_hi (
    .clk   (clk),
    .ren   (read_valid),
    .raddr (tage_address[2]),
    .rdata (tage_rdata[2][1]),
    .wen   (tage_wen[2][1]),
    .waddr (tage_waddr[2]),
    .wdata (tage_wdata[2]),
    .wmask (tage_wmask[2])
  );

  bpu_sram_128x64 u_sram_tage3_lo (
    .clk   (clk),
    .ren   (read_valid),
    .raddr (tage_address[3]),
    .rdata (tage_rdata[3][0]),
    .wen   (tage_wen[3][0]),
    .waddr (tage_waddr[3]),
    .wdata (tage_wdata[3]),
    .wmask (tage_wmask[3])
  );

  bpu_sram_128x64 u_sram_tage3_hi (
    .clk   (clk),
    .ren   (read_valid),
    .raddr (tage_address[3]),
    .rdata (tage_rdata[3][1]),
    .wen   (tage_wen[3][1]),
    .waddr (tage_waddr[3]),
    .wdata (tage_wdata[3]),
    .wmask (tage_wmask[3])
  );

  bpu_sram_128x64 u_sram_tage4_lo (
    .clk   (clk),
    .ren   (read_valid),
    .raddr (tage_address[4]),
    .rdata (tage_rdata[4][0]),
    .wen   (tage_wen[4][0]),
    .waddr (tage_waddr[4]),
    .wdata (tage_wdata[4]),
    .wmask (tage_wmask[4])
  );

  bpu_sram_128x64 u_sram_tage4_hi (
    .clk   (clk),
    .ren   (read_valid),
    .raddr (tage_address[4]),
    .rdata (tage_rdata[4][1]),
    .wen   (tage_wen[4][1]),
    .waddr (tage_waddr[4]),
    .wdata (tage_wdata[4]),
    .wmask (tage_wmask[4])
  );

  bpu_sram_128x64 u_sram_base (
    .clk   (clk),
    .ren   (read_valid),
    .raddr (base_address),
    .rdata (base_rdata),
    .wen   (base_wen),
    .waddr (base_waddr),
    .wdata (base_wdata),
    .wmask (base_wmask)
  );

  bpu_sram_128x64 u_sram_btb0_lo (
    .clk   (clk),
    .ren   (btb_read[0]),
    .raddr (btb_address),
    .rdata (btb_rdata[0][0]),
    .wen   (btb_wen[0][0]),
    .waddr (btb_waddr),
    .wdata (btb_wdata),
    .wmask (BTB_MASK)
  );

  bpu_sram_128x64 u_sram_btb0_hi (
    .clk   (clk),
    .ren   (btb_read[1]),
    .raddr (btb_address),
    .rdata (btb_rdata[0][1]),
    .wen   (btb_wen[0][1]),
    .waddr (btb_waddr),
    .wdata (btb_wdata),
    .wmask (BTB_MASK)
  );

  bpu_sram_128x64 u_sram_btb1_lo (
    .clk   (clk),
    .ren   (btb_read[0]),
    .raddr (btb_address),
    .rdata (btb_rdata[1][0]),
    .wen   (btb_wen[1][0]),
    .waddr (btb_waddr),
    .wdata (btb_wdata),
    .wmask (BTB_MASK)
  );

  bpu_sram_128x64 u_sram_btb1_hi (
    .clk   (clk),
    .ren   (btb_read[1]),
    .raddr (btb_address),
    .rdata (btb_rdata[1][1]),
    .wen   (btb_wen[1][1]),
    .waddr (btb_waddr),
    .wdata (btb_wdata),
    .wmask (BTB_MASK)
  );

  bpu_sram_128x64 u_sram_btb2_lo (
    .clk   (clk),
    .ren   (btb_read[0]),
    .raddr (btb_address),
    .rdata (btb_rdata[2][0]),
    .wen   (btb_wen[2][0]),
    .waddr (btb_waddr),
    .wdata (btb_wdata),
    .wmask (BTB_MASK)
  );

  bpu_sram_128x64 u_sram_btb2_hi (
    .clk   (clk),
    .ren   (btb_read[1]),
    .raddr (btb_address),
    .rdata (btb_rdata[2][1]),
    .wen   (btb_wen[2][1]),
    .waddr (btb_waddr),
    .wdata (btb_wdata),
    .wmask (BTB_MASK)
  );

  bpu_sram_128x64 u_sram_btb3_lo (
    .clk   (clk),
    .ren   (btb_read[0]),
    .raddr (btb_address),
    .rdata (btb_rdata[3][0]),
    .wen   (btb_wen[3][0]),
    .waddr (btb_waddr),
    .wdata (btb_wdata),
    .wmask (BTB_MASK)
  );

  bpu_sram_128x64 u_sram_btb3_hi (
    .clk   (clk),
    .ren   (btb_read[1]),
    .raddr (btb_address),
    .rdata (btb_rdata[3][1]),
    .wen   (btb_wen[3][1]),
    .waddr (btb_waddr),
    .wdata (btb_wdata),
    .wmask (BTB_MASK)
  );

  // LOOKUP: COMPARE
  logic select_valid;
  slot_result_t [SLOTS-1:0] select_slot;
  logic select_main_found;
  logic [2:0] select_main_slot;
  logic [1:0] select_main_way;
  logic select_main_cond;
  target_t select_main_target;
  logic select_main_sequential;
  logic [1:0] select_victim_way;
  logic select_shadow_found;
  logic [2:0] select_shadow_slot;
  logic select_shadow_cond;
  target_t select_shadow_target;
  logic select_shadow_sequential;
  logic [TABLES:1][INDEX_BITS-1:0] select_tage_index;
  logic [TABLES:1][TAG_BITS-1:0] select_tage_tag;
  block_t select_block;
  block_t select_block_next;
  logic [2:0] select_offset;
  logic select_redirect;
  id_t select_id;

  bpu_lookup_compare u_lookup_compare (
    .clk                      (clk),
    .core_reset               (core_reset),
    .flush_valid              (flush_valid),
    .read_valid               (read_valid),
    .read_tage_index          (search_index),
    .read_tage_tag            (read_tage_tag),
    .read_btb_tag             (read_btb_tag),
    .read_block               (read_block),
    .read_block_next          (read_block_next),
    .read_offset              (read_offset),
    .read_redirect            (read_redirect),
    .read_id                  (read_id),
    .tage_rdata               (tage_rdata),
    .base_rdata               (base_rdata),
    .btb_rdata                (btb_rdata),
    .buffer_found             (buffer_found),
    .buffer_ctr               (buffer_ctr),
    .shadow_found             (shadow_found),
    .shadow_slot              (shadow_slot),
    .shadow_cond              (shadow_cond),
    .shadow_target            (shadow_target),
    .select_valid             (select_valid),
    .select_slot              (select_slot),
    .select_main_found        (select_main_found),
    .select_main_slot         (select_main_slot),
    .select_main_way          (select_main_way),
    .select_main_cond         (select_main_cond),
    .select_main_target       (select_main_target),
    .select_main_sequential   (select_main_sequential),
    .select_victim_way        (select_victim_way),
    .select_shadow_found      (select_shadow_found),
    .select_shadow_slot       (select_shadow_slot),
    .select_shadow_cond       (select_shadow_cond),
    .select_shadow_target     (select_shadow_target),
    .select_shadow_sequential (select_shadow_sequential),
    .select_tage_index        (select_tage_index),
    .select_tage_tag          (select_tage_tag),
    .select_block             (select_block),
    .select_block_next        (select_block_next),
    .select_offset            (select_offset),
    .select_redirect          (select_redirect),
    .select_id                (select_id)
  );

  // LOOKUP: SELECT AND PREDICTION
  bpu_lookup_select u_lookup_select (
    .clk                      (clk),
    .core_reset               (core_reset),
    .scan_en                  (scan_en),
    .flush_valid              (flush_valid),
    .predict_enable           (predict_enable),
    .select_valid             (select_valid),
    .select_slot              (select_slot),
    .select_main_found        (select_main_found),
    .select_main_slot         (select_main_slot),
    .select_main_way          (select_main_way),
    .select_main_cond         (select_main_cond),
    .select_main_target       (select_main_target),
    .select_main_sequential   (select_main_sequential),
    .select_victim_way        (select_victim_way),
    .select_shadow_found      (select_shadow_found),
    .select_shadow_slot       (select_shadow_slot),
    .select_shadow_cond       (select_shadow_cond),
    .select_shadow_target     (select_shadow_target),
    .select_shadow_sequential (select_shadow_sequential),
    .select_tage_index        (select_tage_index),
    .select_tage_tag          (select_tage_tag),
    .select_block             (select_block),
    .select_block_next        (select_block_next),
    .select_offset            (select_offset),
    .select_redirect          (select_redirect),
    .select_id                (select_id),
    .restore_valid            (flush_stage_valid),
    .restore_history          (restore_history),
    .restore_taken            (flush_stage_taken),
    .history                  (history),
    .record_write             (record_write),
    .record_id                (record_id),
    .record_history           (record_history),
    .record_meta              (record_meta),
    .pred_valid               (pred_valid),
    .pred_taken               (pred_taken),
    .pred_slot                (pred_slot),
    .pred_target              (pred_target),
    .pred_id                  (pred_id),
    .pred_meta                (pred_meta)
  );

endmodule
