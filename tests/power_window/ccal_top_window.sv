// Self-test state of every tile in the top bench, for make check-power-window
module ccal_top_window;
  import ccal_top_pkg::*;

  logic [TILES-1:0] testing;
  logic [TILES-1:0] toggling;
  logic [TILES-1:0] beating;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    assign testing[tile] = ccal_top_tb.dut.g_tile[tile].u_tile.ctl_mode == 2'd2;
    assign toggling[tile] = ccal_top_tb.dut.g_tile[tile].u_tile.ctl_toggle;
    assign beating[tile] = ccal_top_tb.dut.g_tile[tile].u_tile.pixel_valid;
  end

  // One line for every change, with the edge at which the tiles' pins took it
  logic [2*TILES-1:0] last_state = '0;
  logic beat_seen = 1'b0;

  always @(posedge ccal_top_tb.dut.clk) begin
    if ({testing, toggling} !== last_state)
      $display("WINDOW edge %0.1f testing %b toggling %b", $realtime, testing, toggling);
    if (testing != '1) beat_seen = 1'b0;
    else if (beating == '1 && !beat_seen) begin
      beat_seen = 1'b1;
      $display("WINDOW edge %0.1f first_beat", $realtime - ccal_top_tb.period_ns);
    end
    last_state = {testing, toggling};
  end
endmodule

bind ccal_top_tb ccal_top_window u_window();
