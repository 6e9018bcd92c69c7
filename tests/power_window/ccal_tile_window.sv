// Self-test state of the tile in the tile bench, for make check-power-window
module ccal_tile_window;
  logic testing;
  logic toggling;
  logic beat_seen = 1'b0;
  logic [1:0] last_state = '0;

  assign testing = ccal_tile_tb.dut.ctl_mode == 2'd2 && !ccal_tile_tb.dut.reset;
  assign toggling = ccal_tile_tb.dut.ctl_toggle;

  always @(posedge ccal_tile_tb.dut.clk) begin
    if ({testing, toggling} !== last_state)
      $display("WINDOW edge %0.1f testing %b toggling %b", $realtime, testing, toggling);
    if (!testing) beat_seen = 1'b0;
    else if (ccal_tile_tb.dut.pixel_valid === 1'b1 && !beat_seen) begin
      beat_seen = 1'b1;
      $display("WINDOW edge %0.1f first_beat", $realtime - ccal_tile_tb.period_ns);
    end
    last_state = {testing, toggling};
  end
endmodule

bind ccal_tile_tb ccal_tile_window u_window();
