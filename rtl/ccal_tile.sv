// Column calibration tile. Every input is registered at the edge that samples it: raw codes go
// straight into the column capture registers, the row flags and commands into small registers here.
// A row then takes the compress and add stages of its column, loads the holding registers and leaves
// through the serializer, four edges after it was sampled.
// The derivative's build defines CCAL48 and names the tile ccal48_tile, so that one chip database
// can hold both blocks
`ifdef CCAL48
module ccal48_tile
`else
module ccal_tile
`endif
  import ccal_tile_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,

  input  logic [COLUMNS*CODE_BITS-1:0]     raw_code,
  input  logic                             raw_valid,
  output logic [SWAP_BITS-1:0]             swap_ctl,

  input  logic [1:0]                       ctl_mode,
  input  logic                             ctl_accept,
  input  logic [2:0]                       ctl_op,
  input  logic [1:0]                       ctl_bit,
  input  logic                             ctl_select,
  input  logic [COLUMN_BITS-1:0]           ctl_column,
  input  logic [WEIGHT_BITS-1:0]           ctl_wdata,
  input  logic [SWAP_BITS-1:0]             ctl_swap,
  input  logic                             ctl_phase,
  input  logic                             ctl_toggle,
  input  logic                             ctl_advance,
  input  logic                             ctl_flush,

  output logic [PIXEL_BITS-1:0]            pixel,
  output logic                             pixel_valid,
  output logic                             pixel_start,
  output logic                             status_empty,
  output logic                             status_busy,
  output logic                             status_row,
  output logic                             status_drop,
  output logic [WEIGHT_BITS-1:0]           weight_rdata,

  input  logic                             scan_en,
  input  logic [SCAN_CHAINS-1:0]           scan_in,
  output logic [SCAN_CHAINS-1:0]           scan_out
);

  logic                                              in_reset;
  logic                                              advance;
  logic                                              flush;
  logic                                              mode_correct;

  logic                                              pattern_select;
  logic                                              capture_enable;
  logic                                              capture_raw;
  logic                                              capture_refused;
  logic                                              capture_pattern;

  logic                                              row_captured;
  logic                                              row_correct;
  logic                                              row_pattern;
  logic                                              row_refused;
  logic                                              compress_enable;

  logic                                              stage_correct;
  logic                                              stage_pattern;
  logic                                              stage_true;
  logic                                              stage_refused;
  logic                                              stage_held;

  logic                                              offer;
  logic                                              load;
  logic                                              serializer_held;

  logic                                              accumulate_row;
  logic [GROUPS-1:0]                                 accumulate_clear;
  logic                                              accumulate_start;
  logic                                              accumulate_subtract;
  logic                                              update_active;
  logic [GROUPS-1:0]                                 update_column;
  logic [GROUPS-1:0][MSB_BITS-2:0]                  update_code;
  logic                                              read_active;
  logic [COLUMNS-1:0]                                column_hot;
  logic [MSB_BITS-1:0]                               bit_hot;
  logic                                              complemented;

  logic [GROUPS-1:0]                                 group_load_all;
  logic [GROUPS-1:0]                                 group_reset;
  logic [GROUPS-1:0]                                 group_toggle;
  logic [GROUPS-1:0]                                 group_update;
  logic [GROUPS-1:0][MSB_BITS-1:0]                   group_select;
  logic [GROUPS-1:0][GROUP_COLUMNS-1:0]              group_write;
  logic [WEIGHT_BITS-1:0]                            write_data;

  logic [COLUMNS-1:0][PIXEL_BITS-1:0]                holding;
  logic [COLUMNS-1:0][MSB_BITS-1:0][WEIGHT_BITS-1:0] weights;

  // Pin registers
  assign pattern_select = ctl_mode == MODE_SELFTEST;
  assign capture_enable = raw_valid | pattern_select;

  always_ff @(posedge clk) begin
    in_reset <= reset;
    advance <= ctl_advance;
    flush <= ctl_flush;
    mode_correct <= ctl_mode == MODE_CORRECT;
    capture_raw <= raw_valid & ctl_accept & ~pattern_select;
    capture_refused <= raw_valid & (~ctl_accept | pattern_select);
    capture_pattern <= pattern_select;
  end

  always_ff @(posedge clk) begin
    if (in_reset)
      swap_ctl <= '0;
    else
      swap_ctl <= ctl_swap;
  end

  // Capture stage
  assign row_captured = capture_raw & ~in_reset;
  assign row_correct = row_captured & mode_correct;
  assign row_pattern = capture_pattern & ~in_reset;
  assign row_refused = capture_refused & ~in_reset;

  // Calibration rows never reach the holding register, so they leave the compress register alone
  assign compress_enable = row_correct | row_pattern | update_active;

  // Compress stage
  always_ff @(posedge clk) begin
    stage_correct <= row_correct;
    stage_pattern <= row_pattern;
    stage_true <= ~complemented;
    stage_refused <= row_refused;
    stage_held <= row_captured | row_pattern;
  end

  // Add stage
  assign offer = stage_correct | (stage_pattern & stage_true);

  ccal_tile_serializer u_serializer (
    .clk        (clk),
    .reset      (in_reset),
    .advance    (advance),
    .flush      (flush),
    .offer      (offer),
    .holding    (holding),
    .load       (load),
    .held       (serializer_held),
    .pixel      (pixel),
    .pixel_valid(pixel_valid),
    .pixel_start(pixel_start)
  );

  // Status
  always_ff @(posedge clk) begin
    status_row <= row_captured;
    status_drop <= ~in_reset & (stage_refused | (stage_correct & ~load));
    status_empty <= in_reset | ~(row_captured | row_pattern | stage_held | serializer_held);
  end

  // Commands, with modes 1 and 3 both calibrating
  ccal_tile_command u_command (
    .clk                (clk),
    .reset              (in_reset),
    .row_captured       (row_captured),
    .reset_pin          (reset),
    .ctl_calibrate      (ctl_mode[0]),
    .ctl_op             (ctl_op),
    .ctl_bit            (ctl_bit),
    .ctl_select         (ctl_select),
    .ctl_column         (ctl_column),
    .ctl_wdata          (ctl_wdata),
    .ctl_toggle         (ctl_toggle),
    .busy               (status_busy),
    .accumulate_row     (accumulate_row),
    .accumulate_clear   (accumulate_clear),
    .accumulate_start   (accumulate_start),
    .accumulate_subtract(accumulate_subtract),
    .update_active      (update_active),
    .update_column      (update_column),
    .update_code        (update_code),
    .read_active        (read_active),
    .column_hot         (column_hot),
    .bit_hot            (bit_hot),
    .complemented       (complemented),
    .group_load_all     (group_load_all),
    .group_reset        (group_reset),
    .group_toggle       (group_toggle),
    .group_update       (group_update),
    .group_select       (group_select),
    .group_write        (group_write),
    .write_data         (write_data)
  );

  ccal_tile_weight_read u_weight_read (
    .clk       (clk),
    .read      (read_active),
    .column_hot(column_hot),
    .bit_hot   (bit_hot),
    .weights   (weights),
    .rdata     (weight_rdata)
  );

  // Column slices
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    localparam int GROUP = c / GROUP_COLUMNS;

    ccal_tile_column #(.COLUMN(c)) u_column (
      .clk                (clk),
      .scan_en            (scan_en),
      .raw_code           (raw_code[c*CODE_BITS +: CODE_BITS]),
      .capture_enable     (capture_enable),
      .pattern_select     (pattern_select),
      .pattern_phase      (ctl_phase),
      .compress_enable    (compress_enable),
      .update_active      (update_column[GROUP]),
      .update_code        (update_code[GROUP]),
      .accumulate_row     (accumulate_row),
      .accumulate_clear   (accumulate_clear[GROUP]),
      .accumulate_start   (accumulate_start),
      .accumulate_subtract(accumulate_subtract),
      .hold_enable        (load),
      .weight_load_all    (group_load_all[GROUP]),
      .weight_reset       (group_reset[GROUP]),
      .weight_toggle      (group_toggle[GROUP]),
      .weight_update      (group_update[GROUP]),
      .weight_write       (group_write[GROUP][c%GROUP_COLUMNS]),
      .weight_select      (group_select[GROUP]),
      .write_data         (write_data),
      .holding            (holding[c]),
      .weights            (weights[c])
    );
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
