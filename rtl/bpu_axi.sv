// AXI4-Lite control and status registers with the core event counters.
module bpu_axi (
  input  logic        axi_clk,
  input  logic        axi_rst,
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,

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

  input  logic        ev_lookup,
  input  logic        ev_taken,
  input  logic        ev_commit,
  input  logic        ev_flush,
  input  logic        alert,
  input  logic        st_init_busy,
  input  logic [5:0]  st_outstanding,
  input  logic [5:0]  st_sbuf_count,
  input  logic [4:0]  st_sbtb_count,

  output logic        ctrl_predict_en,
  output logic        ctrl_shadow_en,
  output logic [7:0]  trim
);

  localparam logic [9:0]  REG_ID      = 10'h000;
  localparam logic [9:0]  REG_CTRL    = 10'h001;
  localparam logic [9:0]  REG_STATUS  = 10'h002;
  localparam logic [9:0]  REG_TRIM    = 10'h003;
  localparam logic [9:0]  REG_LOOKUPS = 10'h004;
  localparam logic [9:0]  REG_TAKEN   = 10'h005;
  localparam logic [9:0]  REG_COMMITS = 10'h006;
  localparam logic [9:0]  REG_FLUSHES = 10'h007;
  localparam logic [9:0]  REG_ALERTS  = 10'h008;

  localparam logic [31:0] ID_VALUE    = 32'h4250_5501;
  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  // Protection, the byte offset and write bits without a field carry no meaning here.
  logic        unused_axi_bits;

  logic        aw_held;
  logic [9:0]  aw_word;
  logic        w_held;
  logic [7:0]  w_low_byte;
  logic        w_top_bit;
  logic        w_low_strobe;
  logic        w_top_strobe;
  logic        write_go;
  logic        write_mapped;
  logic        bvalid;
  logic        status_clear_request;

  logic        ar_pending;
  logic [9:0]  ar_word;
  logic        rvalid;
  logic [31:0] read_word;
  logic        read_mapped;

  logic        alert_prev;
  logic        alert_rise;
  logic        alert_seen;
  logic        clear_request_prev;
  logic        alert_clear;
  logic [31:0] status_word;

  logic        lookups_clk;
  logic        taken_clk;
  logic        commits_clk;
  logic        flushes_clk;
  logic        alerts_clk;
  logic [31:0] lookups_count;
  logic [31:0] taken_count;
  logic [31:0] commits_count;
  logic [31:0] flushes_count;
  logic [31:0] alerts_count;

  assign unused_axi_bits = ^{s_axi_awprot, s_axi_arprot, s_axi_awaddr[1:0], s_axi_araddr[1:0], s_axi_wdata[30:8], s_axi_wstrb[2:1]};

  // HANDSHAKES
  // Readies and valids fall in the first cycle of an AXI reset, before any
  // register has been cleared, so that no transfer meets logic in reset.
  assign s_axi_awready = !axi_rst && !aw_held && !bvalid;
  assign s_axi_wready = !axi_rst && !w_held && !bvalid;
  assign s_axi_bvalid = !axi_rst && bvalid;
  assign s_axi_arready = !axi_rst && !ar_pending && !rvalid;
  assign s_axi_rvalid = !axi_rst && rvalid;

  // WRITE CHANNELS
  assign write_go = aw_held && w_held;

  assign write_mapped = aw_word <= REG_ALERTS;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      aw_held <= 1'b0;
    end else if (s_axi_awvalid && s_axi_awready) begin
      aw_held <= 1'b1;
    end else if (write_go) begin
      aw_held <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      aw_word <= s_axi_awaddr[11:2];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      w_held <= 1'b0;
    end else if (s_axi_wvalid && s_axi_wready) begin
      w_held <= 1'b1;
    end else if (write_go) begin
      w_held <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_wvalid && s_axi_wready) begin
      w_low_byte <= s_axi_wdata[7:0];
      w_top_bit <= s_axi_wdata[31];
      w_low_strobe <= s_axi_wstrb[0];
      w_top_strobe <= s_axi_wstrb[3];
    end
  end

  // WRITE RESPONSE
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else if (write_go) begin
      bvalid <= 1'b1;
      s_axi_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axi_bready) begin
      bvalid <= 1'b0;
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      ctrl_predict_en <= 1'b1;
      ctrl_shadow_en <= 1'b1;
    end else if (write_go && aw_word == REG_CTRL && w_low_strobe) begin
      ctrl_predict_en <= w_low_byte[0];
      ctrl_shadow_en <= w_low_byte[1];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      trim <= 8'h80;
    end else if (write_go && aw_word == REG_TRIM && w_low_strobe) begin
      trim <= w_low_byte;
    end
  end

  // Held for one axi_clk cycle; the core side takes its first clk cycle.
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      status_clear_request <= 1'b0;
    end else begin
      status_clear_request <= write_go && aw_word == REG_STATUS && w_top_strobe && w_top_bit;
    end
  end

  // READ CHANNEL
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      ar_pending <= 1'b0;
    end else if (s_axi_arvalid && s_axi_arready) begin
      ar_pending <= 1'b1;
    end else begin
      ar_pending <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_arvalid && s_axi_arready) begin
      ar_word <= s_axi_araddr[11:2];
    end
  end

  // Counters and status are sampled straight from clk flops; axi_clk edges
  // fall on clk edges, so these paths are timed as one clk period.
  always_comb begin
    read_word = '0;
    read_mapped = 1'b1;
    case (ar_word)
      REG_ID: read_word = ID_VALUE;
      REG_CTRL: read_word = {30'd0, ctrl_shadow_en, ctrl_predict_en};
      REG_STATUS: read_word = status_word;
      REG_TRIM: read_word = {24'd0, trim};
      REG_LOOKUPS: read_word = core_rst ? '0 : lookups_count;
      REG_TAKEN: read_word = core_rst ? '0 : taken_count;
      REG_COMMITS: read_word = core_rst ? '0 : commits_count;
      REG_FLUSHES: read_word = core_rst ? '0 : flushes_count;
      REG_ALERTS: read_word = core_rst ? '0 : alerts_count;
      default: read_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      rvalid <= 1'b0;
      s_axi_rdata <= '0;
      s_axi_rresp <= RESP_OKAY;
    end else if (ar_pending) begin
      rvalid <= 1'b1;
      s_axi_rdata <= read_word;
      s_axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axi_rready) begin
      rvalid <= 1'b0;
    end
  end

  // STATUS AND ALERT (clk)
  assign status_word = core_rst ? 32'h0000_0002 : {alert_seen, 2'd0, st_sbtb_count, 2'd0, st_sbuf_count, 2'd0, st_outstanding, 6'd0, 1'b0, st_init_busy};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      alert_prev <= 1'b0;
    end else begin
      alert_prev <= alert;
    end
  end

  assign alert_rise = alert && !alert_prev;

  always_ff @(posedge clk) begin
    clear_request_prev <= status_clear_request;
  end

  assign alert_clear = status_clear_request && !clear_request_prev;

  // A new alert wins over a clear in the same cycle, so no event is lost.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      alert_seen <= 1'b0;
    end else if (alert) begin
      alert_seen <= 1'b1;
    end else if (alert_clear) begin
      alert_seen <= 1'b0;
    end
  end

  // EVENT COUNTERS (clk)
  bpu_clock_gate u_lookups_gate (
    .clk         (clk),
    .enable      (core_rst || ev_lookup),
    .test_enable (scan_en),
    .gclk        (lookups_clk)
  );

  always_ff @(posedge lookups_clk) begin
    if (core_rst) begin
      lookups_count <= '0;
    end else begin
      lookups_count <= lookups_count + 32'd1;
    end
  end

  bpu_clock_gate u_taken_gate (
    .clk         (clk),
    .enable      (core_rst || ev_taken),
    .test_enable (scan_en),
    .gclk        (taken_clk)
  );

  always_ff @(posedge taken_clk) begin
    if (core_rst) begin
      taken_count <= '0;
    end else begin
      taken_count <= taken_count + 32'd1;
    end
  end

  bpu_clock_gate u_commits_gate (
    .clk         (clk),
    .enable      (core_rst || ev_commit),
    .test_enable (scan_en),
    .gclk        (commits_clk)
  );

  always_ff @(posedge commits_clk) begin
    if (core_rst) begin
      commits_count <= '0;
    end else begin
      commits_count <= commits_count + 32'd1;
    end
  end

  bpu_clock_gate u_flushes_gate (
    .clk         (clk),
    .enable      (core_rst || ev_flush),
    .test_enable (scan_en),
    .gclk        (flushes_clk)
  );

  always_ff @(posedge flushes_clk) begin
    if (core_rst) begin
      flushes_count <= '0;
    end else begin
      flushes_count <= flushes_count + 32'd1;
    end
  end

  bpu_clock_gate u_alerts_gate (
    .clk         (clk),
    .enable      (core_rst || alert_rise),
    .test_enable (scan_en),
    .gclk        (alerts_clk)
  );

  always_ff @(posedge alerts_clk) begin
    if (core_rst) begin
      alerts_count <= '0;
    end else begin
      alerts_count <= alerts_count + 32'd1;
    end
  end

endmodule
