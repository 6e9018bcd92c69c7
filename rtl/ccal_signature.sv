// Signature register, a 112-bit MISR over the beats of a self-test
module ccal_signature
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
  logic [BEAT_BITS-1:0] shifted;
  logic [BEAT_BITS-1:0] signature_next;

  // S times x modulo p(x), plus the beat
  assign shifted = {signature[BEAT_BITS-2:0], 1'b0} ^ (signature[BEAT_BITS-1] ? SIGNATURE_TAPS : '0);

  assign update = active & beat_valid;
  assign signature_next = (reset | clear) ? '0 : shifted ^ beat;

  ccal_clock_gate u_gate (
    .clk        (clk),
    .enable     (reset | clear | update),
    .test_enable(scan_en),
    .gated_clk  (signature_clk)
  );

  always_ff @(posedge signature_clk) begin
    signature <= signature_next;
  end

endmodule
