// Sequencer. It owns the mode and drives the command register at the centre. A start request first
// stops the tiles from accepting rows and waits until the tiles and the merge are empty; only then
// does the mode change, and the return to correction works the same way. In calibration it steps
// the swap word, the settle waits and the accumulator commands through bits 8 to 11, and it gives
// free cycles of the command bus to the weight window.
module ccal_sequencer
  import ccal_tile_pkg::*;
  import ccal_top_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   status_reset,
  input  logic                   ring_reset,

  input  logic                   request_valid,
  input  request_t               request,

  input  logic [TILES-1:0]       status_empty,
  input  logic [TILES-1:0]       status_busy,
  input  logic [TILES-1:0]       status_row,
  input  logic [TILES-1:0]       status_drop,

  input  logic                   merge_empty,
  input  logic                   recovering,
  input  logic                   recovering_next,

  input  logic                   test_last,
  input  logic                   window_want,
  input  logic                   window_write,
  input  logic                   window_idle,

  output logic                   command_reset,
  output logic [1:0]             command_mode,
  output logic                   command_accept,
  output logic [2:0]             command_op,
  output logic [1:0]             command_bit,
  output logic [TILE_BITS-1:0]   command_tile,
  output logic [COLUMN_BITS-1:0] command_column,
  output logic [WEIGHT_BITS-1:0] command_wdata,
  output logic [SWAP_BITS-1:0]   command_swap,

  output logic                   tiles_empty,
  output logic                   row_all,
  output logic                   drop_seen,
  output logic                   skewed,
  output logic                   stream,
  output logic                   signature_active,
  output logic                   test_load,
  output logic                   test_start,
  output logic                   test_stop,
  output logic                   window_grant,

  output logic                   calibrating,
  output logic                   testing,
  output logic                   cal_done_event,
  output logic                   test_done_event,
  output logic                   cal_abort_event,
  output logic [15:0]            drops
);

  typedef enum logic [3:0] {
    IDLE,
    CAL_WAIT,
    SETTLE,
    CLEAR,
    ADD,
    SUB,
    UPDATE,
    BLOCK,
    CAL_RETURN,
    TEST_WAIT,
    TEST_RUN,
    TEST_RETURN
  } state_t;

  typedef enum logic [1:0] {
    BLOCK_ADD,
    BLOCK_SUB,
    BLOCK_UPDATE
  } block_t;

  // Synthesis keeps the declared encodings, so the final netlist's state registers match the RTL's
  (* fsm_encoding = "none" *) state_t state;
  state_t      state_next;
  (* fsm_encoding = "none" *) block_t block;
  block_t      block_next;
  logic [1:0]  bit_index;
  logic [1:0]  bit_next;
  logic        negative;
  logic        negative_next;
  logic        final_settle;
  logic        final_next;
  logic        aborted;

  logic        busy_seen;
  logic        row_seen;

  logic [2:0]  guard;
  logic        guard_load;
  logic [2:0]  guard_value;
  logic        guard_done;
  logic        command_free;
  logic        quiet;
  logic        leave;
  logic        return_quiet;
  logic        return_leave;

  logic [7:0]  settle_run;
  logic [7:0]  settle_left;
  logic        settle_load;
  logic [15:0] timeout_run;
  logic [23:0] timer;
  logic        timed_out;

  logic        take_cal;
  logic        take_test;
  logic        running;
  logic        abort;
  logic [2:0]  issue;
  logic        report_cal_done;
  logic        report_test_done;
  logic        report_cal_abort;

  logic        running_next;
  logic [WINDOW_ADDRESS_BITS-1:0] window_address;
  logic        accept_next;
  logic        calibrate_next;

  // Status register, tile outputs combined over all tiles
  always_ff @(posedge clk) begin
    tiles_empty <= &status_empty;
    busy_seen <= |status_busy;
    row_seen <= |status_row;
    row_all <= &status_row;
    drop_seen <= |status_drop;
    skewed <= (|status_row & ~&status_row) | (|status_drop & ~&status_drop);
  end

  // Guard against status that does not yet reflect the command register
  assign guard_done = guard == '0;
  assign command_free = guard_done & ~busy_seen;
  assign quiet = guard_done & tiles_empty & merge_empty & ~recovering & window_idle;

  // The return of an abandoned calibration does not wait for a weight access that waits for the bus while
  // a tile is busy: a block that the calibration left ends only once the tiles see correction, and the
  // access goes out after the return. With a tile busy the window gets no grant, so it cannot get one in
  // the cycle of the return either.
  assign return_quiet = guard_done & tiles_empty & merge_empty & ~recovering
                      & (window_idle | (aborted & window_want & busy_seen));

  // The end of an operation is reported only while the status crossing runs
  assign leave = quiet & ~ring_reset;
  assign return_leave = return_quiet & ~ring_reset;

  assign running = (state == SETTLE) | (state == CLEAR) | (state == ADD) | (state == SUB) | (state == UPDATE) | (state == BLOCK);
  assign timed_out = (timeout_run != '0) & (timer == '0);
  assign abort = running & (ring_reset | timed_out);

  assign take_cal = (state == IDLE) & request_valid & request.cal_start;
  assign take_test = (state == IDLE) & request_valid & request.test_start;

  // State machine
  always_comb begin
    state_next = state;
    block_next = block;
    bit_next = bit_index;
    negative_next = negative;
    final_next = final_settle;
    issue = OP_NONE;
    guard_load = 1'b0;
    guard_value = 3'(ACCEPT_GUARD);
    settle_load = 1'b0;
    test_start = 1'b0;
    report_cal_done = 1'b0;
    report_test_done = 1'b0;
    report_cal_abort = 1'b0;

    case (state)
      IDLE: begin
        if (take_cal) begin
          state_next = CAL_WAIT;
          guard_load = 1'b1;
        end else if (take_test) begin
          state_next = TEST_WAIT;
          guard_load = 1'b1;
        end
      end

      CAL_WAIT: begin
        if (aborted | ring_reset) begin
          if (leave) begin
            state_next = IDLE;
            report_cal_abort = 1'b1;
          end
        end else if (quiet) begin
          state_next = SETTLE;
          bit_next = 2'd0;
          negative_next = 1'b0;
          final_next = 1'b0;
          guard_load = 1'b1;
          guard_value = 3'(SWAP_GUARD);
          settle_load = 1'b1;
        end
      end

      SETTLE: begin
        if (guard_done & (settle_left == '0)) begin
          if (final_settle) begin
            state_next = CAL_RETURN;
            guard_load = 1'b1;
          end else if (negative) begin
            state_next = SUB;
          end else begin
            state_next = CLEAR;
          end
        end
      end

      // CLEAR, SUB and UPDATE follow a block that has ended or a settle wait, so the bus is free. A block
      // that an abandoned calibration left ends once the tiles see correction, and the start's guard and
      // the settle guard both outlast the status round trip.
      CLEAR: begin
        state_next = ADD;
        issue = OP_ACC_CLEAR;
      end

      ADD: begin
        state_next = BLOCK;
        block_next = BLOCK_ADD;
        issue = OP_ACC_ADD;
        guard_load = 1'b1;
        guard_value = 3'(BUSY_GUARD);
      end

      SUB: begin
        state_next = BLOCK;
        block_next = BLOCK_SUB;
        issue = OP_ACC_SUB;
        guard_load = 1'b1;
        guard_value = 3'(BUSY_GUARD);
      end

      UPDATE: begin
        state_next = BLOCK;
        block_next = BLOCK_UPDATE;
        issue = OP_WEIGHT_UPDATE;
        guard_load = 1'b1;
        guard_value = 3'(BUSY_GUARD);
      end

      BLOCK: begin
        if (command_free) begin
          case (block)
            BLOCK_ADD: begin
              state_next = SETTLE;
              negative_next = 1'b1;
              guard_load = 1'b1;
              guard_value = 3'(SWAP_GUARD);
              settle_load = 1'b1;
            end
            BLOCK_SUB: begin
              state_next = UPDATE;
            end
            default: begin
              state_next = SETTLE;
              negative_next = 1'b0;
              if (bit_index == 2'd3)
                final_next = 1'b1;
              else
                bit_next = bit_index + 1'b1;
              guard_load = 1'b1;
              guard_value = 3'(SWAP_GUARD);
              settle_load = 1'b1;
            end
          endcase
        end
      end

      CAL_RETURN: begin
        if (return_leave) begin
          state_next = IDLE;
          report_cal_done = ~aborted;
          report_cal_abort = aborted;
        end
      end

      TEST_WAIT: begin
        if (quiet) begin
          state_next = TEST_RUN;
          test_start = 1'b1;
        end
      end

      TEST_RUN: begin
        if (test_last) begin
          state_next = TEST_RETURN;
          guard_load = 1'b1;
        end
      end

      TEST_RETURN: begin
        if (leave) begin
          state_next = IDLE;
          report_test_done = 1'b1;
        end
      end

      default: state_next = IDLE;
    endcase

    // An abandoned calibration sets the swap word to 0 at once and drains
    if (abort) begin
      state_next = CAL_RETURN;
      issue = OP_NONE;
      guard_load = 1'b1;
      guard_value = 3'(ACCEPT_GUARD);
      settle_load = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      state <= IDLE;
    else
      state <= state_next;
  end

  always_ff @(posedge clk) begin
    block <= block_next;
    bit_index <= bit_next;
    negative <= negative_next;
    final_settle <= final_next;
  end

  always_ff @(posedge clk) begin
    if (take_cal)
      aborted <= 1'b0;
    else if (abort | ((state == CAL_WAIT) & ring_reset))
      aborted <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      guard <= '0;
    else if (guard_load)
      guard <= guard_value;
    else if (!guard_done)
      guard <= guard - 1'b1;
  end

  // Settings kept for the run
  always_ff @(posedge clk) begin
    if (take_cal) begin
      settle_run <= request.settle;
      timeout_run <= request.timeout;
    end
  end

  // Settle rows, counted once the status reflects the new swap word
  always_ff @(posedge clk) begin
    if (settle_load)
      settle_left <= settle_run;
    else if ((state == SETTLE) & guard_done & row_seen & (settle_left != '0))
      settle_left <= settle_left - 1'b1;
  end

  // Time-out, restarted by every row
  always_ff @(posedge clk) begin
    if ((state == CAL_WAIT) | row_seen)
      timer <= {timeout_run, 8'h00};
    else if (timer != '0)
      timer <= timer - 1'b1;
  end

  // Self-test control
  assign test_load = take_test;
  assign test_stop = (request_valid & request.test_stop) | ring_reset;

  // Weight window gets the bus when the sequencer leaves it free
  assign window_grant = window_want & command_free & (issue == OP_NONE) & (state != TEST_RUN) & (state != TEST_RETURN);

  // Command register
  assign running_next = (state_next == SETTLE) | (state_next == CLEAR) | (state_next == ADD) | (state_next == SUB) | (state_next == UPDATE) | (state_next == BLOCK);
  assign accept_next = (state_next == IDLE) | running_next;
  assign calibrate_next = running_next | (state_next == CAL_RETURN);

  always_ff @(posedge clk) begin
    command_reset <= reset;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      command_mode <= MODE_CORRECT;
      command_accept <= 1'b0;
      command_op <= OP_NONE;
      command_swap <= '0;
    end else begin
      command_mode <= (state_next == TEST_RUN) ? MODE_SELFTEST : (calibrate_next ? MODE_CALIBRATE : MODE_CORRECT);
      command_accept <= accept_next & ~recovering_next;
      command_op <= window_grant ? (window_write ? OP_WEIGHT_WRITE : OP_WEIGHT_READ) : issue;
      command_swap <= (running_next & ~final_next) ? SWAP_BITS'(1) << {bit_next, negative_next} : '0;
    end
  end

  assign window_address = request.window_address;

  always_ff @(posedge clk) begin
    command_bit <= window_grant ? window_address[1:0] : bit_next;
    command_tile <= window_address[WINDOW_ADDRESS_BITS-1 -: TILE_BITS];
    command_column <= window_address[2 +: COLUMN_BITS];
    command_wdata <= request.window_data;
  end

  // Routing of the tile pixels
  assign stream = (state == IDLE) | (state == CAL_WAIT) | (state == TEST_WAIT);
  assign signature_active = (state == TEST_RUN) | (state == TEST_RETURN);

  // Status for the ring
  assign calibrating = (state == CAL_WAIT) | running | (state == CAL_RETURN);
  assign testing = (state == TEST_WAIT) | (state == TEST_RUN) | (state == TEST_RETURN);

  always_ff @(posedge clk) begin
    if (status_reset) begin
      cal_done_event <= 1'b0;
      test_done_event <= 1'b0;
      cal_abort_event <= 1'b0;
    end else begin
      cal_done_event <= cal_done_event ^ report_cal_done;
      test_done_event <= test_done_event ^ report_test_done;
      cal_abort_event <= cal_abort_event ^ report_cal_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (status_reset)
      drops <= '0;
    else if (drop_seen & ~&drops)
      drops <= drops + 1'b1;
  end

endmodule
