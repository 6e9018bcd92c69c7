// Command decode of the tile. A command is registered at the pins and taken only outside reset and
// busy. Its weight part is registered once more as an enable for each group of 8 columns, so each
// group register drives at most 32 clock-gate enables. The module also counts the rows of an
// accumulation block, which ends with its 32nd row or when the tile leaves calibration mode, and keeps
// the flag that records whether the weights are complemented.
module ccal_tile_command
  import ccal_tile_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 row_captured,

  input  logic                                 reset_pin,
  input  logic                                 ctl_calibrate,

  input  logic [2:0]                           ctl_op,
  input  logic [1:0]                           ctl_bit,
  input  logic                                 ctl_select,
  input  logic [COLUMN_BITS-1:0]               ctl_column,
  input  logic [WEIGHT_BITS-1:0]               ctl_wdata,
  input  logic                                 ctl_toggle,

  output logic                                 busy,
  output logic                                 accumulate_row,
  output logic [GROUPS-1:0]                    accumulate_clear,
  output logic                                 accumulate_start,
  output logic                                 accumulate_subtract,
  output logic                                 update_active,
  output logic [GROUPS-1:0]                    update_column,
  output logic [GROUPS-1:0][MSB_BITS-2:0]      update_code,
  output logic                                 read_active,
  output logic [COLUMNS-1:0]                   column_hot,
  output logic [MSB_BITS-1:0]                  bit_hot,
  output logic                                 complemented,

  output logic [GROUPS-1:0]                    group_load_all,
  output logic [GROUPS-1:0]                    group_reset,
  output logic [GROUPS-1:0]                    group_toggle,
  output logic [GROUPS-1:0]                    group_update,
  output logic [GROUPS-1:0][MSB_BITS-1:0]      group_select,
  output logic [GROUPS-1:0][GROUP_COLUMNS-1:0] group_write,
  output logic [WEIGHT_BITS-1:0]               write_data
);

  logic                     weight_command;
  logic [2:0]               op;
  logic                     select;
  logic [WEIGHT_BITS-1:0]   wdata;
  logic                     toggle;

  logic                     accept;
  logic                     busy_next;
  logic                     update_now;
  logic                     add_now;
  logic                     subtract_now;
  logic                     write_now;
  logic                     toggle_now;

  logic                     calibrate;
  logic                     block_active;
  logic                     block_end;
  logic [ACC_ROW_BITS-1:0]  block_count;
  logic                     block_row;
  logic                     block_last;

  // Pin registers, with the column and weight index decoded to one-hot on the way in
  always_ff @(posedge clk) begin
    op <= ctl_op;
    select <= ctl_select;
    wdata <= ctl_wdata;
    toggle <= ctl_toggle;
    calibrate <= ctl_calibrate;
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column_hot
    always_ff @(posedge clk) begin
      column_hot[c] <= ctl_column == COLUMN_BITS'(c);
    end
  end

  // The weight index stays zero between weight commands, which keeps the read-back multiplexer
  // still while the weights toggle in self-test
  assign weight_command = (ctl_op == OP_WEIGHT_UPDATE) | (ctl_op == OP_WEIGHT_WRITE) | (ctl_op == OP_WEIGHT_READ);

  for (genvar j = 0; j < MSB_BITS; j++) begin : g_bit_hot
    always_ff @(posedge clk) begin
      bit_hot[j] <= weight_command & (ctl_bit == 2'(j));
    end
  end

  // Decode
  assign accept = ~reset & ~busy;
  assign add_now = accept & (op == OP_ACC_ADD);
  assign subtract_now = accept & (op == OP_ACC_SUB);
  assign write_now = accept & select & (op == OP_WEIGHT_WRITE);
  assign read_active = accept & select & (op == OP_WEIGHT_READ);

  // A weight command in the same cycle wins over the complement
  assign toggle_now = toggle & ~reset & ~write_now & ~update_active;

  // Accumulation block
  assign block_row = block_active & row_captured;
  assign block_last = block_row & (block_count == ACC_ROW_BITS'(ACC_ROWS - 1));
  assign accumulate_row = block_row;

  // A block that a calibration left behind ends as soon as the mode pins show correction or self-test,
  // so no command waits on rows that may never come
  assign block_end = block_last | ~calibrate;

  always_ff @(posedge clk) begin
    if (reset)
      block_active <= 1'b0;
    else if (add_now | subtract_now)
      block_active <= 1'b1;
    else if (block_end)
      block_active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (add_now | subtract_now)
      block_count <= '0;
    else if (block_row)
      block_count <= block_count + 1'b1;
  end

  // Each column keeps its own copy of the block direction
  assign accumulate_start = add_now | subtract_now;
  assign accumulate_subtract = subtract_now;

  // An update keeps the tile busy for the one cycle that its sum spends in the compress register
  assign busy_next = ~reset & (add_now | subtract_now | update_active | (block_active & ~block_end));

  always_ff @(posedge clk) begin
    busy <= busy_next;
  end

  // The update drives the compress stage of every column in the cycle after it is sampled, so it
  // is decoded at the pins, against reset and the busy state of that cycle, into one register per
  // group. An update of W(8+j) forces the MSBs below j to one.
  assign update_now = (ctl_op == OP_WEIGHT_UPDATE) & ctl_calibrate & ~reset_pin & ~busy_next;

  for (genvar g = 0; g < GROUPS; g++) begin : g_update
    (* keep *)
    always_ff @(posedge clk) begin
      update_column[g] <= update_now;
      update_code[g] <= update_now ? (MSB_BITS-1)'((MSB_BITS'(1) << ctl_bit) - MSB_BITS'(1)) : '0;
    end
  end

  // The clearing of the accumulators is decoded at the pins in the same way
  for (genvar g = 0; g < GROUPS; g++) begin : g_clear
    (* keep *)
    always_ff @(posedge clk) begin
      accumulate_clear[g] <= (ctl_op == OP_ACC_CLEAR) & ~reset_pin & ~busy_next;
    end
  end

  assign update_active = update_column[0];

  // Group enables. The copies are kept because synthesis would otherwise merge identical
  // registers into one net that drives all 160 weight gates.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    (* keep *)
    always_ff @(posedge clk) begin
      group_load_all[g] <= reset | toggle_now;
      group_reset[g] <= reset;
      group_toggle[g] <= toggle_now;
      group_update[g] <= update_active;
    end

    for (genvar j = 0; j < MSB_BITS; j++) begin : g_select
      (* keep *)
      always_ff @(posedge clk) begin
        group_select[g][j] <= (write_now | update_active) & bit_hot[j];
      end
    end

    for (genvar k = 0; k < GROUP_COLUMNS; k++) begin : g_write
      always_ff @(posedge clk) begin
        group_write[g][k] <= write_now & column_hot[g*GROUP_COLUMNS+k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_now)
      write_data <= wdata;
  end

  // Complement flag, changing at the same edge as the weights
  always_ff @(posedge clk) begin
    if (group_reset[0])
      complemented <= 1'b0;
    else if (group_toggle[0])
      complemented <= ~complemented;
  end

endmodule
