// Column serializer. A column counter walks a COLUMNS-to-1 multiplexer over the holding registers and
// emits one pixel for each cycle of ctl_advance. A new row may load at the edge that emits the last
// pixel of the previous one, so rows every COLUMNS cycles drain back to back.
module ccal_tile_serializer
  import ccal_tile_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                advance,
  input  logic                                flush,
  input  logic                                offer,
  input  logic [COLUMNS-1:0][PIXEL_BITS-1:0]  holding,
  output logic                                load,
  output logic                                held,
  output logic [PIXEL_BITS-1:0]               pixel,
  output logic                                pixel_valid,
  output logic                                pixel_start
);

  localparam logic [COLUMN_BITS-1:0] LAST_COLUMN = COLUMN_BITS'(COLUMNS - 1);

  logic [COLUMN_BITS-1:0] column;
  logic                   emit;
  logic                   last;

  assign emit = held & advance & ~flush & ~reset;
  assign last = emit & (column == LAST_COLUMN);
  assign load = offer & ~reset & (~held | last | flush);

  // Row state
  always_ff @(posedge clk) begin
    if (reset)
      held <= 1'b0;
    else if (load)
      held <= 1'b1;
    else if (last | flush)
      held <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (load)
      column <= '0;
    else if (emit)
      column <= column + 1'b1;
  end

  // Output register
  always_ff @(posedge clk) begin
    if (reset)
      pixel <= '0;
    else if (emit)
      pixel <= holding[column];
  end

  always_ff @(posedge clk) begin
    pixel_valid <= emit;
    pixel_start <= emit & (column == '0);
  end

endmodule
