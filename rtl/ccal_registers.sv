// Ring register file. It holds the settings and the sticky flags, and it shows the core through the
// status copy plus the starts that the copy does not reflect yet. Every refusal is decided here at
// byte 4 from that view, which is never less busy than the core, because the core only becomes busy
// through a start that the ring sent.
module ccal_registers
  import ccal_tile_pkg::*;
  import ccal_top_pkg::*;
(
  input  logic                           ring_clk,
  input  logic                           ring_reset,
  input  logic                           link_reset,
  input  logic                           core_reset,

  input  logic [7:0]                     address,
  input  logic                           write,
  input  logic [15:0]                    write_data,
  output logic [15:0]                    read_data,
  output logic                           read_error,
  output logic                           write_error,

  input  status_t                        copy,
  input  logic [1:0]                     number,
  output logic                           send,
  output logic                           send_cal_start,
  output logic                           send_test_start,
  output logic                           send_test_stop,
  output logic                           send_fetch,
  output logic                           send_write,
  output logic [7:0]                     settle,
  output logic [15:0]                    test_pairs,
  output logic [15:0]                    timeout,
  output logic [WINDOW_ADDRESS_BITS-1:0] window_address,
  output logic [WEIGHT_BITS-1:0]         window_data
);

  logic        cal_done;
  logic        test_done;
  logic        cal_abort;
  logic        refused;
  logic        cal_pending;
  logic        test_pending;
  logic        window_sent;
  logic [2:0]  events_seen;
  logic [2:0]  events_new;

  logic        reflected;
  logic        calibrating;
  logic        testing;
  logic        busy;
  logic        pending;
  logic [7:0]  status_bits;
  logic [BEAT_BITS-1:0] signature;

  logic        to_control;
  logic        to_settle;
  logic        to_test_pairs;
  logic        to_timeout;
  logic        to_window_address;
  logic        to_window_data;
  logic        mapped;
  logic        writable;

  logic        both_starts;
  logic        clear;
  logic        refuse;
  logic        window_free;

  // View of the core
  assign reflected = copy.echo == number;
  assign calibrating = copy.calibrating | cal_pending;
  assign testing = copy.testing | test_pending;
  assign busy = calibrating | testing;
  assign pending = window_sent ^ copy.window_done;

  // An event shows in the same read as the copy that carries it
  assign events_new = {copy.cal_done_event, copy.test_done_event, copy.cal_abort_event} ^ events_seen;
  assign status_bits = {core_reset, testing, calibrating, refused, cal_abort | events_new[0], test_done | events_new[1], cal_done | events_new[2], busy};

  // Address decode
  assign mapped = (address <= ADDRESS_SIGNATURE + 8'd6) | ((address >= ADDRESS_WINDOW_ADDRESS) & (address <= ADDRESS_WINDOW_STATUS));
  assign to_control = address == ADDRESS_CONTROL;
  assign to_settle = address == ADDRESS_SETTLE;
  assign to_test_pairs = address == ADDRESS_TEST_PAIRS;
  assign to_timeout = address == ADDRESS_TIMEOUT;
  assign to_window_address = address == ADDRESS_WINDOW_ADDRESS;
  assign to_window_data = address == ADDRESS_WINDOW_DATA;
  assign writable = to_control | to_settle | to_test_pairs | to_timeout | to_window_address | to_window_data;

  // Read
  assign signature = copy.signature;

  always_comb begin
    read_data = '0;
    case (address)
      ADDRESS_ID:             read_data = {ID_CODE, 8'(COLUMNS)};
      ADDRESS_SETTLE:         read_data = {8'h00, settle};
      ADDRESS_TEST_PAIRS:     read_data = test_pairs;
      ADDRESS_TIMEOUT:        read_data = timeout;
      ADDRESS_STATUS:         read_data = {8'h00, status_bits};
      ADDRESS_DROPS:          read_data = copy.drops;
      ADDRESS_ALIGN_ERRORS:   read_data = copy.align_errors;
      ADDRESS_WINDOW_ADDRESS: read_data = 16'(window_address);
      ADDRESS_WINDOW_DATA:    read_data = copy.fetched;
      ADDRESS_WINDOW_STATUS:  read_data = {15'h0000, pending};
      default: begin
        if ((address >= ADDRESS_SIGNATURE) & (address <= ADDRESS_SIGNATURE + 8'd6))
          read_data = signature[16 * address[2:0] +: 16];
      end
    endcase
  end

  assign read_error = ~mapped;

  // Requests to the core
  assign both_starts = write_data[0] & write_data[1];
  assign window_free = ~pending & ~core_reset;

  assign send_cal_start = to_control & ~core_reset & write_data[0] & ~write_data[1] & ~busy;
  assign send_test_start = to_control & ~core_reset & write_data[1] & ~write_data[0] & ~busy;
  assign send_test_stop = to_control & ~core_reset & write_data[2] & (testing | send_test_start);
  assign send_fetch = to_window_address & window_free & ~testing;
  assign send_write = to_window_data & window_free & ~busy;
  assign send = write & (send_cal_start | send_test_start | send_test_stop | send_fetch | send_write);

  assign clear = write & to_control & ~core_reset & write_data[3];
  assign refuse = write & ((to_control & ~core_reset & (write_data[0] | write_data[1]) & (busy | both_starts)) | (to_window_address & window_free & testing) | (to_window_data & window_free & busy));

  assign write_error = ~writable | ((to_control | to_window_data) & core_reset) | ((to_window_address | to_window_data) & pending) | (to_window_address & (core_reset | testing)) | (to_window_data & busy);

  // Settings
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      settle <= SETTLE_RESET;
      test_pairs <= TEST_PAIRS_RESET;
      timeout <= TIMEOUT_RESET;
      window_address <= '0;
    end else if (write) begin
      if (to_settle)
        settle <= write_data[7:0];
      if (to_test_pairs)
        test_pairs <= write_data;
      if (to_timeout)
        timeout <= write_data;
      if (to_window_address & ~pending)
        window_address <= write_data[WINDOW_ADDRESS_BITS-1:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (write & send_write)
      window_data <= write_data;
  end

  // Starts not yet reflected by the copy
  always_ff @(posedge ring_clk) begin
    if (link_reset) begin
      cal_pending <= 1'b0;
      test_pending <= 1'b0;
    end else if (write & send_cal_start) begin
      cal_pending <= 1'b1;
    end else if (write & send_test_start) begin
      test_pending <= 1'b1;
    end else if (reflected) begin
      cal_pending <= 1'b0;
      test_pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (link_reset)
      window_sent <= 1'b0;
    else if (write & (send_fetch | send_write))
      window_sent <= ~window_sent;
  end

  // Sticky flags, set when an event bit of the copy flips
  always_ff @(posedge ring_clk) begin
    if (link_reset)
      events_seen <= '0;
    else
      events_seen <= {copy.cal_done_event, copy.test_done_event, copy.cal_abort_event};
  end

  always_ff @(posedge ring_clk) begin
    if (link_reset) begin
      cal_done <= 1'b0;
      test_done <= 1'b0;
      cal_abort <= 1'b0;
      refused <= 1'b0;
    end else begin
      cal_done <= (cal_done & ~clear) | events_new[2];
      test_done <= (test_done & ~clear) | events_new[1];
      cal_abort <= (cal_abort & ~clear) | events_new[0];
      refused <= (refused & ~clear) | refuse;
    end
  end

endmodule
