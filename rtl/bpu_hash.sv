// Folded-history hash of one fetch block into table indices and tags.
module bpu_hash
  import bpu_pkg::*;
(
  input  block_t                              block,
  input  logic [HISTORY_BITS-1:0]             history,
  output logic [TABLES:1][INDEX_BITS-1:0]     tage_index_out,
  output logic [TABLES:1][TAG_BITS-1:0]       tage_tag_out,
  output logic [BTB_TAG_BITS-1:0]             btb_tag_out,
  output block_t                              block_next
);

  always_comb begin
    for (int t = 1; t <= TABLES; t++) begin
      tage_index_out[t] = tage_index(block[13:0], history, t);
      tage_tag_out[t] = tage_tag(block[17:0], history, t);
    end
  end

  assign btb_tag_out = btb_tag(block[42:8]);
  assign block_next = block + 43'd1;

endmodule
