`ifndef CCAL_TILE
`define CCAL_TILE ccal_tile
`endif

// Column calibration block: eight tiles along the north edge and the centre logic below them
// The derivative's build defines CCAL48 and names the block ccal48_top and its tile ccal48_tile
`ifdef CCAL48
module ccal48_top
`else
module ccal_top
`endif
  import ccal_tile_pkg::*;
  import ccal_top_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic [TILES*COLUMNS*CODE_BITS-1:0]   raw_code,
  input  logic [TILES-1:0]                     raw_valid,
  output logic [TILES*SWAP_BITS-1:0]           swap_ctl,

  output logic [BEAT_BITS-1:0]                 pix_data,
  output logic                                 pix_valid,
  input  logic                                 pix_ready,

  input  logic                                 ring_clk,
  input  logic                                 ring_rst_n,
  input  logic [7:0]                           ring_in_data,
  input  logic                                 ring_in_frame,
  output logic [7:0]                           ring_out_data,
  output logic                                 ring_out_frame,

  input  logic                                 scan_en,
  input  logic                                 test_mode,
  input  logic [SCAN_PORTS-1:0]                scan_in,
  output logic [SCAN_PORTS-1:0]                scan_out
);

  logic                           core_reset;
  logic                           ring_reset;
  logic                           core_reset_in_ring_n;
  logic                           ring_reset_in_core_n;
  logic                           core_reset_in_ring;
  logic                           ring_reset_in_core;
  logic                           core_link_reset;
  logic                           ring_link_reset;

  logic [7:0]                     access_address;
  logic                           access_write;
  logic [15:0]                    access_write_data;
  logic [15:0]                    access_read_data;
  logic                           access_read_error;
  logic                           access_write_error;

  logic                           send;
  logic                           send_cal_start;
  logic                           send_test_start;
  logic                           send_test_stop;
  logic                           send_fetch;
  logic                           send_write;
  logic [7:0]                     settle;
  logic [15:0]                    test_pairs;
  logic [15:0]                    timeout;
  logic [WINDOW_ADDRESS_BITS-1:0] window_address;
  logic [WEIGHT_BITS-1:0]         window_data;
  logic [1:0]                     request_number;

  logic                           request_valid;
  request_t                       request;
  logic [1:0]                     echo;
  status_t                        status;
  status_t                        status_copy;

  command_t                       command;
  logic                           tiles_empty;
  logic                           row_all;
  logic                           drop_seen;
  logic                           skewed;
  logic                           stream;
  logic                           signature_active;
  logic                           test_load;
  logic                           test_start;
  logic                           test_stop;
  logic                           test_last;
  logic                           window_want;
  logic                           window_write;
  logic                           window_idle;
  logic                           window_grant;
  logic                           window_done;
  logic [WEIGHT_BITS-1:0]         fetched;
  logic                           calibrating;
  logic                           testing;
  logic                           cal_done_event;
  logic                           test_done_event;
  logic                           cal_abort_event;
  logic [15:0]                    drops;

  logic                           merge_empty;
  logic                           recovering;
  logic                           recovering_next;
  logic                           beat_valid;
  logic [15:0]                    align_errors;
  logic [BEAT_BITS-1:0]           signature;

  logic [BEAT_BITS-1:0]           tile_pixel;
  logic [TILES-1:0]               tile_pixel_valid;
  logic [TILES-1:0]               tile_pixel_start;
  logic [TILES-1:0]               tile_empty;
  logic [TILES-1:0]               tile_busy;
  logic [TILES-1:0]               tile_row;
  logic [TILES-1:0]               tile_drop;
  logic [BEAT_BITS-1:0]           centre_pixel;
  logic [TILES-1:0]               centre_pixel_valid;
  logic [TILES-1:0]               centre_pixel_start;
  logic [TILES-1:0]               centre_empty;
  logic [TILES-1:0]               centre_busy;
  logic [TILES-1:0]               centre_row;
  logic [TILES-1:0]               centre_drop;
  logic [TILES-1:0][WEIGHT_BITS-1:0] read_chain;
  logic [WEIGHT_BITS-1:0]         chain_data;
  logic [TILES-1:0][SCAN_CHAINS-1:0] tile_scan_in;
  logic [TILES-1:0][SCAN_CHAINS-1:0] tile_scan_out;

  // Resets
  ccal_reset_sync u_core_reset_sync (
    .clk      (clk),
    .reset_n  (rst_n),
    .test_mode(test_mode),
    .reset    (core_reset)
  );

  ccal_reset_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .reset_n  (ring_rst_n),
    .test_mode(test_mode),
    .reset    (ring_reset)
  );

  ccal_sync u_core_reset_to_ring (
    .clk     (ring_clk),
    .data_in (rst_n),
    .data_out(core_reset_in_ring_n)
  );

  ccal_sync u_ring_reset_to_core (
    .clk     (clk),
    .data_in (ring_rst_n),
    .data_out(ring_reset_in_core_n)
  );

  assign core_reset_in_ring = ~core_reset_in_ring_n;
  assign ring_reset_in_core = ~ring_reset_in_core_n;

  // Both ends of every crossing stay in reset while either reset is asserted
  assign core_link_reset = core_reset | ring_reset_in_core;
  assign ring_link_reset = ring_reset | core_reset_in_ring;

  // Register ring
  ccal_ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .reset         (ring_reset),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .address       (access_address),
    .write         (access_write),
    .write_data    (access_write_data),
    .read_data     (access_read_data),
    .read_error    (access_read_error),
    .write_error   (access_write_error)
  );

  ccal_registers u_registers (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .link_reset     (ring_link_reset),
    .core_reset     (core_reset_in_ring),
    .address        (access_address),
    .write          (access_write),
    .write_data     (access_write_data),
    .read_data      (access_read_data),
    .read_error     (access_read_error),
    .write_error    (access_write_error),
    .copy           (status_copy),
    .number         (request_number),
    .send           (send),
    .send_cal_start (send_cal_start),
    .send_test_start(send_test_start),
    .send_test_stop (send_test_stop),
    .send_fetch     (send_fetch),
    .send_write     (send_write),
    .settle         (settle),
    .test_pairs     (test_pairs),
    .timeout        (timeout),
    .window_address (window_address),
    .window_data    (window_data)
  );

  // Crossings
  ccal_config_sync u_config_sync (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_link_reset),
    .send           (send),
    .send_cal_start (send_cal_start),
    .send_test_start(send_test_start),
    .send_test_stop (send_test_stop),
    .send_fetch     (send_fetch),
    .send_write     (send_write),
    .settle         (settle),
    .test_pairs     (test_pairs),
    .timeout        (timeout),
    .window_address (window_address),
    .window_data    (window_data),
    .number         (request_number),
    .clk            (clk),
    .reset          (core_link_reset),
    .scan_en        (scan_en),
    .request_valid  (request_valid),
    .request        (request),
    .echo           (echo)
  );

  assign status.calibrating = calibrating;
  assign status.testing = testing;
  assign status.cal_done_event = cal_done_event;
  assign status.test_done_event = test_done_event;
  assign status.cal_abort_event = cal_abort_event;
  assign status.echo = echo;
  assign status.window_done = window_done;
  assign status.fetched = fetched;
  assign status.drops = drops;
  assign status.align_errors = align_errors;
  assign status.signature = signature;

  ccal_status_sync u_status_sync (
    .clk       (clk),
    .reset     (core_link_reset),
    .scan_en   (scan_en),
    .status    (status),
    .ring_clk  (ring_clk),
    .ring_reset(ring_link_reset),
    .copy      (status_copy)
  );

  // Tile outputs at the centre
  // In the longer strip they are registered before any logic sees them, and the merge, the
  // signature and the status register all work one cycle behind the tile pins. The units select
  // their inputs in the port lists rather than through an assigned copy, because a copy renames the
  // nets of the 40-column netlist. The selects name the package, since Icarus reads an imported
  // name in a port expression as unknown.
  if (CENTRE_STAGE) begin : g_centre
    always_ff @(posedge clk) begin
      centre_pixel <= tile_pixel;
      centre_pixel_valid <= tile_pixel_valid;
      centre_pixel_start <= tile_pixel_start;
      centre_empty <= tile_empty;
      centre_busy <= tile_busy;
      centre_row <= tile_row;
      centre_drop <= tile_drop;
    end
  end

  // Core control
  ccal_sequencer u_sequencer (
    .clk             (clk),
    .reset           (core_reset),
    .status_reset    (core_link_reset),
    .ring_reset      (ring_reset_in_core),
    .request_valid   (request_valid),
    .request         (request),
    .status_empty    (ccal_top_pkg::CENTRE_STAGE ? centre_empty : tile_empty),
    .status_busy     (ccal_top_pkg::CENTRE_STAGE ? centre_busy : tile_busy),
    .status_row      (ccal_top_pkg::CENTRE_STAGE ? centre_row : tile_row),
    .status_drop     (ccal_top_pkg::CENTRE_STAGE ? centre_drop : tile_drop),
    .merge_empty     (merge_empty),
    .recovering      (recovering),
    .recovering_next (recovering_next),
    .test_last       (test_last),
    .window_want     (window_want),
    .window_write    (window_write),
    .window_idle     (window_idle),
    .command_reset   (command.reset),
    .command_mode    (command.mode),
    .command_accept  (command.accept),
    .command_op      (command.op),
    .command_bit     (command.bit_index),
    .command_tile    (command.tile),
    .command_column  (command.column),
    .command_wdata   (command.wdata),
    .command_swap    (command.swap),
    .tiles_empty     (tiles_empty),
    .row_all         (row_all),
    .drop_seen       (drop_seen),
    .skewed          (skewed),
    .stream          (stream),
    .signature_active(signature_active),
    .test_load       (test_load),
    .test_start      (test_start),
    .test_stop       (test_stop),
    .window_grant    (window_grant),
    .calibrating     (calibrating),
    .testing         (testing),
    .cal_done_event  (cal_done_event),
    .test_done_event (test_done_event),
    .cal_abort_event (cal_abort_event),
    .drops           (drops)
  );

  ccal_selftest u_selftest (
    .clk   (clk),
    .reset (core_reset),
    .load  (test_load),
    .pairs (request.test_pairs),
    .stop  (test_stop),
    .start (test_start),
    .toggle(command.toggle),
    .phase (command.phase),
    .last  (test_last)
  );

  ccal_window u_window (
    .clk          (clk),
    .reset        (core_link_reset),
    .request_valid(request_valid),
    .request_fetch(request.fetch),
    .request_write(request.write),
    .grant        (window_grant),
    .chain_data   (chain_data),
    .want         (window_want),
    .write_access (window_write),
    .idle         (window_idle),
    .window_done  (window_done),
    .fetched      (fetched)
  );

  // Readout
  ccal_merge u_merge (
    .clk            (clk),
    .reset          (core_reset),
    .counter_reset  (core_link_reset),
    .scan_en        (scan_en),
    .pixel          (ccal_top_pkg::CENTRE_STAGE ? centre_pixel : tile_pixel),
    .pixel_valid    (ccal_top_pkg::CENTRE_STAGE ? centre_pixel_valid : tile_pixel_valid),
    .pixel_start    (ccal_top_pkg::CENTRE_STAGE ? centre_pixel_start : tile_pixel_start),
    .tiles_empty    (tiles_empty),
    .row_all        (row_all),
    .drop_seen      (drop_seen),
    .skewed         (skewed),
    .stream         (stream),
    .pix_data       (pix_data),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .advance        (command.advance),
    .flush          (command.flush),
    .recovering     (recovering),
    .recovering_next(recovering_next),
    .empty          (merge_empty),
    .beat_valid     (beat_valid),
    .align_errors   (align_errors)
  );

  ccal_signature u_signature (
    .clk       (clk),
    .reset     (core_link_reset),
    .scan_en   (scan_en),
    .clear     (test_start),
    .active    (signature_active),
    .beat_valid(beat_valid),
    .beat      (ccal_top_pkg::CENTRE_STAGE ? centre_pixel : tile_pixel),
    .signature (signature)
  );

  // Weight read chains, west half and east half, meeting at the centre
  assign chain_data = read_chain[TILES/2-1] | read_chain[TILES/2];

  // Scan: tiles 0 to 3 form chains 0 to 7, tiles 4 to 7 chains 8 to 15
  for (genvar t = 0; t < TILES; t++) begin : g_scan
    if (t == 0) begin : g_west_head
      assign tile_scan_in[t] = scan_in[SCAN_CHAINS-1:0];
    end else if (t == TILES / 2) begin : g_east_head
      assign tile_scan_in[t] = scan_in[2*SCAN_CHAINS-1:SCAN_CHAINS];
    end else begin : g_link
      assign tile_scan_in[t] = tile_scan_out[t-1];
    end
  end

  assign scan_out[SCAN_CHAINS-1:0] = tile_scan_out[TILES/2-1];
  assign scan_out[2*SCAN_CHAINS-1:SCAN_CHAINS] = tile_scan_out[TILES-1];

  // The ring_clk chain is stitched after placement
  assign scan_out[SCAN_PORTS-1] = 1'b0;

  // Tiles with their command and read stages
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic                   ctl_reset;
    logic [1:0]             ctl_mode;
    logic                   ctl_accept;
    logic [2:0]             ctl_op;
    logic [1:0]             ctl_bit;
    logic                   ctl_select;
    logic [COLUMN_BITS-1:0] ctl_column;
    logic [WEIGHT_BITS-1:0] ctl_wdata;
    logic [SWAP_BITS-1:0]   ctl_swap;
    logic                   ctl_phase;
    logic                   ctl_toggle;
    logic                   ctl_advance;
    logic                   ctl_flush;
    logic [WEIGHT_BITS-1:0] weight_rdata;
    logic [WEIGHT_BITS-1:0] chain_in;

    ccal_broadcast #(
      .TILE(t)
    ) u_broadcast (
      .clk        (clk),
      .command    (command),
      .ctl_reset  (ctl_reset),
      .ctl_mode   (ctl_mode),
      .ctl_accept (ctl_accept),
      .ctl_op     (ctl_op),
      .ctl_bit    (ctl_bit),
      .ctl_select (ctl_select),
      .ctl_column (ctl_column),
      .ctl_wdata  (ctl_wdata),
      .ctl_swap   (ctl_swap),
      .ctl_phase  (ctl_phase),
      .ctl_toggle (ctl_toggle),
      .ctl_advance(ctl_advance),
      .ctl_flush  (ctl_flush)
    );

    `CCAL_TILE u_tile (
      .clk         (clk),
      .reset       (ctl_reset),
      .raw_code    (raw_code[t*COLUMNS*CODE_BITS +: COLUMNS*CODE_BITS]),
      .raw_valid   (raw_valid[t]),
      .swap_ctl    (swap_ctl[t*SWAP_BITS +: SWAP_BITS]),
      .ctl_mode    (ctl_mode),
      .ctl_accept  (ctl_accept),
      .ctl_op      (ctl_op),
      .ctl_bit     (ctl_bit),
      .ctl_select  (ctl_select),
      .ctl_column  (ctl_column),
      .ctl_wdata   (ctl_wdata),
      .ctl_swap    (ctl_swap),
      .ctl_phase   (ctl_phase),
      .ctl_toggle  (ctl_toggle),
      .ctl_advance (ctl_advance),
      .ctl_flush   (ctl_flush),
      .pixel       (tile_pixel[t*PIXEL_BITS +: PIXEL_BITS]),
      .pixel_valid (tile_pixel_valid[t]),
      .pixel_start (tile_pixel_start[t]),
      .status_empty(tile_empty[t]),
      .status_busy (tile_busy[t]),
      .status_row  (tile_row[t]),
      .status_drop (tile_drop[t]),
      .weight_rdata(weight_rdata),
      .scan_en     (scan_en),
      .scan_in     (tile_scan_in[t]),
      .scan_out    (tile_scan_out[t])
    );

    // The chains run towards the centre from both ends
    if (t == 0 || t == TILES - 1) begin : g_chain_end
      assign chain_in = '0;
    end else if (t < TILES / 2) begin : g_chain_west
      assign chain_in = read_chain[t-1];
    end else begin : g_chain_east
      assign chain_in = read_chain[t+1];
    end

    ccal_read_chain u_read_chain (
      .clk         (clk),
      .weight_rdata(weight_rdata),
      .chain_in    (chain_in),
      .chain_out   (read_chain[t])
    );
  end

endmodule
