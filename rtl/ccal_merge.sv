// Readout merge. The eight tile pixels of a cycle form one beat when their valid and row-start flags
// agree. In correction, tiles that disagree on their pixel flags or on a captured or refused row
// start a recovery, which lets a correct row that every tile has loaded leave whole and then flushes
// the tiles and discards their pixels until they are empty again. A beat goes straight into the
// output register when the FIFO is empty and into the skid FIFO otherwise. The merge also sets
// ctl_advance, allowing a pixel only while the beats held and the advances still in flight fit into
// the FIFO and the output register.
module ccal_merge
  import ccal_tile_pkg::*;
  import ccal_top_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 counter_reset,
  input  logic                 scan_en,

  input  logic [BEAT_BITS-1:0] pixel,
  input  logic [TILES-1:0]     pixel_valid,
  input  logic [TILES-1:0]     pixel_start,
  input  logic                 tiles_empty,
  input  logic                 row_all,
  input  logic                 drop_seen,
  input  logic                 skewed,
  input  logic                 stream,

  output logic [BEAT_BITS-1:0] pix_data,
  output logic                 pix_valid,
  input  logic                 pix_ready,

  output logic                 advance,
  output logic                 flush,
  output logic                 recovering,
  output logic                 recovering_next,
  output logic                 empty,
  output logic                 beat_valid,
  output logic [15:0]          align_errors
);

  localparam int HELD_BITS = $clog2(FIFO_DEPTH + 2);
  localparam int OUTSTANDING_BITS = HELD_BITS + 1;

  logic                          all_valid;
  logic                          any_valid;
  logic                          all_start;
  logic                          no_start;
  logic                          agree;

  logic                          row_counted;
  logic                          row_loaded;
  logic [COLUMN_BITS-1:0]        owed;
  logic [COLUMN_BITS-1:0]        owed_next;

  logic                          misaligned;
  logic                          defer;
  logic                          discard_start;
  logic                          deferring;
  logic                          deferring_next;
  logic                          discarding;
  logic                          discarding_next;
  logic                          recovery_done;
  logic [2:0]                    recovery_guard;

  logic                          take_window;
  logic                          take;
  logic                          output_valid;
  logic                          output_read;
  logic                          bypass;
  logic                          push;
  logic                          pop;
  logic                          output_load;
  logic                          output_window;
  logic                          output_clk;
  logic [BEAT_BITS-1:0]          head;
  logic                          fifo_empty;
  logic [$clog2(FIFO_DEPTH + 1)-1:0] fifo_count;

  logic [ADVANCE_WINDOW-2:0]     advance_history;
  logic [HELD_BITS-1:0]          held;
  logic [OUTSTANDING_BITS-1:0]  in_flight;
  logic [OUTSTANDING_BITS-1:0]  outstanding;

  // Flag check
  assign all_valid = &pixel_valid;
  assign any_valid = |pixel_valid;
  assign all_start = &pixel_start;
  assign no_start = ~|pixel_start;
  assign agree = (all_valid | ~any_valid) & (all_start | no_start);
  assign beat_valid = agree & all_valid;

  // Beats still owed by the last row that every tile loaded. A row counts as loaded when all tiles
  // captured it and none dropped it in the next cycle of the status register. Its first beat can
  // reach the merge in that same cycle, so the count starts from the row length minus that beat.
  always_ff @(posedge clk) begin
    if (reset)
      row_counted <= 1'b0;
    else
      row_counted <= stream & ~recovering & row_all;
  end

  assign row_loaded = row_counted & ~drop_seen;
  assign owed_next = discarding ? '0 : (row_loaded ? COLUMN_BITS'(COLUMNS) : owed) - COLUMN_BITS'(take);

  always_ff @(posedge clk) begin
    if (reset)
      owed <= '0;
    else
      owed <= owed_next;
  end

  // Alignment recovery. Skew seen in the status register waits for the owed row to leave, because
  // the skewed row can only load behind it. Disagreeing pixel flags are discarded at once.
  assign misaligned = stream & ~recovering & (skewed | ~agree);
  assign defer = misaligned & agree & (owed_next != '0);
  assign discard_start = (misaligned & ~defer) | (deferring & (~agree | (owed_next == '0)));

  // The status register shows a tile empty only after its last pixel has passed, so no pixel can follow
  assign recovery_done = discarding & (recovery_guard == '0) & tiles_empty;

  assign deferring_next = defer | (deferring & ~discard_start);
  assign discarding_next = discard_start | (discarding & ~recovery_done);
  assign recovering = deferring | discarding;
  assign recovering_next = deferring_next | discarding_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      deferring <= 1'b0;
      discarding <= 1'b0;
    end else begin
      deferring <= deferring_next;
      discarding <= discarding_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      flush <= 1'b0;
    else
      flush <= discard_start;
  end

  always_ff @(posedge clk) begin
    if (reset)
      recovery_guard <= '0;
    else if (misaligned)
      recovery_guard <= 3'(ACCEPT_GUARD);
    else if (recovery_guard != '0)
      recovery_guard <= recovery_guard - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (counter_reset)
      align_errors <= '0;
    else if (misaligned & ~&align_errors)
      align_errors <= align_errors + 1'b1;
  end

  // Output register and FIFO
  assign take_window = stream & ~discarding;
  assign take = take_window & beat_valid;
  assign output_read = output_valid & pix_ready;
  assign bypass = take & fifo_empty & (~output_valid | output_read);
  assign push = take & ~bypass;
  assign pop = output_read & ~fifo_empty;
  assign output_load = bypass | pop;

  ccal_fifo #(
    .WIDTH(BEAT_BITS),
    .DEPTH(FIFO_DEPTH)
  ) u_fifo (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push_window(take_window),
    .push       (push),
    .push_data  (pixel),
    .pop        (pop),
    .head       (head),
    .empty      (fifo_empty),
    .count      (fifo_count)
  );

  always_ff @(posedge clk) begin
    if (reset)
      output_valid <= 1'b0;
    else
      output_valid <= output_load | (output_valid & ~output_read);
  end

  // As in the FIFO, the gate's enable leaves out the tiles' flags and pix_ready, which comes from the
  // output interface block late in the cycle, and output_load picks the data
  assign output_window = take_window | (output_valid & ~fifo_empty);

  ccal_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_window),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (output_load)
      pix_data <= fifo_empty ? pixel : head;
  end

  // The synchronizer asserts the core reset with the pin, so pix_valid falls at once
  assign pix_valid = output_valid & ~reset;

  assign empty = fifo_empty & ~output_valid;

  // Advance credit
  assign held = HELD_BITS'(fifo_count) + HELD_BITS'(output_valid);

  always_comb begin
    in_flight = OUTSTANDING_BITS'(advance);
    for (int i = 0; i < ADVANCE_WINDOW - 1; i++)
      in_flight = in_flight + OUTSTANDING_BITS'(advance_history[i]);
  end

  assign outstanding = OUTSTANDING_BITS'(held) + in_flight;

  always_ff @(posedge clk) begin
    if (reset)
      advance <= 1'b0;
    else
      advance <= outstanding <= OUTSTANDING_BITS'(FIFO_DEPTH);
  end

  always_ff @(posedge clk) begin
    if (reset)
      advance_history <= '0;
    else
      advance_history <= {advance_history[ADVANCE_WINDOW-3:0], advance};
  end

endmodule
