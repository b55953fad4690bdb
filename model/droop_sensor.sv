// Behavioural model of the droop sensor macro.
module droop_sensor (
  input  logic       clk,
  input  logic [7:0] trim,
  output logic       alert
);

  always_ff @(posedge clk) begin
    alert <= bpu_tb_pkg::droop_level > trim;
  end

endmodule
