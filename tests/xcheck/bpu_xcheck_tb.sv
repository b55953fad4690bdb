module bpu_xcheck_tb;

  // Both resets are held this many cycles from an unknown start, and every control output must be known
  // from cycle CHECK_FROM on. Each synchroniser needs two edges and the registers one more, and the AXI side
  // waits for the divider to open its gate, so ten cycles cover them with room to spare.
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_FROM = 12;
  localparam int RUN_CYCLES = 400;
  localparam real PERIOD_NS = 1.176;

  logic clk;
  logic rst_n;
  logic axi_rst_n;

  // INPUTS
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

  // OUTPUTS
  wire fetch_ready;
  wire pred_valid;
  wire pred_taken;
  wire [2:0] pred_slot;
  wire [47:0] pred_target;
  wire [5:0] pred_id;
  wire [63:0] pred_meta;
  wire commit_ready;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_phase;
  wire droop_alert;
  wire [15:0] scan_out;

  bpu dut (.*);

  // RUN STATE
  int cycle;
  int errors;
  bit skip_reset;
  int lookups;
  int commits;
  int axi_writes;
  int axi_reads;
  logic [63:0] meta_of [64];
  bit predicted [64];

  // CONTROL OUTPUTS
  function automatic void check_known();
    logic [9:0] controls;
    controls = {fetch_ready, commit_ready, pred_valid, s_axi_awready, s_axi_wready, s_axi_arready,
                s_axi_bvalid, s_axi_rvalid, s_axi_phase, droop_alert};
    if ($isunknown(controls)) begin
      errors++;
      if (errors <= 10)
        $error("cycle %0d: unknown control output: fetch_ready %b commit_ready %b pred_valid %b awready %b wready %b arready %b bvalid %b rvalid %b phase %b droop_alert %b",
               cycle, fetch_ready, commit_ready, pred_valid, s_axi_awready, s_axi_wready, s_axi_arready,
               s_axi_bvalid, s_axi_rvalid, s_axi_phase, droop_alert);
    end
  endfunction

  // IDLE INPUTS
  // Payloads are unknown while their valid is low, so that no control output may depend on them.
  function automatic void idle_inputs();
    fetch_valid = 1'b0;
    fetch_addr = 'x;
    fetch_redirect = 'x;
    exe_valid = 1'b0;
    exe_id = 'x;
    exe_addr = 'x;
    exe_slot = 'x;
    exe_cond = 'x;
    exe_taken = 'x;
    exe_target = 'x;
    commit_valid = 1'b0;
    commit_id = 'x;
    commit_addr = 'x;
    commit_slot = 'x;
    commit_cond = 'x;
    commit_taken = 'x;
    commit_target = 'x;
    commit_meta = 'x;
    commit_branch = 'x;
    flush_valid = 1'b0;
    flush_id = 'x;
    flush_slot = 'x;
    flush_taken = 'x;
  endfunction

  // TRAFFIC
  // Twenty lookups of straight-line blocks, a resolution, commit beats that free them, one flush, and an
  // AXI write and read, all after the initialisation pass.
  int started;

  function automatic void drive_core();
    int step;
    idle_inputs();
    if (commit_ready !== 1'b1) return;
    if (started == 0) started = cycle;
    step = cycle - started;

    if (fetch_ready === 1'b1 && lookups < 20 && step >= 2) begin
      fetch_valid = 1'b1;
      fetch_addr = {43'h0_1230 + 43'(lookups), 5'd0};
      fetch_redirect = lookups == 0;
      lookups++;
    end

    if (step == 20) begin
      exe_valid = 1'b1;
      exe_id = 6'd3;
      exe_addr = 43'h0_1233;
      exe_slot = 3'd5;
      exe_cond = 1'b0;
      exe_taken = 1'b1;
      exe_target = 48'h0000_0024_6600;
    end

    if (step == 30 && predicted[9]) begin
      commit_valid = 1'b1;
      commit_id = 6'd9;
      commit_addr = 43'h0_1239;
      commit_slot = 3'd5;
      commit_cond = 1'b0;
      commit_taken = 1'b1;
      commit_target = 48'h0000_0024_6600;
      commit_meta = meta_of[9];
      commit_branch = 1'b1;
      commits++;
    end

    if (step == 40) begin
      flush_valid = 1'b1;
      flush_id = 6'd12;
      flush_slot = 3'd2;
      flush_taken = 1'b0;
    end

    if (step == 60) begin
      commit_valid = 1'b1;
      commit_id = 6'd12;
      commit_addr = 43'h0_123c;
      commit_slot = 3'd7;
      commit_cond = 1'b0;
      commit_taken = 1'b0;
      commit_target = '0;
      commit_meta = meta_of[12];
      commit_branch = 1'b0;
      commits++;
    end
  endfunction

  // AXI MASTER
  // The block transfers at the clk edges that end a cycle with s_axi_phase high, so the handshakes are
  // noted in that cycle and the channels are driven again in the next. One CTRL write, then reads of ID and
  // STATUS.
  int axi_step;
  bit handshake_aw;
  bit handshake_w;
  bit handshake_b;
  bit handshake_ar;
  bit handshake_r;

  function automatic void drive_axi();
    if (s_axi_phase === 1'b1) begin
      handshake_aw = s_axi_awvalid && s_axi_awready === 1'b1;
      handshake_w = s_axi_wvalid && s_axi_wready === 1'b1;
      handshake_b = s_axi_bready && s_axi_bvalid === 1'b1;
      handshake_ar = s_axi_arvalid && s_axi_arready === 1'b1;
      handshake_r = s_axi_rready && s_axi_rvalid === 1'b1;
      return;
    end
    if (s_axi_phase !== 1'b0) return;

    if (handshake_aw) s_axi_awvalid = 1'b0;
    if (handshake_w) s_axi_wvalid = 1'b0;
    if (handshake_b) axi_writes++;
    if (handshake_ar) s_axi_arvalid = 1'b0;
    if (handshake_r) axi_reads++;
    handshake_aw = 1'b0;
    handshake_w = 1'b0;
    handshake_b = 1'b0;
    handshake_ar = 1'b0;
    handshake_r = 1'b0;
    if (!s_axi_awvalid) s_axi_awaddr = 'x;
    if (!s_axi_wvalid) begin
      s_axi_wdata = 'x;
      s_axi_wstrb = 'x;
    end
    if (!s_axi_arvalid) s_axi_araddr = 'x;

    case (axi_step)
      0: begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = 12'h004;
        s_axi_wvalid = 1'b1;
        s_axi_wdata = 32'h0000_0003;
        s_axi_wstrb = 4'hf;
        axi_step++;
      end
      1: if (axi_writes > 0) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = 12'h000;
        axi_step++;
      end
      2: if (axi_reads > 0) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = 12'h008;
        axi_step++;
      end
      default: ;
    endcase
  endfunction

  // ONE CYCLE, AT THE FALLING EDGE
  function automatic void step();
    cycle++;
    bpu_tb_pkg::clear_writes();
    bpu_tb_pkg::clear_reads();

    if (pred_valid === 1'b1 && !$isunknown(pred_id)) begin
      meta_of[pred_id] = pred_meta;
      predicted[pred_id] = 1'b1;
    end
    if (cycle >= CHECK_FROM) check_known();

    if (cycle >= RESET_CYCLES) begin
      rst_n = 1'b1;
      axi_rst_n = 1'b1;
      drive_core();
      drive_axi();
    end
  endfunction

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    cycle = 0;
    errors = 0;
    lookups = 0;
    commits = 0;
    axi_writes = 0;
    axi_reads = 0;
    started = 0;
    axi_step = 0;
    handshake_aw = 1'b0;
    handshake_w = 1'b0;
    handshake_b = 1'b0;
    handshake_ar = 1'b0;
    handshake_r = 1'b0;
    foreach (predicted[i]) predicted[i] = 1'b0;
    bpu_tb_pkg::droop_level = 0;

    // A bad start for the check: the resets never assert, so nothing is ever reset.
    rst_n = skip_reset ? 1'b1 : 1'b0;
    axi_rst_n = skip_reset ? 1'b1 : 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    idle_inputs();
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 'x;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    s_axi_arprot = '0;
    s_axi_rready = 1'b1;

    clk = 1'b0;
    repeat (2 * RUN_CYCLES) begin
      #(PERIOD_NS * 0.5ns);
      clk = ~clk;
      if (!clk) step();
    end

    $display("cycles %0d lookups %0d commit beats %0d AXI writes %0d reads %0d", cycle, lookups, commits, axi_writes,
             axi_reads);
    if (lookups < 20 || axi_reads < 2) begin
      errors++;
      $error("the traffic did not complete");
    end
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL %0d errors", errors);
    $finish;
  end

endmodule
