`timescale 1ns/1ps
// Four-state start of the block: every input unknown, then both resets, then no control output unknown
`ifndef CCAL_TOP
`define CCAL_TOP ccal_top
`endif
`define XPROP_NAME(name) `"name`"

module ccal_top_xprop_tb;
  import ccal_tile_pkg::*;
  import ccal_top_pkg::*;

  localparam string LEVEL = `XPROP_NAME(`CCAL_TOP);

  // Both resets at their minimum length, 4 ring_clk periods with both clocks running
  localparam real RESET_NS = 40.0;
  localparam int CHECK_CYCLES = 400;
  localparam int MAX_REPORTS = 20;

  logic                               clk;
  logic                               rst_n;
  logic [TILES*COLUMNS*CODE_BITS-1:0] raw_code;
  logic [TILES-1:0]                   raw_valid;
  logic [TILES*SWAP_BITS-1:0]         swap_ctl;
  logic [BEAT_BITS-1:0]               pix_data;
  logic                               pix_valid;
  logic                               pix_ready;
  logic                               ring_clk;
  logic                               ring_rst_n;
  logic [7:0]                         ring_in_data;
  logic                               ring_in_frame;
  logic [7:0]                         ring_out_data;
  logic                               ring_out_frame;
  logic                               scan_en;
  logic                               test_mode;
  logic [SCAN_PORTS-1:0]              scan_in;
  logic [SCAN_PORTS-1:0]              scan_out;

  int samples = 0;
  int unknowns = 0;

  `CCAL_TOP dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .raw_code      (raw_code),
    .raw_valid     (raw_valid),
    .swap_ctl      (swap_ctl),
    .pix_data      (pix_data),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  task automatic expect_known(string name, logic [63:0] value);
    if ((^value) === 1'bx) begin
      unknowns++;
      if (unknowns <= MAX_REPORTS)
        $display("xprop %s: %s is %0h at %0t ps", LEVEL, name, value, $time);
    end
  endtask

  // Clocks, free-running and unrelated
  initial begin
    #2;
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    #3;
    ring_clk = 1'b0;
    forever #5 ring_clk = ~ring_clk;
  end

  initial begin
    // Every input is unknown until here. scan_en and test_mode are static test pins and are tied low
    // with the resets.
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;

    // Both resets, with the row, stream and ring inputs still unknown
    #2;
    #(RESET_NS + 0.25);

    // Release between clock edges. The handshakes go idle; codes and ring data stay unknown.
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    raw_valid = '0;
    pix_ready = 1'b1;
    ring_in_frame = 1'b0;

    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      samples++;
      expect_known("pix_valid", 64'(pix_valid));
      expect_known("ring_out_frame", 64'(ring_out_frame));
      expect_known("swap_ctl", swap_ctl);
    end

    if (unknowns == 0)
      $display("XPROP %s PASS: 3 control outputs known at %0d samples after reset", LEVEL, samples);
    else
      $display("XPROP %s FAIL: %0d unknown control outputs in %0d samples after reset", LEVEL, unknowns, samples);
    $finish;
  end

endmodule
