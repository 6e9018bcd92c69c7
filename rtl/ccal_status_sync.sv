// Status crossing from clk to ring_clk. The core end takes a snapshot and flips a toggle, the ring
// end copies the snapshot when the synchronized toggle changes and returns it as acknowledgement,
// and the core end takes the next snapshot as soon as the acknowledgement is back.
module ccal_status_sync
  import ccal_top_pkg::*;
(
  input  logic    clk,
  input  logic    reset,
  input  logic    scan_en,
  input  status_t status,

  input  logic    ring_clk,
  input  logic    ring_reset,
  output status_t copy
);

  status_t snapshot;
  logic    request;
  logic    acknowledge;
  logic    take;
  logic    snapshot_clk;
  logic    request_seen;
  logic    seen;
  logic    capture;
  logic    copy_clk;

  // Core end
  assign take = (acknowledge == request) & ~reset;

  always_ff @(posedge clk) begin
    if (reset)
      request <= 1'b0;
    else if (take)
      request <= ~request;
  end

  ccal_clock_gate u_snapshot_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= status;
  end

  ccal_sync u_acknowledge_sync (
    .clk     (clk),
    .data_in (seen),
    .data_out(acknowledge)
  );

  // Ring end, which in reset follows the toggle without copying
  ccal_sync u_request_sync (
    .clk     (ring_clk),
    .data_in (request),
    .data_out(request_seen)
  );

  always_ff @(posedge ring_clk) begin
    seen <= request_seen;
  end

  assign capture = (request_seen != seen) & ~ring_reset;

  ccal_clock_gate u_copy_gate (
    .clk        (ring_clk),
    .enable     (capture | ring_reset),
    .test_enable(scan_en),
    .gated_clk  (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (ring_reset)
      copy <= '0;
    else
      copy <= snapshot;
  end

endmodule
