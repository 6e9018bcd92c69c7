// Sklansky prefix adder with carry in
module ccal_tile_prefix_adder #(
  parameter int WIDTH = 20
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0]             half_sum;
  logic [LEVELS:0][WIDTH-1:0]   group_generate;
  logic [LEVELS-1:0][WIDTH-1:0] group_propagate;

  // Bit 0 absorbs the carry in, so every group generate is the carry out of its top bit
  assign half_sum = a ^ b;
  assign group_generate[0] = (a & b) | {{(WIDTH - 1){1'b0}}, half_sum[0] & carry_in};
  assign group_propagate[0] = half_sum;

  // At each level the upper half of every block of 2 * SPAN bits takes the group of the lower half
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      localparam int ROOT = ((i >> level) << level) - 1;

      if ((i >> level) % 2 == 0) begin : g_keep
        assign group_generate[level+1][i] = group_generate[level][i];
      end else begin : g_merge
        assign group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][ROOT]);
      end

      if (level + 1 < LEVELS) begin : g_span
        if ((i >> level) % 2 == 0) begin : g_keep
          assign group_propagate[level+1][i] = group_propagate[level][i];
        end else begin : g_merge
          assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][ROOT];
        end
      end
    end
  end

  assign sum = half_sum ^ {group_generate[LEVELS][WIDTH-2:0], carry_in};

endmodule
