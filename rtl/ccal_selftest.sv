// Self-test source. A run counts its cycles in pairs of drains and drives ctl_phase in the command
// register, with ctl_toggle following one cycle behind the run. A stop or a ring reset ends the run
// at the end of the pair in progress, so the weights always receive an even number of complements.
module ccal_selftest
  import ccal_top_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        load,
  input  logic [15:0] pairs,
  input  logic        stop,
  input  logic        start,

  output logic        toggle,
  output logic        phase,
  output logic        last
);

  localparam int POSITION_BITS = $clog2(PAIR_CYCLES);

  logic [POSITION_BITS-1:0] position;
  logic [POSITION_BITS-1:0] position_next;
  logic [15:0]              remaining;
  logic                     running;
  logic                     stop_pending;
  logic                     pair_end;
  logic                     running_next;

  // Pair count
  assign pair_end = running & (position == POSITION_BITS'(PAIR_CYCLES - 1));
  assign last = pair_end & (stop_pending | stop | (remaining == 16'd1));

  always_ff @(posedge clk) begin
    if (load)
      remaining <= pairs;
    else if (pair_end & (remaining != '0))
      remaining <= remaining - 1'b1;
  end

  // A stop that comes with its start still lets the run make one pair
  always_ff @(posedge clk) begin
    if (reset)
      stop_pending <= 1'b0;
    else if (load)
      stop_pending <= stop;
    else if (stop)
      stop_pending <= 1'b1;
  end

  // Position within the pair, as shown in the command register
  assign position_next = (start | pair_end) ? '0 : position + 1'b1;
  assign running_next = start | (running & ~last);

  always_ff @(posedge clk) begin
    if (start | running)
      position <= position_next;
  end

  always_ff @(posedge clk) begin
    if (reset)
      running <= 1'b0;
    else
      running <= running_next;
  end

  // Toggling starts one cycle after the first pattern row. Every even row then has true weights, so
  // each drain loads in the cycle in which the previous one ends.
  always_ff @(posedge clk) begin
    if (reset)
      toggle <= 1'b0;
    else
      toggle <= running;
  end

  // Row parity XOR drain parity
  always_ff @(posedge clk) begin
    if (reset)
      phase <= 1'b0;
    else
      phase <= running_next & (position_next[0] ^ (position_next >= POSITION_BITS'(DRAIN_CYCLES)));
  end

endmodule
