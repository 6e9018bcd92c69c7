// Request crossing from ring_clk to clk. The ring end holds the request word and flips the low bit
// of its request number, and the core end takes the whole word when the synchronized bit changes.
// The ring sends at most one request every 7 ring_clk cycles and the core takes it within 4 clk
// cycles, so the word never changes while it is taken.
module ccal_config_sync
  import ccal_tile_pkg::*;
  import ccal_top_pkg::*;
(
  input  logic                           ring_clk,
  input  logic                           ring_reset,
  input  logic                           send,
  input  logic                           send_cal_start,
  input  logic                           send_test_start,
  input  logic                           send_test_stop,
  input  logic                           send_fetch,
  input  logic                           send_write,
  input  logic [7:0]                     settle,
  input  logic [15:0]                    test_pairs,
  input  logic [15:0]                    timeout,
  input  logic [WINDOW_ADDRESS_BITS-1:0] window_address,
  input  logic [WEIGHT_BITS-1:0]         window_data,
  output logic [1:0]                     number,

  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,
  output logic                           request_valid,
  output request_t                       request,
  output logic [1:0]                     echo
);

  logic [4:0] held_bits;
  request_t   held;
  logic       toggle;
  logic       seen;
  logic       arrive;
  logic       capture_clk;

  // Ring end
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      number <= '0;
      held_bits <= '0;
    end else if (send) begin
      number <= number + 1'b1;
      held_bits <= {send_cal_start, send_test_start, send_test_stop, send_fetch, send_write};
    end
  end

  assign held.cal_start = held_bits[4];
  assign held.test_start = held_bits[3];
  assign held.test_stop = held_bits[2];
  assign held.fetch = held_bits[1];
  assign held.write = held_bits[0];
  assign held.number = number;
  assign held.settle = settle;
  assign held.test_pairs = test_pairs;
  assign held.timeout = timeout;
  assign held.window_address = window_address;
  assign held.window_data = window_data;

  // Core end
  ccal_sync u_toggle_sync (
    .clk     (clk),
    .data_in (number[0]),
    .data_out(toggle)
  );

  // In reset the core end follows the toggle without taking a request
  always_ff @(posedge clk) begin
    seen <= toggle;
  end

  assign arrive = (toggle != seen) & ~reset;

  ccal_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (arrive),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    request <= held;
  end

  always_ff @(posedge clk) begin
    if (reset)
      request_valid <= 1'b0;
    else
      request_valid <= arrive;
  end

  // Acknowledged in the cycle after the request was acted on
  always_ff @(posedge clk) begin
    if (reset)
      echo <= '0;
    else if (request_valid)
      echo <= request.number;
  end

endmodule
