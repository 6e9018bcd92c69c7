`timescale 1ns/1ps
// Four-state start of the tile: every input unknown, then reset, then no control output unknown
`ifndef CCAL_TILE
`define CCAL_TILE ccal_tile
`endif
`define XPROP_NAME(name) `"name`"

module ccal_tile_xprop_tb;
  import ccal_tile_pkg::*;

  localparam string LEVEL = `XPROP_NAME(`CCAL_TILE);

  // The tile needs reset high at two edges; the top holds it longer
  localparam int RESET_CYCLES = 2;
  localparam int CHECK_CYCLES = 300;
  localparam int MAX_REPORTS = 20;

  logic                         clk;
  logic                         reset;
  logic [COLUMNS*CODE_BITS-1:0] raw_code;
  logic                         raw_valid;
  logic [SWAP_BITS-1:0]         swap_ctl;
  logic [1:0]                   ctl_mode;
  logic                         ctl_accept;
  logic [2:0]                   ctl_op;
  logic [1:0]                   ctl_bit;
  logic                         ctl_select;
  logic [COLUMN_BITS-1:0]       ctl_column;
  logic [WEIGHT_BITS-1:0]       ctl_wdata;
  logic [SWAP_BITS-1:0]         ctl_swap;
  logic                         ctl_phase;
  logic                         ctl_toggle;
  logic                         ctl_advance;
  logic                         ctl_flush;
  logic [PIXEL_BITS-1:0]        pixel;
  logic                         pixel_valid;
  logic                         pixel_start;
  logic                         status_empty;
  logic                         status_busy;
  logic                         status_row;
  logic                         status_drop;
  logic [WEIGHT_BITS-1:0]       weight_rdata;
  logic                         scan_en;
  logic [SCAN_CHAINS-1:0]       scan_in;
  logic [SCAN_CHAINS-1:0]       scan_out;

  int samples = 0;
  int unknowns = 0;

  `CCAL_TILE dut (
    .clk         (clk),
    .reset       (reset),
    .raw_code    (raw_code),
    .raw_valid   (raw_valid),
    .swap_ctl    (swap_ctl),
    .ctl_mode    (ctl_mode),
    .ctl_accept  (ctl_accept),
    .ctl_op      (ctl_op),
    .ctl_bit     (ctl_bit),
    .ctl_select  (ctl_select),
    .ctl_column  (ctl_column),
    .ctl_wdata   (ctl_wdata),
    .ctl_swap    (ctl_swap),
    .ctl_phase   (ctl_phase),
    .ctl_toggle  (ctl_toggle),
    .ctl_advance (ctl_advance),
    .ctl_flush   (ctl_flush),
    .pixel       (pixel),
    .pixel_valid (pixel_valid),
    .pixel_start (pixel_start),
    .status_empty(status_empty),
    .status_busy (status_busy),
    .status_row  (status_row),
    .status_drop (status_drop),
    .weight_rdata(weight_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  task automatic expect_known(string name, logic [63:0] value);
    if ((^value) === 1'bx) begin
      unknowns++;
      if (unknowns <= MAX_REPORTS)
        $display("xprop %s: %s is %0h at %0t ps", LEVEL, name, value, $time);
    end
  endtask

  // Clock
  initial begin
    #2;
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    // Every input is unknown until here. scan_en is a static test pin and is tied low with reset.
    #1;
    reset = 1'b1;
    scan_en = 1'b0;

    // Reset at RESET_CYCLES rising edges, with the commands and row inputs still unknown
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);

    // Idle commands from the top; codes, weights, the column, the bit and the phase stay unknown
    reset = 1'b0;
    raw_valid = 1'b0;
    ctl_mode = MODE_CORRECT;
    ctl_accept = 1'b1;
    ctl_op = OP_NONE;
    ctl_select = 1'b0;
    ctl_swap = '0;
    ctl_toggle = 1'b0;
    ctl_advance = 1'b1;
    ctl_flush = 1'b0;

    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      samples++;
      expect_known("pixel_valid", 64'(pixel_valid));
      expect_known("pixel_start", 64'(pixel_start));
      expect_known("status_empty", 64'(status_empty));
      expect_known("status_busy", 64'(status_busy));
      expect_known("status_row", 64'(status_row));
      expect_known("status_drop", 64'(status_drop));
      expect_known("swap_ctl", 64'(swap_ctl));
      expect_known("weight_rdata", 64'(weight_rdata));
    end

    if (unknowns == 0)
      $display("XPROP %s PASS: 8 control outputs known at %0d samples after reset", LEVEL, samples);
    else
      $display("XPROP %s FAIL: %0d unknown control outputs in %0d samples after reset", LEVEL, unknowns, samples);
    $finish;
  end

endmodule
