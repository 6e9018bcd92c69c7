// Weight window. A fetch or a write from the ring waits for a free cycle of the command bus and goes
// out as weight_read or weight_write. A fetch then collects the read chain for a fixed number of
// cycles. Each finished access flips window_done for the ring.
module ccal_window
  import ccal_tile_pkg::*;
  import ccal_top_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   request_valid,
  input  logic                   request_fetch,
  input  logic                   request_write,
  input  logic                   grant,
  input  logic [WEIGHT_BITS-1:0] chain_data,

  output logic                   want,
  output logic                   write_access,
  output logic                   idle,
  output logic                   window_done,
  output logic [WEIGHT_BITS-1:0] fetched
);

  localparam int COUNT_BITS = $clog2(FETCH_CYCLES + 1);

  typedef enum logic [1:0] {
    WINDOW_IDLE,
    WINDOW_WAIT,
    WINDOW_READ
  } window_state_t;

  window_state_t         state;
  logic [COUNT_BITS-1:0] count;
  logic                  read_end;

  assign want = state == WINDOW_WAIT;
  assign idle = state == WINDOW_IDLE;
  assign read_end = (state == WINDOW_READ) & (count == '0);

  // The ring keeps WIN_ADDR and the write data still while an access is pending, so the address
  // and data are taken from the request register rather than stored again here.
  always_ff @(posedge clk) begin
    if (reset)
      state <= WINDOW_IDLE;
    else if (idle & request_valid & (request_fetch | request_write))
      state <= WINDOW_WAIT;
    else if (want & grant & write_access)
      state <= WINDOW_IDLE;
    else if (want & grant)
      state <= WINDOW_READ;
    else if (read_end)
      state <= WINDOW_IDLE;
  end

  always_ff @(posedge clk) begin
    if (idle & request_valid)
      write_access <= request_write;
  end

  always_ff @(posedge clk) begin
    if (want & grant)
      count <= COUNT_BITS'(FETCH_CYCLES - 1);
    else if (count != '0)
      count <= count - 1'b1;
  end

  // Fetched weight
  always_ff @(posedge clk) begin
    if (reset)
      fetched <= '0;
    else if (want & grant & ~write_access)
      fetched <= '0;
    else if (state == WINDOW_READ)
      fetched <= fetched | chain_data;
  end

  always_ff @(posedge clk) begin
    if (reset)
      window_done <= 1'b0;
    else if ((want & grant & write_access) | read_end)
      window_done <= ~window_done;
  end

endmodule
