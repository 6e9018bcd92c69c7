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

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] group_generate [LEVELS+1];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];

  // The prefix tree is one procedure over whole-level vectors, because Icarus elaborates
  // a generate block of single-bit assigns per level far too slowly for the four-state check.
  always_comb begin
    half_sum = a ^ b;

    // Bit 0 absorbs the carry in, so every group generate is the carry out of its top bit
    group_generate[0] = (a & b) | {{(WIDTH - 1){1'b0}}, half_sum[0] & carry_in};
    group_propagate[0] = half_sum;

    // At each level the upper half of every block of 2 * span bits takes the group of the lower half
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if ((i >> level) % 2 == 0) begin
          group_generate[level+1][i] = group_generate[level][i];
          group_propagate[level+1][i] = group_propagate[level][i];
        end else begin
          group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][((i >> level) << level) - 1]);
          group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][((i >> level) << level) - 1];
        end
      end
    end

    sum = half_sum ^ {group_generate[LEVELS][WIDTH-2:0], carry_in};
  end

endmodule
