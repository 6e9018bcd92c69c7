package ccal_top_pkg;

  import ccal_tile_pkg::*;

  localparam int TILES = 8;
  localparam int TILE_BITS = 3;
  localparam int BEAT_BITS = TILES * PIXEL_BITS;
  localparam int SCAN_PORTS = 2 * SCAN_CHAINS + 1;
  localparam int WINDOW_ADDRESS_BITS = TILE_BITS + COLUMN_BITS + 2;

  // Register stage of the longer strip. Beyond 40 columns the far tiles' south pins are too far
  // from the centre for a pixel or status path to end in logic there, so the tile outputs are
  // registered at the centre first. The advance needs no stage of its own, since the broadcast
  // already registers it under every tile.
  localparam bit CENTRE_STAGE = COLUMNS > 40;
  localparam int EXTRA_CYCLES = int'(CENTRE_STAGE);

  // Skid FIFO behind the two-entry output stage, one entry more for each extra cycle of the round trip
  localparam int FIFO_DEPTH = 8 + EXTRA_CYCLES;

  // Cycles of the command register in which an advance may still be in flight. The round trip
  // through the command stage, the tile and back is 4, or 5 with the centre stage; we count one more.
  localparam int ADVANCE_WINDOW = 5 + EXTRA_CYCLES;

  // Cycles after a change in the command register before the status register reflects it
  localparam int ACCEPT_GUARD = 4 + int'(CENTRE_STAGE);
  localparam int SWAP_GUARD = 5 + int'(CENTRE_STAGE);
  localparam int BUSY_GUARD = 4 + int'(CENTRE_STAGE);

  // A fetch collects the read chain for this many cycles after the command register. The weight of
  // the farthest tile reaches the centre after 7 in both strips, since the read path has no new stage.
  localparam int FETCH_CYCLES = 10;

  // Self-test drains a row in one cycle per column
  localparam int DRAIN_CYCLES = COLUMNS;
  localparam int PAIR_CYCLES = 2 * COLUMNS;

  // MISR feedback of p(x) = x^112 + x^110 + x^69 + x^67 + 1
  localparam logic [BEAT_BITS-1:0] SIGNATURE_TAPS = (BEAT_BITS'(1) << 110) | (BEAT_BITS'(1) << 69) | (BEAT_BITS'(1) << 67) | BEAT_BITS'(1);

  // Ring register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_SETTLE = 8'h02;
  localparam logic [7:0] ADDRESS_TEST_PAIRS = 8'h03;
  localparam logic [7:0] ADDRESS_TIMEOUT = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h05;
  localparam logic [7:0] ADDRESS_DROPS = 8'h06;
  localparam logic [7:0] ADDRESS_ALIGN_ERRORS = 8'h07;
  localparam logic [7:0] ADDRESS_SIGNATURE = 8'h08;
  localparam logic [7:0] ADDRESS_WINDOW_ADDRESS = 8'h10;
  localparam logic [7:0] ADDRESS_WINDOW_DATA = 8'h11;
  localparam logic [7:0] ADDRESS_WINDOW_STATUS = 8'h12;

  localparam logic [7:0] ID_CODE = 8'hCC;

  // Reset values of the ring settings
  localparam logic [7:0] SETTLE_RESET = 8'h04;
  localparam logic [15:0] TEST_PAIRS_RESET = 16'h0010;
  localparam logic [15:0] TIMEOUT_RESET = 16'h1000;

  // Command register at the centre, copied under every tile
  typedef struct packed {
    logic                   reset;
    logic [1:0]             mode;
    logic                   accept;
    logic [2:0]             op;
    logic [1:0]             bit_index;
    logic [TILE_BITS-1:0]   tile;
    logic [COLUMN_BITS-1:0] column;
    logic [WEIGHT_BITS-1:0] wdata;
    logic [SWAP_BITS-1:0]   swap;
    logic                   phase;
    logic                   toggle;
    logic                   advance;
    logic                   flush;
  } command_t;

  // Request word, ring to core
  typedef struct packed {
    logic                           cal_start;
    logic                           test_start;
    logic                           test_stop;
    logic                           fetch;
    logic                           write;
    logic [1:0]                     number;
    logic [7:0]                     settle;
    logic [15:0]                    test_pairs;
    logic [15:0]                    timeout;
    logic [WINDOW_ADDRESS_BITS-1:0] window_address;
    logic [WEIGHT_BITS-1:0]         window_data;
  } request_t;

  // Status word, core to ring
  typedef struct packed {
    logic                   calibrating;
    logic                   testing;
    logic                   cal_done_event;
    logic                   test_done_event;
    logic                   cal_abort_event;
    logic [1:0]             echo;
    logic                   window_done;
    logic [WEIGHT_BITS-1:0] fetched;
    logic [15:0]            drops;
    logic [15:0]            align_errors;
    logic [BEAT_BITS-1:0]   signature;
  } status_t;

endpackage
