// Command stage under one tile
module ccal_broadcast
  import ccal_tile_pkg::*;
  import ccal_top_pkg::*;
#(
  parameter int TILE = 0
) (
  input  logic                   clk,
  input  command_t               command,

  output logic                   ctl_reset,
  output logic [1:0]             ctl_mode,
  output logic                   ctl_accept,
  output logic [2:0]             ctl_op,
  output logic [1:0]             ctl_bit,
  output logic                   ctl_select,
  output logic [COLUMN_BITS-1:0] ctl_column,
  output logic [WEIGHT_BITS-1:0] ctl_wdata,
  output logic [SWAP_BITS-1:0]   ctl_swap,
  output logic                   ctl_phase,
  output logic                   ctl_toggle,
  output logic                   ctl_advance,
  output logic                   ctl_flush
);

  // The eight stages hold the same values, and each must stay under its own tile, so synthesis is
  // told not to merge them.
  (* keep *)
  always_ff @(posedge clk) begin
    ctl_reset <= command.reset;
    ctl_mode <= command.mode;
    ctl_accept <= command.accept;
    ctl_op <= command.op;
    ctl_bit <= command.bit_index;
    ctl_select <= command.tile == TILE_BITS'(TILE);
    ctl_column <= command.column;
    ctl_wdata <= command.wdata;
    ctl_swap <= command.swap;
    ctl_phase <= command.phase;
    ctl_toggle <= command.toggle;
    ctl_advance <= command.advance;
    ctl_flush <= command.flush;
  end

endmodule
