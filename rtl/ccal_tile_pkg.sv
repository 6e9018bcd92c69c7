package ccal_tile_pkg;

  // Columns served by one tile; the sizing parameter of the block (40 to 56 accepted)
  localparam int COLUMNS = 48;

  localparam int CODE_BITS = 12;
  localparam int WEIGHT_BITS = 16;
  localparam int PIXEL_BITS = 14;
  localparam int SUM_BITS = 20;
  localparam int ACC_BITS = 19;
  localparam int SCAN_CHAINS = 8;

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

endpackage
