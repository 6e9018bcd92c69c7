// Columns of a tile: 40 in the released block, 48 in the derivative, whose build sets it
`ifndef CCAL_COLUMNS
`define CCAL_COLUMNS 40
`endif

package ccal_tile_pkg;

  // Columns served by one tile; the sizing parameter of the block (40 to 56 accepted)
  localparam int COLUMNS = `CCAL_COLUMNS;

  localparam int CODE_BITS = 12;
  localparam int WEIGHT_BITS = 16;
  localparam int PIXEL_BITS = 14;
  localparam int SUM_BITS = 20;
  localparam int ACC_BITS = 19;
  localparam int SCAN_CHAINS = 8;

  // Code fields and fixed-point layout
  localparam int MSB_BITS = 4;
  localparam int BINARY_BITS = CODE_BITS - MSB_BITS;
  localparam int FRACTION_BITS = 4;
  localparam int COLUMN_BITS = 6;
  localparam int SWAP_BITS = 2 * MSB_BITS;

  // Weight registers after reset, Q12.4 (W8 = 256.0 up to W11 = 2048.0)
  localparam logic [MSB_BITS*WEIGHT_BITS-1:0] WEIGHT_NOMINAL = {16'h8000, 16'h4000, 16'h2000, 16'h1000};

  // Self-test codes
  localparam logic [CODE_BITS-1:0] PATTERN_HIGH = 12'hAAA;
  localparam logic [CODE_BITS-1:0] PATTERN_LOW = 12'h555;

  // Half of a Q12.2 step in Q15.4, added to every row that is not a weight update
  localparam logic [SUM_BITS-1:0] ROUND_ADDEND = 20'd2;

  // Columns that share one registered weight enable; COLUMNS is a multiple of it
  localparam int GROUP_COLUMNS = 8;
  localparam int GROUPS = COLUMNS / GROUP_COLUMNS;

  // ctl_mode
  localparam logic [1:0] MODE_CORRECT = 2'd0;
  localparam logic [1:0] MODE_CALIBRATE = 2'd1;
  localparam logic [1:0] MODE_SELFTEST = 2'd2;

  // ctl_op, a one-cycle command
  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_ACC_CLEAR = 3'd1;
  localparam logic [2:0] OP_ACC_ADD = 3'd2;
  localparam logic [2:0] OP_ACC_SUB = 3'd3;
  localparam logic [2:0] OP_WEIGHT_UPDATE = 3'd4;
  localparam logic [2:0] OP_WEIGHT_WRITE = 3'd5;
  localparam logic [2:0] OP_WEIGHT_READ = 3'd6;

  // Conversions accumulated by one add or subtract block
  localparam int ACC_ROWS = 32;
  localparam int ACC_ROW_BITS = 5;

endpackage
