// Divide-by-two gated clock for the AXI domain.
module bpu_clk_div (
  input  logic clk,
  input  logic core_rst,
  input  logic axi_rst_n,
  input  logic scan_mode,
  output logic axi_clk,
  output logic phase
);

  logic axi_rst_n_sync;
  logic axi_in_reset;
  logic axi_reset_pin;
  logic both_in_reset;
  logic gate_enable;

  // AXI RESET SEEN ON CLK
  bpu_sync u_axi_rst_sync (
    .clk (clk),
    .d   (axi_rst_n),
    .q   (axi_rst_n_sync)
  );

  // bypass term kept as its own gate, as in the top
  assign axi_reset_pin = scan_mode && !axi_rst_n;
  assign axi_in_reset = axi_reset_pin || (!scan_mode && !axi_rst_n_sync);

  // JOINT RESET
  // While both domains are in reset the phase is held at zero and the gate is
  // held open, so the AXI reset synchroniser keeps seeing edges and the phase
  // is known on release. Either reset alone leaves the divider running.
  assign both_in_reset = core_rst && axi_in_reset;

  // PHASE
  always_ff @(posedge clk) begin
    if (both_in_reset) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign gate_enable = phase || both_in_reset;

  // GATE
  // In scan mode the test enable holds the gate open, so axi_clk follows clk.
  bpu_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .gclk        (axi_clk)
  );

endmodule
