// Weight read bus stage under one tile
module ccal_read_chain
  import ccal_tile_pkg::*;
(
  input  logic                   clk,
  input  logic [WEIGHT_BITS-1:0] weight_rdata,
  input  logic [WEIGHT_BITS-1:0] chain_in,
  output logic [WEIGHT_BITS-1:0] chain_out
);

  // Only the selected tile drives a nonzero word, so the stages simply OR
  always_ff @(posedge clk) begin
    chain_out <= weight_rdata | chain_in;
  end

endmodule
