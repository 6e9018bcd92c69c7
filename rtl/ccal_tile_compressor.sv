// Carry-save tree of the six addends of a column, three full-adder levels
module ccal_tile_compressor
  import ccal_tile_pkg::*;
(
  input  logic [BINARY_BITS-1:0]               binary_bits,
  input  logic [MSB_BITS-1:0]                  msb_bits,
  input  logic [MSB_BITS-1:0][WEIGHT_BITS-1:0] weights,
  input  logic [SUM_BITS-1:0]                  sixth_addend,
  input  logic                                 carry_fill,
  output logic [SUM_BITS-1:0]                  sum,
  output logic [SUM_BITS-1:0]                  carry
);

  logic [SUM_BITS-1:0]               binary_addend;
  logic [MSB_BITS-1:0][SUM_BITS-1:0] weight_addend;
  logic [SUM_BITS-1:0]               low_sum;
  logic [SUM_BITS-1:0]               low_carry;
  logic [SUM_BITS-1:0]               high_sum;
  logic [SUM_BITS-1:0]               high_carry;
  logic [SUM_BITS-1:0]               middle_sum;
  logic [SUM_BITS-1:0]               middle_carry;

  // Addends in Q15.4
  assign binary_addend = {{(SUM_BITS - BINARY_BITS - FRACTION_BITS){1'b0}}, binary_bits, {FRACTION_BITS{1'b0}}};

  for (genvar j = 0; j < MSB_BITS; j++) begin : g_select
    assign weight_addend[j] = {{(SUM_BITS - WEIGHT_BITS){1'b0}}, weights[j] & {WEIGHT_BITS{msb_bits[j]}}};
  end

  // Level 1
  ccal_tile_carry_save #(.WIDTH(SUM_BITS)) u_low (
    .a       (weight_addend[0]),
    .b       (weight_addend[1]),
    .c       (weight_addend[2]),
    .carry_in(1'b0),
    .sum     (low_sum),
    .carry   (low_carry)
  );

  ccal_tile_carry_save #(.WIDTH(SUM_BITS)) u_high (
    .a       (weight_addend[3]),
    .b       (sixth_addend),
    .c       (binary_addend),
    .carry_in(1'b0),
    .sum     (high_sum),
    .carry   (high_carry)
  );

  // Level 2
  ccal_tile_carry_save #(.WIDTH(SUM_BITS)) u_middle (
    .a       (low_sum),
    .b       (low_carry),
    .c       (high_sum),
    .carry_in(1'b0),
    .sum     (middle_sum),
    .carry   (middle_carry)
  );

  // Level 3, with the free carry bit 0 taking the rounding bit of an update
  ccal_tile_carry_save #(.WIDTH(SUM_BITS)) u_final (
    .a       (middle_sum),
    .b       (middle_carry),
    .c       (high_carry),
    .carry_in(carry_fill),
    .sum     (sum),
    .carry   (carry)
  );

endmodule
