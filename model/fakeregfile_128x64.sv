// Behavioural model of the two-clock 128x64 register file macro.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];

  // READ PORT
  // Both ports update with nonblocking assignments, so a read and a write of one
  // word at the same edge return the old word whichever clock is seen first.
  // An unknown enable or address reads as unknown data and is reported as a
  // read of an unknown word.
  always_ff @(posedge rclk) begin
    if ($isunknown(ren_in)) begin
      rdata_out <= 'x;
      bpu_tb_pkg::sram_read($sformatf("%m"), bpu_tb_pkg::UNKNOWN_ADDRESS);
    end else if (ren_in) begin
      if ($isunknown(raddr_in)) begin
        rdata_out <= 'x;
        bpu_tb_pkg::sram_read($sformatf("%m"), bpu_tb_pkg::UNKNOWN_ADDRESS);
      end else begin
        rdata_out <= mem[raddr_in];
        bpu_tb_pkg::sram_read($sformatf("%m"), 32'(raddr_in));
      end
    end
  end

  // WRITE PORT
  // An unknown enable or address corrupts the masked bits of every word that
  // the address could name, as a real array would, and reports no write.
  function automatic logic address_may_match(logic [6:0] word, logic [6:0] address);
    logic match;
    match = 1'b1;
    for (int b = 0; b < 7; b++) begin
      if (!$isunknown(address[b]) && address[b] != word[b]) begin
        match = 1'b0;
      end
    end
    return match;
  endfunction

  always_ff @(posedge wclk) begin
    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
      for (int word = 0; word < 128; word++) begin
        if (address_may_match(7'(word), waddr_in)) begin
          mem[word] <= (mem[word] & ~wmask_in) | ({64{1'bx}} & wmask_in);
        end
      end
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      bpu_tb_pkg::sram_write($sformatf("%m"), 32'(waddr_in), wdata_in, wmask_in);
    end
  end

endmodule
