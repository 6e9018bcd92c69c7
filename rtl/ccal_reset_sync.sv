// Reset synchronizer, asserted with the pin and released at the second clock edge
module ccal_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      stages <= '0;
    else
      stages <= {stages[0], 1'b1};
  end

  // Scan bypasses the flops, so reset follows the pin
  assign reset = test_mode ? ~reset_n : ~stages[1];

endmodule
