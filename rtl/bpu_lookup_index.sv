// Accept register, hash and the index registers that drive the macro read pins.
module bpu_lookup_index
  import bpu_pkg::*;
(
  input  logic                              clk,
  input  logic                              core_reset,
  input  logic                              flush_valid,
  input  logic                              accept,
  input  logic [47:2]                       fetch_address,
  input  logic                              fetch_redirect,
  input  id_t                               lookup_id,
  input  logic [HISTORY_BITS-1:0]           history,

  output logic                              read_valid,
  output logic [TABLES:1][INDEX_BITS-1:0]   tage_address,
  output logic [6:0]                        base_address,
  output logic [6:0]                        btb_address,
  output logic                              btb_half,
  output logic [TABLES:1][INDEX_BITS-1:0]   search_index,
  output block_t                            search_block,
  output logic [TABLES:1][TAG_BITS-1:0]     read_tage_tag,
  output logic [BTB_TAG_BITS-1:0]           read_btb_tag,
  output block_t                            read_block,
  output block_t                            read_block_next,
  output logic [2:0]                        read_offset,
  output logic                              read_redirect,
  output id_t                               read_id
);

  // ACCEPT REGISTER
  logic hash_valid;
  block_t hash_block;
  logic [2:0] hash_offset;
  logic hash_redirect;
  id_t hash_id;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= accept && !flush_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      hash_block <= fetch_address[47:5];
      hash_offset <= fetch_address[4:2];
      hash_redirect <= fetch_redirect;
      hash_id <= lookup_id;
    end
  end

  // HASH
  logic [TABLES:1][INDEX_BITS-1:0] hash_index;
  logic [TABLES:1][TAG_BITS-1:0] hash_tag;
  logic [BTB_TAG_BITS-1:0] hash_btb_tag;
  block_t hash_block_next;

  bpu_hash u_hash (
    .block          (hash_block),
    .history        (history),
    .tage_index_out (hash_index),
    .tage_tag_out   (hash_tag),
    .btb_tag_out    (hash_btb_tag),
    .block_next     (hash_block_next)
  );

  // INDEX REGISTERS
  // The macro address registers and the shadow search copies hold equal values. They are kept apart so
  // that each group of macros gets its own drivers.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= hash_valid && !flush_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hash_valid) begin
      tage_address <= hash_index;
      search_index <= hash_index;
      search_block <= hash_block;
      base_address <= hash_block[8:2];
      btb_address <= hash_block[6:0];
      btb_half <= hash_block[7];
      read_tage_tag <= hash_tag;
      read_btb_tag <= hash_btb_tag;
      read_block <= hash_block;
      read_block_next <= hash_block_next;
      read_offset <= hash_offset;
      read_redirect <= hash_redirect;
      read_id <= hash_id;
    end
  end

endmodule
