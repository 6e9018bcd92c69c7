// Readout merge. The eight tile pixels of a cycle form one beat when their valid and row-start flags
// agree. In correction, tiles that disagree on their pixel flags or on a captured or refused row
// start a recovery, which lets a correct row that every tile has loaded leave whole and then flushes
// the tiles and discards their pixels until they are empty again. Beats leave through a two-entry
// output stage, with the skid FIFO behind it, and pix_ready only reaches one register, so the stage
// learns of a take in the cycle after it. The merge also sets ctl_advance, allowing a pixel only
// while the beats held and the advances still in flight fit into the FIFO and the stage.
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

  localparam int CAPACITY = FIFO_DEPTH + 2;
  localparam int HELD_BITS = $clog2(CAPACITY + 1);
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
  logic                          ready_sampled;
  logic                          shown_valid;
  logic                          shown_entry;
  logic                          taken;
  logic                          read_entry;
  logic [1:0]                    stage_valid;
  logic [1:0]                    entry_valid;
  logic [1:0]                    entry_fill;
  logic                          stage_free;
  logic                          write_entry;
  logic                          bypass;
  logic                          push;
  logic                          pop;
  logic                          fill;
  logic [BEAT_BITS-1:0]          fill_data;
  logic                          stage_window;
  logic                          stage_clk;
  logic [BEAT_BITS-1:0]          stage_data [2];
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

  // The output interface block drives pix_ready late, so this register is its only load and every
  // decision below learns of a take one cycle late. It has no reset, which would put a gate in front
  // of its D pin, because shown_valid is reset and masks it.
  always_ff @(posedge clk) begin
    ready_sampled <= pix_ready;
  end

  // Beat shown in the last cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      shown_valid <= 1'b0;
      shown_entry <= 1'b0;
    end else begin
      shown_valid <= pix_valid;
      shown_entry <= read_entry;
    end
  end

  // Stage as it stands after the last take
  assign taken = ready_sampled & shown_valid;
  assign read_entry = shown_entry ^ taken;

  for (genvar e = 0; e < 2; e++) begin : g_valid
    assign entry_valid[e] = stage_valid[e] & ~(taken & (shown_entry == 1'(e)));
  end

  assign stage_free = ~&entry_valid;
  assign write_entry = read_entry ^ entry_valid[read_entry];

  // Bypass, push and pop
  assign take_window = stream & ~discarding;
  assign take = take_window & beat_valid;
  assign bypass = take & fifo_empty & stage_free;
  assign push = take & ~bypass;
  assign pop = stage_free & ~fifo_empty;
  assign fill = bypass | pop;
  assign fill_data = fifo_empty ? pixel : head;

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

  // Output stage entries
  // As in the FIFO, the gate opens whenever a beat can come or the FIFO can be read, and the tiles'
  // flags and the sampled pix_ready pick the entry and its data at the D pins.
  assign stage_window = take_window | ~fifo_empty;

  ccal_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (stage_window),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  for (genvar e = 0; e < 2; e++) begin : g_entry
    assign entry_fill[e] = fill & (write_entry == 1'(e));

    always_ff @(posedge clk) begin
      if (reset)
        stage_valid[e] <= 1'b0;
      else
        stage_valid[e] <= entry_valid[e] | entry_fill[e];
    end

    always_ff @(posedge stage_clk) begin
      if (entry_fill[e])
        stage_data[e] <= fill_data;
    end
  end

  // Stream outputs
  // The synchronizer asserts the core reset with the pin, so pix_valid falls at once
  assign pix_data = stage_data[read_entry];
  assign pix_valid = entry_valid[read_entry] & ~reset;

  assign empty = fifo_empty & ~|entry_valid;

  // Advance credit
  // Takes are not counted as room until the stage has seen them, and the advance being set is not
  // in the count yet, so the count stops one short of the FIFO and the stage together.
  assign held = HELD_BITS'(fifo_count) + HELD_BITS'(entry_valid[0]) + HELD_BITS'(entry_valid[1]);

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
      advance <= outstanding < OUTSTANDING_BITS'(CAPACITY);
  end

  always_ff @(posedge clk) begin
    if (reset)
      advance_history <= '0;
    else
      advance_history <= {advance_history[ADVANCE_WINDOW-3:0], advance};
  end

endmodule
