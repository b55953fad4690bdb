// Entry choice for a shadow write: key match, free entry or youngest-entry replacement.
module bpu_shadow_replace
  import bpu_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic               clk,
  input  logic               core_reset,
  input  logic [DEPTH-1:0]   entry_valid,
  input  logic [DEPTH-1:0]   entry_retired,
  input  id_t [DEPTH-1:0]    entry_id,
  input  logic [DEPTH-1:0]   entry_match,      // valid entry with the key of the request
  input  id_t                next,
  input  logic               request,
  input  id_t                request_id,
  output logic [DEPTH-1:0]   write_select
);

  // AGE AGAINST THE REQUEST
  // Age counts from the allocation pointer, so the youngest ID is next - 1.
  logic [DEPTH-1:0] younger;
  logic [DEPTH-1:0] same;
  id_t request_age;

  assign request_age = request_id - next;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      younger[e] = (entry_id[e] - next) > request_age;
      same[e] = entry_id[e] == request_id;
    end
  end

  // AGE ORDER OF THE ENTRIES
  // The pair bit of entries i < j is set when entry i ranks as younger than entry j, equal IDs going to the
  // lower entry. Each write refreshes the pairs of the written entry. The order of two unretired entries never
  // changes while both stay valid, because their IDs stay inside the window of outstanding IDs.
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

  function automatic int pair(input int low, input int high);
    pair = low * DEPTH - low * (low + 1) / 2 + high - low - 1;
  endfunction

  logic [PAIRS-1:0] beats;
  logic [DEPTH-1:0] unretired;
  logic [DEPTH-1:0] youngest;

  assign unretired = entry_valid & ~entry_retired;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      youngest[i] = unretired[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (j < i) begin
          youngest[i] = youngest[i] && (!unretired[j] || !beats[pair(j, i)]);
        end else if (j > i) begin
          youngest[i] = youngest[i] && (!unretired[j] || beats[pair(i, j)]);
        end
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : gen_row
    for (genvar j = i + 1; j < DEPTH; j++) begin : gen_pair
      always_ff @(posedge clk) begin
        if (write_select[i]) begin
          beats[pair(i, j)] <= !younger[j];
        end else if (write_select[j]) begin
          beats[pair(i, j)] <= younger[i] || same[i];
        end
      end
    end
  end

  // CHOICE
  logic match_any;
  logic free_any;
  logic [DEPTH-1:0] first_free;
  logic [DEPTH-1:0] choice;

  assign match_any = |entry_match;
  assign free_any = !(&entry_valid);

  assign first_free = ~entry_valid & (entry_valid + 1'b1);

  // A matching entry is kept only when it is unretired and strictly older than the request.
  always_comb begin
    if (match_any) begin
      choice = entry_match & (entry_retired | younger | same);
    end else if (free_any) begin
      choice = first_free;
    end else begin
      choice = youngest & younger;
    end
  end

  assign write_select = choice & {DEPTH{request}};

  // CHECKS
  // At most one entry holds a key
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) $onehot0(entry_match));

  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) $onehot0(write_select));

endmodule
