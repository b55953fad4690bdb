// Shift test of the gate-level netlist: every scan chain is flushed with its own pattern.
`timescale 1ns / 1ps

module bpu_scan_tb;

  `include "bpu_scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int  WALK_BITS = 64;                           // walking one, then walking zero
  localparam int  PATTERN_BITS = 2 * WALK_BITS + 256;       // compared at each scan_out
  localparam int  STREAM_BITS = CHAIN_MAX_LENGTH + PATTERN_BITS;
  localparam int  REPORT_LIMIT = 8;                         // mismatches printed per chain

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         axi_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         fetch_valid = 1'b0;
  logic [47:0]  fetch_addr = '0;
  logic         fetch_redirect = 1'b0;
  logic         fetch_ready;
  logic         pred_valid;
  logic         pred_taken;
  logic [2:0]   pred_slot;
  logic [47:0]  pred_target;
  logic [5:0]   pred_id;
  logic [63:0]  pred_meta;

  logic         exe_valid = 1'b0;
  logic [5:0]   exe_id = '0;
  logic [42:0]  exe_addr = '0;
  logic [2:0]   exe_slot = '0;
  logic         exe_cond = 1'b0;
  logic         exe_taken = 1'b0;
  logic [47:0]  exe_target = '0;

  logic         commit_valid = 1'b0;
  logic [5:0]   commit_id = '0;
  logic [42:0]  commit_addr = '0;
  logic [2:0]   commit_slot = '0;
  logic         commit_cond = 1'b0;
  logic         commit_taken = 1'b0;
  logic [47:0]  commit_target = '0;
  logic [63:0]  commit_meta = '0;
  logic         commit_branch = 1'b0;
  logic         commit_ready;

  logic         flush_valid = 1'b0;
  logic [5:0]   flush_id = '0;
  logic [2:0]   flush_slot = '0;
  logic         flush_taken = 1'b0;

  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic [2:0]   s_axi_awprot = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic [2:0]   s_axi_arprot = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_phase;
  logic         droop_alert;

  bpu dut (.*);

  always #(PERIOD_NS / 2) clk = ~clk;

  // PATTERNS
  // Each chain gets a walking one and a walking zero at its own offset, then
  // bits of its own xorshift generator. Past its pattern a chain shifts zeros.
  bit stream [CHAIN_COUNT][STREAM_BITS];

  function automatic int unsigned xorshift(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic void make_streams(int unsigned seed);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int unsigned state;
      int offset;
      state = seed ^ (32'h9e37_79b9 * (chain + 1));
      if (state == 0) state = 1;
      offset = (5 * chain + 3) % 16;
      for (int index = 0; index < STREAM_BITS; index++) begin
        if (index < WALK_BITS) begin
          stream[chain][index] = (index % 16) == offset;
        end else if (index < 2 * WALK_BITS) begin
          stream[chain][index] = (index % 16) != offset;
        end else begin
          state = xorshift(state);
          stream[chain][index] = state[31];
        end
      end
    end
  endfunction

  // SHIFT AND COMPARE
  // scan_in changes at the falling edge, and the bit shifted in before the
  // rising edge of cycle n leaves scan_out[i] in cycle n + CHAIN_LENGTH[i],
  // inverted when the chain has an odd number of inversions.
  int unsigned seed = 1;
  int mismatches [CHAIN_COUNT];
  int compared [CHAIN_COUNT];
  int total_mismatches = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    make_streams(seed);
    $display("BENCH scan shift: %0d chains, up to %0d flops, %0d bits compared per chain, seed %0d",
             CHAIN_COUNT, CHAIN_MAX_LENGTH, PATTERN_BITS, seed);

    for (int cycle = 0; cycle < STREAM_BITS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int index;
        logic expected;
        index = cycle - CHAIN_LENGTH[chain];
        if (index >= 0 && index < PATTERN_BITS) begin
          expected = stream[chain][index] ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT) begin
              $display("BENCH FAIL chain %0d cycle %0d: scan_out %b, expected %b (bit %0d shifted in)",
                       chain, cycle, scan_out[chain], expected, index);
            end
          end
        end
        scan_in[chain] = cycle < CHAIN_LENGTH[chain] + PATTERN_BITS ? stream[chain][cycle] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("BENCH chain %0d: length %0d, inverts %0d, %0d bits compared, %0d mismatches",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain], compared[chain], mismatches[chain]);
      total_mismatches += mismatches[chain];
      if (compared[chain] != PATTERN_BITS) begin
        $error("BENCH FAIL chain %0d: %0d bits compared, %0d expected", chain, compared[chain], PATTERN_BITS);
        total_mismatches++;
      end
    end
    if (total_mismatches != 0) begin
      $error("BENCH FAIL %0d mismatches at scan_out", total_mismatches);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #((STREAM_BITS + 10) * PERIOD_NS);
    $error("BENCH FAIL watchdog: the shift did not finish");
    $finish;
  end

endmodule
