// Weight read-back, from the command register to weight_rdata in one cycle
module ccal_tile_weight_read
  import ccal_tile_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     read,
  input  logic [COLUMNS-1:0]                       column_hot,
  input  logic [MSB_BITS-1:0]                      bit_hot,
  input  logic [COLUMNS*MSB_BITS*WEIGHT_BITS-1:0]  weights,
  output logic [WEIGHT_BITS-1:0]                   rdata
);

  localparam int WORDS = COLUMNS * MSB_BITS;

  logic [WORDS-1:0]                  word_select;
  logic [WEIGHT_BITS-1:0][WORDS-1:0] masked;
  logic [WEIGHT_BITS-1:0]            selected;

  // One-hot AND-OR, reduced bit by bit so that each bit is a balanced OR tree
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    assign word_select[w] = column_hot[w/MSB_BITS] & bit_hot[w%MSB_BITS];

    for (genvar b = 0; b < WEIGHT_BITS; b++) begin : g_bit
      assign masked[b][w] = weights[w*WEIGHT_BITS+b] & word_select[w];
    end
  end

  for (genvar b = 0; b < WEIGHT_BITS; b++) begin : g_reduce
    assign selected[b] = |masked[b];
  end

  always_ff @(posedge clk) begin
    if (read)
      rdata <= selected;
    else
      rdata <= '0;
  end

endmodule
