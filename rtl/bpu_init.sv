// Initialisation pass that clears every macro word after the core reset.
module bpu_init
  import bpu_pkg::*;
(
  input  logic       clk,
  input  logic       core_reset,
  output logic       busy,          // a word is written this cycle
  output logic [6:0] word,
  output logic       active,        // ports open this cycle
  output logic       active_next
);

  logic busy_next;

  assign busy_next = busy && (word != 7'(INIT_WORDS - 1));
  assign active_next = !core_reset && !busy_next;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      busy <= 1'b1;
      word <= '0;
      active <= 1'b0;
    end else begin
      busy <= busy_next;
      word <= word + {6'd0, busy};
      active <= active_next;
    end
  end

endmodule
