// Signature register, a 112-bit MISR over the beats of a self-test
module ccal_signature
  import ccal_tile_pkg::*;
  import ccal_top_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 clear,
  input  logic                 active,
  input  logic                 beat_valid,
  input  logic [BEAT_BITS-1:0] beat,
  output logic [BEAT_BITS-1:0] signature
);

  logic                 update;
  logic                 signature_clk;
  logic [BEAT_BITS-1:0] injected;
  logic [BEAT_BITS-1:0] shifted;
  logic [BEAT_BITS-1:0] signature_next;

  // Each lane enters with its even bits in the low half and its odd bits in the high half. With the
  // bits in place, the self-test pixels 5460 and 10920 differ by one shift, which is exactly what the
  // MISR does to the signature, so each pair of beats would cancel.
  for (genvar t = 0; t < TILES; t++) begin : g_lane
    for (genvar b = 0; b < PIXEL_BITS; b++) begin : g_bit
      assign injected[t*PIXEL_BITS + (b % 2) * (PIXEL_BITS / 2) + b / 2] = beat[t*PIXEL_BITS + b];
    end
  end

  // S times x modulo p(x), plus the reordered beat
  assign shifted = {signature[BEAT_BITS-2:0], 1'b0} ^ (signature[BEAT_BITS-1] ? SIGNATURE_TAPS : '0);

  // The gate leaves out beat_valid, which comes late from the tiles' flags, and update picks the
  // next value at the registers' D pins
  assign update = active & beat_valid;
  assign signature_next = (reset | clear) ? '0 : update ? shifted ^ injected : signature;

  ccal_clock_gate u_gate (
    .clk        (clk),
    .enable     (reset | clear | active),
    .test_enable(scan_en),
    .gated_clk  (signature_clk)
  );

  always_ff @(posedge signature_clk) begin
    signature <= signature_next;
  end

endmodule
