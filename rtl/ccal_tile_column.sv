// One column slice of the tile. The capture register takes the raw code, or the self-test pattern,
// and the compress register holds the carry-save sum of the binary bits, the selected weights and a
// sixth addend. The adder result, clamped, feeds both the holding register (as a rounded pixel) and
// the weight registers (during an update). The accumulator collects raw - 2048 during calibration.
module ccal_tile_column
  import ccal_tile_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                                 clk,
  input  logic                                 scan_en,

  input  logic [CODE_BITS-1:0]                 raw_code,
  input  logic                                 capture_enable,
  input  logic                                 pattern_select,
  input  logic                                 pattern_phase,

  input  logic                                 compress_enable,
  input  logic                                 update_active,
  input  logic [MSB_BITS-2:0]                  update_code,

  input  logic                                 accumulate_row,
  input  logic                                 accumulate_clear,
  input  logic                                 accumulate_start,
  input  logic                                 accumulate_subtract,

  input  logic                                 hold_enable,

  input  logic                                 weight_load_all,
  input  logic                                 weight_reset,
  input  logic                                 weight_toggle,
  input  logic                                 weight_update,
  input  logic                                 weight_write,
  input  logic [MSB_BITS-1:0]                  weight_select,
  input  logic [WEIGHT_BITS-1:0]               write_data,

  output logic [PIXEL_BITS-1:0]                holding,
  output logic [MSB_BITS-1:0][WEIGHT_BITS-1:0] weights
);

  localparam logic ODD_COLUMN = 1'(COLUMN % 2);

  logic                   capture_clk;
  logic [CODE_BITS-1:0]   pattern;
  logic [CODE_BITS-1:0]   capture_next;
  logic [CODE_BITS-1:0]   code;

  logic                   subtract;
  logic                   accumulate_enable;
  logic                   accumulate_clk;
  logic [ACC_BITS-1:0]    accumulator;
  logic [ACC_BITS-1:0]    difference;
  logic [ACC_BITS-1:0]    accumulate_addend;
  logic [ACC_BITS-1:0]    accumulate_sum;
  logic [ACC_BITS-1:0]    accumulate_next;

  logic                   compress_clk;
  logic [BINARY_BITS-1:0] binary_bits;
  logic [MSB_BITS-1:0]    msb_bits;
  logic [SUM_BITS-1:0]    sixth_addend;
  logic                   carry_fill;
  logic [SUM_BITS-1:0]    sum_next;
  logic [SUM_BITS-1:0]    carry_next;
  logic [SUM_BITS-1:0]    partial_sum;
  logic [SUM_BITS-1:0]    partial_carry;

  logic [SUM_BITS-1:0]    total;
  logic                   negative;
  logic                   overflow;
  logic [WEIGHT_BITS-1:0] clamped;
  logic                   hold_clk;

  logic [WEIGHT_BITS-1:0] column_data;

  // Capture
  assign pattern = (pattern_phase ^ ODD_COLUMN) ? PATTERN_HIGH : PATTERN_LOW;
  assign capture_next = pattern_select ? pattern : raw_code;

  ccal_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (capture_enable),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    code <= capture_next;
  end

  // Block direction. Every column keeps its own copy so that no broadcast sits in front of the
  // adder, and the copies are kept because synthesis would merge them into one.
  (* keep *)
  always_ff @(posedge clk) begin
    if (accumulate_start)
      subtract <= accumulate_subtract;
  end

  // Accumulator, raw - 2048 being the code with its MSB inverted
  assign difference = {{(ACC_BITS - CODE_BITS + 1){~code[CODE_BITS-1]}}, code[CODE_BITS-2:0]};
  assign accumulate_addend = difference ^ {ACC_BITS{subtract}};

  ccal_tile_prefix_adder #(.WIDTH(ACC_BITS)) u_accumulate_adder (
    .a       (accumulator),
    .b       (accumulate_addend),
    .carry_in(subtract),
    .sum     (accumulate_sum)
  );

  assign accumulate_next = accumulate_clear ? '0 : accumulate_sum;
  assign accumulate_enable = accumulate_clear | accumulate_row;

  ccal_clock_gate u_accumulate_gate (
    .clk        (clk),
    .enable     (accumulate_enable),
    .test_enable(scan_en),
    .gated_clk  (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    accumulator <= accumulate_next;
  end

  // Compress
  assign binary_bits = code[BINARY_BITS-1:0] | {BINARY_BITS{update_active}};
  assign msb_bits = update_active ? {1'b0, update_code} : code[CODE_BITS-1:BINARY_BITS];

  // An update adds round(acc / 4) as acc >>> 2 plus bit 1 of acc in the free carry slot
  assign sixth_addend = update_active ? {{(SUM_BITS - ACC_BITS + 2){accumulator[ACC_BITS-1]}}, accumulator[ACC_BITS-1:2]} : ROUND_ADDEND;
  assign carry_fill = update_active & accumulator[1];

  ccal_tile_compressor u_compressor (
    .binary_bits (binary_bits),
    .msb_bits    (msb_bits),
    .weights     (weights),
    .sixth_addend(sixth_addend),
    .carry_fill  (carry_fill),
    .sum         (sum_next),
    .carry       (carry_next)
  );

  ccal_clock_gate u_compress_gate (
    .clk        (clk),
    .enable     (compress_enable),
    .test_enable(scan_en),
    .gated_clk  (compress_clk)
  );

  always_ff @(posedge compress_clk) begin
    partial_sum <= sum_next;
    partial_carry <= carry_next;
  end

  // Add and clamp
  ccal_tile_prefix_adder #(.WIDTH(SUM_BITS)) u_adder (
    .a       (partial_sum),
    .b       (partial_carry),
    .carry_in(1'b0),
    .sum     (total)
  );

  assign negative = total[SUM_BITS-1];
  assign overflow = |total[SUM_BITS-2:WEIGHT_BITS];
  assign clamped = negative ? '0 : (overflow ? '1 : total[WEIGHT_BITS-1:0]);

  // Holding register, the pixel being the clamped sum without its two low bits
  ccal_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (hold_enable),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    holding <= clamped[WEIGHT_BITS-1:WEIGHT_BITS-PIXEL_BITS];
  end

  // Weights
  assign column_data = weight_update ? clamped : write_data;

  for (genvar j = 0; j < MSB_BITS; j++) begin : g_weight
    logic                   enable;
    logic                   weight_clk;
    logic [WEIGHT_BITS-1:0] source;
    logic [WEIGHT_BITS-1:0] weight_next;
    logic [WEIGHT_BITS-1:0] weight;

    assign enable = weight_load_all | (weight_select[j] & (weight_write | weight_update));
    assign source = weight_reset ? WEIGHT_NOMINAL[j*WEIGHT_BITS +: WEIGHT_BITS] : column_data;
    assign weight_next = weight_toggle ? ~weight : source;
    assign weights[j] = weight;

    ccal_clock_gate u_gate (
      .clk        (clk),
      .enable     (enable),
      .test_enable(scan_en),
      .gated_clk  (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
      weight <= weight_next;
    end
  end

endmodule
