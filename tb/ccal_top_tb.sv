// Block testbench: a behavioural analog die, a register ring host and a row scoreboard around ccal_top.
`ifndef CCAL_TOP
`define CCAL_TOP ccal_top
`endif

module ccal_top_tb;
  import ccal_tile_pkg::COLUMNS;
  import ccal_tile_pkg::CODE_BITS;
  import ccal_tile_pkg::PIXEL_BITS;
  import ccal_top_pkg::FIFO_DEPTH;

  localparam int TILES = 8;
  localparam int BLOCK_COLUMNS = TILES * COLUMNS;
  localparam int BEAT_BITS = TILES * PIXEL_BITS;
  localparam int ROW_BITS = COLUMNS * BEAT_BITS;
  localparam int SCAN_PORTS = 17;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int RESET_NS = 40;
  localparam int MAX_REPORTS = 30;
  localparam int DIE_SETTLE_ROWS = 4;
  localparam logic [11:0] DIE_TRANSITION_CODE = 12'h855;

  // Edges from a row's raw_valid edge to its first beat, with the stream idle and pix_ready high. The
  // 48-column derivative registers the tile outputs at the centre, which costs one more.
`ifdef FIRST_BEAT_CYCLES
  localparam int FIRST_BEAT_CYCLES = `FIRST_BEAT_CYCLES;
`else
  localparam int FIRST_BEAT_CYCLES = COLUMNS == 40 ? 5 : 6;
`endif

  // Ring registers
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] SETTLE = 8'h02;
  localparam logic [7:0] TEST_PAIRS = 8'h03;
  localparam logic [7:0] TIMEOUT = 8'h04;
  localparam logic [7:0] STATUS = 8'h05;
  localparam logic [7:0] DROPS = 8'h06;
  localparam logic [7:0] ALIGN_ERRORS = 8'h07;
  localparam logic [7:0] SIG0 = 8'h08;
  localparam logic [7:0] WIN_ADDR = 8'h10;
  localparam logic [7:0] WIN_DATA = 8'h11;
  localparam logic [7:0] WIN_STATUS = 8'h12;

  localparam logic [15:0] CAL_START = 16'h0001;
  localparam logic [15:0] TEST_START = 16'h0002;
  localparam logic [15:0] TEST_STOP = 16'h0004;
  localparam logic [15:0] CLEAR = 16'h0008;

  localparam logic [15:0] BUSY = 16'h0001;
  localparam logic [15:0] CAL_DONE = 16'h0002;
  localparam logic [15:0] TEST_DONE = 16'h0004;
  localparam logic [15:0] CAL_ABORT = 16'h0008;
  localparam logic [15:0] REFUSED = 16'h0010;
  localparam logic [15:0] CALIBRATING = 16'h0020;
  localparam logic [15:0] TESTING = 16'h0040;
  localparam logic [15:0] CORE_RESET = 16'h0080;

  localparam logic [15:0] NOMINAL [4] = '{16'h1000, 16'h2000, 16'h4000, 16'h8000};

  real period_ns = 1.0;
  string test = "correction";

  // The release's 40 columns keep their cases at the top of the folder, other widths in their own
  string cases = COLUMNS == 40 ? "tests/cases" : $sformatf("tests/cases/ccal%0d", COLUMNS);
  int seed = 1;
  bit verbose = 0;

  // Ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [BLOCK_COLUMNS*CODE_BITS-1:0] raw_code = '0;
  logic [TILES-1:0] raw_valid = '0;
  logic [TILES*8-1:0] swap_ctl;
  logic [BEAT_BITS-1:0] pix_data;
  logic pix_valid;
  logic pix_ready = 1'b1;
  logic test_mode = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic [SCAN_PORTS-1:0] scan_out;

  `CCAL_TOP dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .raw_code       (raw_code),
    .raw_valid      (raw_valid),
    .swap_ctl       (swap_ctl),
    .pix_data       (pix_data),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // Clocks, asynchronous to each other
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.7ns;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Checks and named tests
  int errors = 0;
  int test_errors = 0;
  string test_name = "";

  function automatic void fail(input string message);
    errors++;
    test_errors++;
    if (errors <= MAX_REPORTS) $display("ERROR %s: %s (cycle %0d, %0t)", test_name, message, cycle, $time);
  endfunction

  task automatic begin_test(input string name);
    test_name = name;
    test_errors = 0;
    $display("TEST %s", name);
  endtask

  task automatic end_test();
    $display("TEST %s %s", test_name, test_errors == 0 ? "passed" : $sformatf("FAILED with %0d errors", test_errors));
  endtask

  task automatic expect_equal(input logic [127:0] seen, input logic [127:0] expected, input string what);
    if (seen !== expected) fail($sformatf("%s is %h, expected %h", what, seen, expected));
  endtask

  // Weights as the bench expects them in the block, and the pixel they give
  logic [15:0] weights [BLOCK_COLUMNS][4];
  logic [135:0] die_words [BLOCK_COLUMNS];
  logic [63:0] calibrated_words [BLOCK_COLUMNS];
  logic [111:0] signatures [3];
  logic [95:0] pixel_vectors [600];

  function automatic logic [13:0] correct(input logic [11:0] code, input logic [15:0] w8, input logic [15:0] w9,
                                          input logic [15:0] w10, input logic [15:0] w11);
    logic [21:0] sum;
    logic [21:0] quarters;
    sum = {10'd0, code[7:0], 4'd0} + 22'd2;
    if (code[8]) sum += {6'd0, w8};
    if (code[9]) sum += {6'd0, w9};
    if (code[10]) sum += {6'd0, w10};
    if (code[11]) sum += {6'd0, w11};
    quarters = sum >> 2;
    return quarters > 22'd16383 ? 14'd16383 : quarters[13:0];
  endfunction

  function automatic logic [13:0] expected_pixel(input int block_column, input logic [11:0] code);
    return correct(code, weights[block_column][0], weights[block_column][1], weights[block_column][2],
                   weights[block_column][3]);
  endfunction

  function automatic void set_nominal();
    for (int column = 0; column < BLOCK_COLUMNS; column++)
      for (int bit_index = 0; bit_index < 4; bit_index++) weights[column][bit_index] = NOMINAL[bit_index];
  endfunction

  function automatic void set_calibrated();
    for (int column = 0; column < BLOCK_COLUMNS; column++)
      for (int bit_index = 0; bit_index < 4; bit_index++)
        weights[column][bit_index] = calibrated_words[column][16*bit_index +: 16];
  endfunction

  // Analog die. A swap word selects one capacitor half; each block column then returns the codes whose
  // 32 consecutive conversions add up to its sum from the model, with its wobble added or taken away by
  // the model's noise signs. The first rows after a swap change are transitional and wrong, so a
  // calibration that accumulates one of them gets a wrong weight.
  localparam logic [31:0] NOISE_SIGNS = 32'h6A3C9B51;
  int die_index = 0;
  int die_settle = 0;
  bit calibration_weights_due = 0;
  logic [7:0] die_swap = '0;
  logic [11:0] scene [BLOCK_COLUMNS];
  string scene_kind = "random";

  // Rows presented under each nonzero swap word, counted when the word changes
  int swap_rows = 0;
  int swap_row_counts [$];

  function automatic logic [11:0] die_code(input int block_column, input logic [7:0] swap, input int index);
    int bit_index;
    logic signed [15:0] sum;
    logic signed [15:0] base;
    int extra;
    int wobble;
    bit_index = -1;
    for (int position = 0; position < 8; position++) if (swap[position]) bit_index = position;
    sum = die_words[block_column][16*bit_index +: 16];
    base = sum >>> 5;
    extra = int'(sum & 16'sd31);
    wobble = int'(die_words[block_column][135:128]);
    return 12'(2048 + int'(base) + ((index % 32) < extra ? 1 : 0) + (NOISE_SIGNS[index % 32] ? wobble : -wobble));
  endfunction

  function automatic void new_scene();
    for (int column = 0; column < BLOCK_COLUMNS; column++) begin
      case (scene_kind)
        "0x0FF": scene[column] = 12'h0FF;
        "0x100": scene[column] = 12'h100;
        "0x200": scene[column] = 12'h200;
        "0x400": scene[column] = 12'h400;
        "0x800": scene[column] = 12'h800;
        default: scene[column] = 12'($urandom);
      endcase
    end
  endfunction

  // Rows, presented at the falling edge before the clk edge that samples them
  bit traffic = 0;
  int row_period = 64;
  int row_count_down = 1;
  int request_skew_tile = -1;
  int request_skew = 0;
  logic [TILES-1:0] raw_valid_next = '0;
  longint last_row_edge = -1;
  int rows_presented = 0;

  logic [ROW_BITS-1:0] expected_rows [$];
  longint expected_edges [$];

  task automatic present_row(input int skew_tile, input int skew);
    logic [ROW_BITS-1:0] row;
    logic [7:0] swap;
    logic [11:0] code;
    swap = swap_ctl[7:0];
    if (swap != die_swap) begin
      // W11 is written before the swap word leaves its negative half, so later rows see every new weight
      if (calibration_weights_due && die_swap == 8'h80 && swap == 8'h00) begin
        set_calibrated();
        calibration_weights_due = 0;
      end
      if (die_swap != 0) swap_row_counts.push_back(swap_rows);
      swap_rows = 0;
      die_swap = swap;
      die_settle = DIE_SETTLE_ROWS;
    end
    new_scene();
    for (int column = 0; column < BLOCK_COLUMNS; column++) begin
      if (die_settle > 0) code = DIE_TRANSITION_CODE;
      else if (swap != 0) code = die_code(column, swap, die_index);
      else code = scene[column];
      raw_code[CODE_BITS*column +: CODE_BITS] = code;
      row[BEAT_BITS*(column % COLUMNS) + PIXEL_BITS*(column / COLUMNS) +: PIXEL_BITS] = expected_pixel(column, code);
    end
    if (die_settle > 0) die_settle--;
    die_index++;
    swap_rows++;
    if (skew == 0) raw_valid = '1;
    else if (skew > 0) begin
      raw_valid = ~(TILES'(1) << skew_tile);
      raw_valid_next = TILES'(1) << skew_tile;
    end else begin
      raw_valid = TILES'(1) << skew_tile;
      raw_valid_next = ~(TILES'(1) << skew_tile);
    end
    last_row_edge = cycle + 1;
    rows_presented++;
    expected_rows.push_back(row);
    expected_edges.push_back(cycle + 1);
  endtask

  // The row process is the only driver of raw_code and raw_valid. A requested row is presented at the
  // falling edge before clk edge request_edge (edges counted by cycle), so its timing is exact.
  longint request_edge = -1;

  initial begin
    forever begin
      @(negedge clk);
      raw_valid = raw_valid_next;
      raw_valid_next = '0;
      if (request_edge >= 0 && cycle + 1 >= request_edge) begin
        if (cycle + 1 > request_edge) fail($sformatf("a row for edge %0d was presented late", request_edge));
        present_row(request_skew_tile, request_skew);
        request_edge = -1;
        row_count_down = row_period;
      end else if (traffic) begin
        row_count_down--;
        if (row_count_down <= 0) begin
          present_row(-1, 0);
          row_count_down = row_period;
        end
      end
    end
  end

  task automatic send_row_at(input longint edge_number, input int skew_tile = -1, input int skew = 0);
    request_skew_tile = skew_tile;
    request_skew = skew;
    request_edge = edge_number;
    wait (request_edge < 0);
  endtask

  task automatic send_row(input int skew_tile = -1, input int skew = 0);
    send_row_at(cycle + 2, skew_tile, skew);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Swap words stay equal across tiles with at most one bit set
  always @(negedge clk) begin
    if (rst_n) begin
      for (int tile = 1; tile < TILES; tile++)
        if (swap_ctl[8*tile +: 8] !== swap_ctl[7:0]) fail($sformatf("swap word of tile %0d is %h, tile 0 has %h", tile, swap_ctl[8*tile +: 8], swap_ctl[7:0]));
      if ($countones(swap_ctl[7:0]) > 1) fail($sformatf("swap word %h has more than one bit", swap_ctl[7:0]));
    end
  end

  // Stream scoreboard. Every row must leave whole, in order, equal to a row that was presented.
  // Presented rows that never leave are counted as missing, to be compared with DROPS.
  bit no_beats_allowed = 0;
  bit check_rows = 1;
  int beat_index = 0;
  bit row_matched = 0;
  logic [ROW_BITS-1:0] current_row;
  int rows_out = 0;
  int rows_missing = 0;
  int beats_during_ban = 0;
  longint first_beat_cycle = -1;
  longint last_beat_cycle = -1;
  longint row_start_cycle = -1;
  longint last_row_out_edge = -1;
  longint watched_edge = -1;
  longint watched_row_cycle = -1;
  int last_drain_cycles = -1;
  int row_latencies [$];
  int row_drains [$];
  longint stalled_cycles = 0;

  function automatic void take_beat(input logic [BEAT_BITS-1:0] beat);
    int found;
    if (no_beats_allowed) begin
      beats_during_ban++;
      if (beats_during_ban <= 3) fail($sformatf("a beat left while the stream must stay idle: %h", beat));
      return;
    end
    if (!check_rows) begin
      beat_index = (beat_index + 1) % COLUMNS;
      return;
    end
    if (beat_index == 0) begin
      found = -1;
      foreach (expected_rows[index])
        if (found < 0 && expected_rows[index][BEAT_BITS-1:0] == beat) found = index;
      row_matched = found >= 0;
      row_start_cycle = cycle;
      if (!row_matched) fail($sformatf("beat 0 %h matches no presented row (%0d waiting)", beat, expected_rows.size()));
      else begin
        repeat (found) begin
          void'(expected_rows.pop_front());
          void'(expected_edges.pop_front());
          rows_missing++;
        end
        current_row = expected_rows.pop_front();
        last_row_out_edge = expected_edges.pop_front();
        row_latencies.push_back(int'(cycle + 1 - last_row_out_edge));
        if (last_row_out_edge == watched_edge) watched_row_cycle = cycle;
      end
    end else if (row_matched && current_row[BEAT_BITS*beat_index +: BEAT_BITS] != beat) begin
      for (int tile = 0; tile < TILES; tile++)
        if (current_row[BEAT_BITS*beat_index + PIXEL_BITS*tile +: PIXEL_BITS] != beat[PIXEL_BITS*tile +: PIXEL_BITS])
          fail($sformatf("beat %0d, block column %0d: pixel %0d, expected %0d", beat_index, COLUMNS * tile + beat_index,
                         beat[PIXEL_BITS*tile +: PIXEL_BITS], current_row[BEAT_BITS*beat_index + PIXEL_BITS*tile +: PIXEL_BITS]));
    end
    beat_index++;
    if (beat_index == COLUMNS) begin
      beat_index = 0;
      rows_out++;
      last_drain_cycles = int'(cycle - row_start_cycle + 1);
      row_drains.push_back(last_drain_cycles);
    end
  endfunction

  always @(posedge clk) begin
    if (pix_valid === 1'b1 && pix_ready === 1'b0) stalled_cycles++;
    if (pix_valid === 1'b1 && pix_ready === 1'b1) begin
      if (first_beat_cycle < 0) first_beat_cycle = cycle;
      last_beat_cycle = cycle;
      take_beat(pix_data);
    end
  end

  // A stalled beat must hold until it is taken. The core reset clears the output at once, so the check
  // is off while rst_n is low.
  stalled_beat_holds: assert property (@(posedge clk) disable iff (!rst_n)
                                       pix_valid && !pix_ready |=> pix_valid && $stable(pix_data))
    else fail($sformatf("a stalled beat changed: pix_valid %b, pix_data %h", pix_valid, pix_data));

  // pix_ready patterns. A scripted stall holds pix_ready low for its length from the cycle in which its
  // beat of its row (counted from the start of the run) is on the pins.
  typedef struct {
    int row;
    int position;
    int length;
  } stall_t;

  string ready_kind = "high";
  int ready_percent = 100;
  int ready_phase = 0;
  stall_t stalls [$];
  int stall_left = 0;

  always @(negedge clk) begin
    if (ready_kind != "stalls") stall_left = 0;
    case (ready_kind)
      "high": pix_ready = 1'b1;
      "low": pix_ready = 1'b0;
      "three_in_four": pix_ready = (cycle % 4) != 3;
      "toggle": pix_ready = (cycle % 2) == ready_phase;
      "stalls": begin
        if (stall_left == 0 && stalls.size() != 0 && pix_valid === 1'b1 && rows_out == stalls[0].row
            && beat_index == stalls[0].position) begin
          stall_left = stalls[0].length;
          void'(stalls.pop_front());
        end
        pix_ready = stall_left == 0;
        if (stall_left > 0) stall_left--;
      end
      default: pix_ready = ($urandom % 100) < ready_percent;
    endcase
  end

  // No beat may be offered while this is set
  bit valid_banned = 0;
  always @(negedge clk) begin
    if (valid_banned && pix_valid !== 1'b0) fail("pix_valid is high where the stream must be idle");
  end

  function automatic void clear_scoreboard();
    expected_rows.delete();
    expected_edges.delete();
    beat_index = 0;
    row_matched = 0;
    rows_missing = 0;
  endfunction

  task automatic wait_stream_idle(input int quiet_cycles = 120);
    int quiet;
    quiet = 0;
    while (quiet < quiet_cycles) begin
      @(negedge clk);
      quiet = (pix_valid === 1'b1) ? 0 : quiet + 1;
    end
  endtask

  // Register ring host. A frame goes out one byte per ring_clk cycle and the block's output is collected
  // alongside; the block passes each byte one cycle later.
  task automatic ring_frame(input logic [63:0] frame, input int length, output logic [63:0] reply, output int reply_length);
    reply = '0;
    reply_length = 0;
    for (int index = 0; index < length + 2; index++) begin
      @(negedge ring_clk);
      if (ring_out_frame === 1'b1) begin
        if (reply_length < 8) reply[8*reply_length +: 8] = ring_out_data;
        reply_length++;
      end
      ring_in_frame = index < length;
      ring_in_data = index < length ? frame[8*index +: 8] : 8'h00;
    end
  endtask

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                             output logic [15:0] read_data, output bit error);
    logic [63:0] frame;
    logic [63:0] reply;
    int reply_length;
    frame = {16'h0000, 8'h00, data[7:0], data[15:8], address, {7'd0, write}, 8'h00};
    ring_frame(frame, 6, reply, reply_length);
    read_data = {reply[31:24], reply[39:32]};
    error = reply[40];
    if (reply_length != 6) fail($sformatf("reply to %s of %h has %0d bytes", write ? "write" : "read", address, reply_length));
    else if (reply[7:0] != 8'h00 || reply[15:8] != {1'b1, 6'd0, write} || reply[23:16] != address || reply[47:41] != 0)
      fail($sformatf("reply to %s of %h is %h", write ? "write" : "read", address, reply[47:0]));
    else if (write && read_data != data)
      fail($sformatf("reply to the write of %h echoes %h, not %h", address, read_data, data));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data, output bit error);
    logic [15:0] unused;
    ring_access(1, address, data, unused, error);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] data, output bit error);
    ring_access(0, address, 16'h0000, data, error);
  endtask

  task automatic write_ok(input logic [7:0] address, input logic [15:0] data);
    bit error;
    ring_write(address, data, error);
    if (error) fail($sformatf("write of %h to %h returned the error flag", data, address));
  endtask

  task automatic read_ok(input logic [7:0] address, output logic [15:0] data);
    bit error;
    ring_read(address, data, error);
    if (error) fail($sformatf("read of %h returned the error flag", address));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] data;
    read_ok(address, data);
    if (data !== expected) fail($sformatf("%s (register %h) reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic read_status(output logic [15:0] status);
    read_ok(STATUS, status);
  endtask

  // Polls STATUS until the masked bits match, and fails after the time limit
  task automatic wait_status(input logic [15:0] mask, input logic [15:0] value, input int limit_ns, output logic [15:0] status);
    realtime start;
    start = $realtime;
    read_status(status);
    if (verbose) $display("STATUS %h at cycle %0d", status, cycle);
    while ((status & mask) != value) begin
      if ($realtime - start > limit_ns * 1.0ns) begin
        fail($sformatf("STATUS %h did not reach %h under mask %h within %0d ns", status, value, mask, limit_ns));
        return;
      end
      read_status(status);
      if (verbose) $display("STATUS %h at cycle %0d", status, cycle);
    end
  endtask

  task automatic wait_window(input int limit = 12);
    logic [15:0] data;
    for (int poll = 0; poll < limit; poll++) begin
      read_ok(WIN_STATUS, data);
      if (!data[0]) return;
    end
    fail("WIN_STATUS.pending stayed high");
  endtask

  function automatic logic [15:0] window_address(input int block_column, input int bit_index);
    return {5'd0, 3'(block_column / COLUMNS), 6'(block_column % COLUMNS), 2'(bit_index)};
  endfunction

  // A fetch or write in correction completes within 12 ring_clk cycles of its byte 4, so the next window
  // access goes out 13 cycles after it instead of polling WIN_STATUS.
  localparam int WINDOW_GAP = 6;

  task automatic fetch_weight(input int block_column, input int bit_index, output logic [15:0] value);
    write_ok(WIN_ADDR, window_address(block_column, bit_index));
    repeat (WINDOW_GAP) @(negedge ring_clk);
    read_ok(WIN_DATA, value);
  endtask

  task automatic write_weight(input int block_column, input int bit_index, input logic [15:0] value);
    write_ok(WIN_ADDR, window_address(block_column, bit_index));
    repeat (WINDOW_GAP) @(negedge ring_clk);
    write_ok(WIN_DATA, value);
    repeat (WINDOW_GAP) @(negedge ring_clk);
    weights[block_column][bit_index] = value;
  endtask

  task automatic check_weight(input int block_column, input int bit_index, input string what);
    logic [15:0] value;
    fetch_weight(block_column, bit_index, value);
    if (value !== weights[block_column][bit_index])
      fail($sformatf("%s: W%0d of block column %0d reads %h, expected %h", what, 8 + bit_index, block_column, value,
                     weights[block_column][bit_index]));
  endtask

  // Rows whose pixels show every weight of every column: code 1 << (8 + j) gives round(Wj / 4)
  task automatic check_all_weights_by_pixels(input int spacing = 64);
    string kinds [4] = '{"0x100", "0x200", "0x400", "0x800"};
    int missing_before;
    int out_before;
    out_before = rows_out;
    missing_before = rows_missing;
    foreach (kinds[index]) begin
      scene_kind = kinds[index];
      send_row();
      wait_cycles(spacing);
    end
    scene_kind = "random";
    wait_stream_idle(20);
    if (rows_out - out_before != 4 || rows_missing != missing_before)
      fail($sformatf("%0d of the 4 weight rows left the block", rows_out - out_before));
  endtask

  // Resets
  task automatic core_reset(input int length_ns = RESET_NS);
    rst_n = 1'b0;
    #(length_ns * 1ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int length_ns = RESET_NS);
    ring_rst_n = 1'b0;
    #(length_ns * 1ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_resets(input int length_ns = RESET_NS);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(length_ns * 1ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // Outputs held in reset
  always @(negedge clk) begin
    if (cycle > 2 && !rst_n && pix_valid !== 1'b0) fail("pix_valid is high while rst_n is low");
  end

  always @(negedge ring_clk) begin
    if (!ring_rst_n && ring_out_frame !== 1'b0) fail("ring_out_frame is high while ring_rst_n is low");
  end

  task automatic start_block();
    set_nominal();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(100ns);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
  endtask

  // Swap words at the pins, each change once, while a calibration runs
  bit swap_trace = 0;
  logic [7:0] swap_words [$];

  always @(negedge clk) begin
    if (swap_trace && rst_n && (swap_words.size() == 0 || swap_words[$] !== swap_ctl[7:0])) swap_words.push_back(swap_ctl[7:0]);
  end

  // Calibration with the die running at one row every few cycles
  task automatic calibrate(input int period = 3, input int limit_ns = 40000, input bit fetches = 0);
    logic [15:0] status;
    logic [15:0] value;
    logic [7:0] steps [$];
    int column;
    int bit_index;
    steps = '{8'h00, 8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80, 8'h00};
    row_period = period;
    calibration_weights_due = 1;
    swap_words.delete();
    swap_trace = 1;
    traffic = 1;
    write_ok(CONTROL, CAL_START);

    // Fetches from the far end of the read chain, each waiting for the block in progress, return the
    // weight as it stands: nominal, or already calibrated. Each reads another bit than the one being
    // measured, so that a read which picked up the update behind it would show.
    status = BUSY;
    for (int index = 0; fetches && (status & BUSY); index++) begin
      column = 7 * COLUMNS + (5 * index + 3) % COLUMNS;
      bit_index = (index + 2) % 4;
      write_ok(WIN_ADDR, window_address(column, bit_index));
      if (verbose) $display("fetch of W%0d of block column %0d with the swap word %h", 8 + bit_index, column, swap_ctl[7:0]);
      wait_window(40);
      read_ok(WIN_DATA, value);
      if (value !== NOMINAL[bit_index] && value !== calibrated_words[column][16*bit_index +: 16])
        fail($sformatf("a fetch during calibration read W%0d of block column %0d as %h, neither %h nor %h", 8 + bit_index,
                       column, value, NOMINAL[bit_index], calibrated_words[column][16*bit_index +: 16]));
      read_status(status);
      if (!(status & BUSY)) $display("%0d weight fetches during the calibration", index + 1);
      // move the next fetch into the other half of the bit
      if (index % 2 == 0) wait_cycles(120);
    end
    wait_status(BUSY, 16'h0000, limit_ns, status);
    traffic = 0;
    swap_trace = 0;
    row_period = 64;
    if ((status & (CAL_DONE | CAL_ABORT)) != CAL_DONE) fail($sformatf("calibration ended with STATUS %h", status));
    if (calibration_weights_due) fail("the swap word never left the negative half of capacitor 11");
    if (swap_words != steps) fail($sformatf("the swap word went through %p, expected %p", swap_words, steps));
    wait_stream_idle(20);
    clear_scoreboard();
  endtask

  task automatic read_signature(output logic [111:0] signature);
    logic [15:0] word;
    for (int index = 0; index < 7; index++) begin
      read_ok(SIG0 + 8'(index), word);
      signature[16*index +: 16] = word;
    end
  endtask

  realtime selftest_started;

  task automatic run_selftest(input int pairs, output logic [15:0] status);
    write_ok(TEST_PAIRS, 16'(pairs));
    start_selftest(pairs, status);
  endtask

  // Starts a self-test of the pairs that TEST_PAIRS holds and waits for its end
  task automatic start_selftest(input int pairs, output logic [15:0] status);
    no_beats_allowed = 0;
    write_ok(CONTROL, TEST_START);
    // The block is idle, so the run starts a few cycles after the start write
    selftest_started = $realtime;
    wait_status(TESTING, TESTING, 2000, status);
    no_beats_allowed = 1;
    wait_status(BUSY, 16'h0000, 20000 + 200 * pairs, status);
    no_beats_allowed = 0;
    if (!(status & TEST_DONE)) fail($sformatf("self-test ended with STATUS %h", status));
  endtask

  // Tests

  task automatic test_correction();
    logic [15:0] data;
    longint edge_sampled;
    int drops_before;
    int missing_before;

    begin_test("block_id");
    read_ok(ID, data);
    expect_equal(data[15:8], 8'hCC, "ID[15:8]");
    expect_equal(data[7:0], 8'(COLUMNS), "ID[7:0], the columns per tile");
    $display("FIGURE tile_columns %0d", data[7:0]);
    end_test();

    begin_test("arithmetic_against_model");
    foreach (pixel_vectors[index]) begin
      logic [95:0] vector;
      vector = pixel_vectors[index];
      if (correct(vector[27:16], vector[47:32], vector[63:48], vector[79:64], vector[95:80]) != vector[13:0])
        fail($sformatf("bench arithmetic disagrees with the model on vector %0d", index));
    end
    end_test();

    begin_test("latency_and_drain");
    wait_stream_idle(20);
    send_row();
    edge_sampled = last_row_edge;
    wait (pix_valid === 1'b1);
    @(negedge clk);
    // pix_valid is seen after edge cycle - 1; raw_valid was high in the cycle before edge_sampled
    $display("FIGURE block_latency_cycles %0d", cycle - edge_sampled + 1);
    if (cycle - edge_sampled + 1 != FIRST_BEAT_CYCLES)
      fail($sformatf("first beat %0d cycles after raw_valid, expected %0d", cycle - edge_sampled + 1, FIRST_BEAT_CYCLES));
    wait_stream_idle(10);
    $display("FIGURE row_drain_cycles %0d", last_drain_cycles);
    if (last_drain_cycles != COLUMNS) fail($sformatf("a row drained in %0d cycles, expected %0d", last_drain_cycles, COLUMNS));
    end_test();

    begin_test("back_to_back_rows");
    first_beat_cycle = -1;
    send_row();
    wait_cycles(COLUMNS - 1);
    send_row();
    wait_cycles(COLUMNS - 1);
    send_row();
    wait_stream_idle(10);
    if (last_beat_cycle - first_beat_cycle + 1 != 3 * COLUMNS)
      fail($sformatf("three rows every %0d cycles took %0d cycles to leave", COLUMNS, last_beat_cycle - first_beat_cycle + 1));
    if (rows_missing != 0) fail($sformatf("%0d rows every %0d cycles were dropped", rows_missing, COLUMNS));
    expect_register(DROPS, 16'd0, "DROPS after rows at full rate");
    end_test();

    begin_test("random_stalls");
    read_ok(DROPS, data);
    drops_before = data;
    missing_before = rows_missing;
    ready_kind = "random";
    ready_percent = 85;
    row_period = 64;
    traffic = 1;
    wait_cycles(64 * 40);
    ready_percent = 55;
    wait_cycles(64 * 20);
    // a long stall drops at least one row whatever the random draw
    ready_kind = "low";
    wait_cycles(160);
    ready_kind = "random";
    wait_cycles(64 * 2);
    traffic = 0;
    ready_kind = "high";
    wait_stream_idle(30);
    // the last row can be dropped too, and no later row then moves it out of the waiting list
    retire_waiting_rows();
    read_ok(DROPS, data);
    $display("rows presented %0d, left %0d, dropped %0d, DROPS %0d", rows_presented, rows_out, rows_missing, data);
    if (rows_missing - missing_before == 0) fail("a stall of 160 cycles dropped no row");
    if (int'(data) - drops_before != rows_missing - missing_before)
      fail($sformatf("DROPS rose by %0d but %0d rows never left", int'(data) - drops_before, rows_missing - missing_before));
    end_test();

    begin_test("written_weights");
    write_weight(5, 0, 16'h1234);
    write_weight(COLUMNS + 7, 3, 16'hFFFF);
    write_weight(BLOCK_COLUMNS - 1, 2, 16'h0000);
    write_weight(3 * COLUMNS + 20, 1, 16'h0FF4);
    // one write in every tile, none of them a nominal value, so a write that lands in a second column shows
    for (int tile = 0; tile < TILES; tile++) write_weight(COLUMNS * tile + (7 * tile + 11) % COLUMNS, tile % 4, 16'h0ABC + 16'h1111 * tile);
    check_weight(5, 0, "written weight");
    check_weight(BLOCK_COLUMNS - 1, 2, "written weight");
    for (int index = 0; index < 6; index++) begin
      send_row();
      wait_cycles(64);
    end
    check_all_weights_by_pixels();
    wait_stream_idle(20);
    end_test();
  endtask

  task automatic test_calibrate();
    logic [15:0] value;
    int columns [] = '{1, 2, 2 * COLUMNS + 11, 100, 4 * COLUMNS + 17, BLOCK_COLUMNS - 1};

    begin_test("calibration_mismatch_and_offset");
    expect_register(SETTLE, 16'h0004, "SETTLE after reset");
    calibrate(6, 40000, 1);
    check_all_weights_by_pixels();
    foreach (columns[index])
      for (int bit_index = 0; bit_index < 4; bit_index++) check_weight(columns[index], bit_index, "calibrated weight");

    // random codes on the calibrated weights, at the full row rate
    send_row();
    for (int index = 1; index < 32; index++) send_row_at(last_row_edge + COLUMNS);
    wait_stream_idle(20);
    if (rows_missing != 0) fail($sformatf("%0d rows at the full row rate were dropped", rows_missing));
    end_test();

    // Tiles 0 and 7 are read exactly through the window, and all eight through their pixels below
    begin_test("ideal_column_calibration");
    for (int tile = 0; tile < TILES; tile += TILES - 1)
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        fetch_weight(COLUMNS * tile, bit_index, value);
        if (value !== NOMINAL[bit_index])
          fail($sformatf("ideal column %0d calibrated W%0d to %h, expected %h", COLUMNS * tile, 8 + bit_index, value, NOMINAL[bit_index]));
      end
    for (int tile = 0; tile < TILES; tile++)
      if (expected_pixel(COLUMNS * tile, 12'h0FF) == expected_pixel(COLUMNS * tile, 12'h100))
        fail($sformatf("ideal column %0d gives one pixel for 0x0FF and 0x100", COLUMNS * tile));
    scene_kind = "0x0FF";
    send_row();
    wait_cycles(64);
    scene_kind = "0x100";
    send_row();
    wait_cycles(64);
    scene_kind = "random";
    wait_stream_idle(20);
    end_test();
  endtask

  task automatic test_workload();
    logic [111:0] signature;
    logic [15:0] status;

    // With the register defaults, 16 pairs on nominal weights
    begin_test("selftest_after_reset");
    start_selftest(16, status);
    read_signature(signature);
    if (signature === 112'd0) fail("a self-test on nominal weights compacted to 0");
    if (signature !== signatures[2]) fail($sformatf("signature %h, the model gives %h", signature, signatures[2]));
    write_ok(CONTROL, CLEAR);
    end_test();

    begin_test("selftest_signature");
    calibrate();
    expect_register(TEST_PAIRS, 16'd16, "TEST_PAIRS after reset");
    run_selftest(16, status);
    // The power window. The tiles enter the self-test before the start write's reply has come back round the
    // ring, and their pipelines are full four edges later, so the window opens when the write returns. It closes
    // two pairs after the run's length from there, ahead of the run's last pair, in which the toggling stops.
    // make check-power-window shows both on the design: every tile in the self-test, beats out, over the window.
    $display("FIGURE selftest_start_ns %0.1f", selftest_started / 1ns);
    $display("FIGURE selftest_end_ns %0.1f", (selftest_started + (16 - 2) * 2 * COLUMNS * period_ns * 1ns) / 1ns);
    read_signature(signature);
    $display("signature %h, model %h", signature, signatures[0]);
    if (signature !== signatures[0]) fail($sformatf("signature %h, the model gives %h", signature, signatures[0]));
    end_test();

    // One pair must show every column with both codes. Each written weight is selected by one code only,
    // two of them in the first drain and two in the second.
    begin_test("every_column_reaches_signature");
    write_weight(0, 1, weights[0][1] ^ 16'h0123);
    write_weight(2 * COLUMNS + 4, 2, weights[2 * COLUMNS + 4][2] ^ 16'h0100);
    write_weight(5 * COLUMNS + 9, 3, weights[5 * COLUMNS + 9][3] ^ 16'h0010);
    write_weight(7 * COLUMNS - 1, 0, weights[7 * COLUMNS - 1][0] ^ 16'h0040);
    run_selftest(1, status);
    read_signature(signature);
    if (signature !== signatures[1]) fail($sformatf("signature %h, the model gives %h", signature, signatures[1]));
    check_weight(0, 1, "weight after the self-test");
    check_weight(7 * COLUMNS - 1, 0, "weight after the self-test");
    check_all_weights_by_pixels();
    end_test();
  endtask

  task automatic test_ring();
    logic [63:0] frame;
    logic [63:0] reply;
    int reply_length;
    logic [15:0] data;
    bit error;

    begin_test("register_reset_values");
    expect_register(ID, {8'hCC, 8'(COLUMNS)}, "ID");
    expect_register(CONTROL, 16'h0000, "CONTROL");
    expect_register(SETTLE, 16'h0004, "SETTLE");
    expect_register(TEST_PAIRS, 16'h0010, "TEST_PAIRS");
    expect_register(TIMEOUT, 16'h1000, "TIMEOUT");
    expect_register(STATUS, 16'h0000, "STATUS");
    expect_register(DROPS, 16'h0000, "DROPS");
    expect_register(ALIGN_ERRORS, 16'h0000, "ALIGN_ERRORS");
    for (int index = 0; index < 7; index++) expect_register(SIG0 + 8'(index), 16'h0000, "signature");
    expect_register(WIN_ADDR, 16'h0000, "WIN_ADDR");
    expect_register(WIN_DATA, 16'h0000, "WIN_DATA");
    expect_register(WIN_STATUS, 16'h0000, "WIN_STATUS");
    end_test();

    begin_test("register_access");
    write_ok(SETTLE, 16'hABCD);
    expect_register(SETTLE, 16'h00CD, "SETTLE keeps 8 bits");
    write_ok(TEST_PAIRS, 16'h1234);
    expect_register(TEST_PAIRS, 16'h1234, "TEST_PAIRS");
    write_ok(TIMEOUT, 16'h0042);
    expect_register(TIMEOUT, 16'h0042, "TIMEOUT");
    write_ok(WIN_ADDR, 16'hFFFF);
    wait_window();
    expect_register(WIN_ADDR, 16'h07FF, "WIN_ADDR keeps 11 bits");
    expect_register(WIN_DATA, 16'h0000, "a fetch from column 63 reads 0");
    ring_read(8'h13, data, error);
    if (!error || data !== 16'h0000) fail($sformatf("read of unmapped 0x13 gave %h, error %b", data, error));
    ring_read(8'hFF, data, error);
    if (!error || data !== 16'h0000) fail($sformatf("read of unmapped 0xFF gave %h, error %b", data, error));
    ring_write(8'h0F, 16'h5555, error);
    if (!error) fail("write of unmapped 0x0F returned no error flag");
    ring_write(ID, 16'h1111, error);
    if (!error) fail("write of ID returned no error flag");
    ring_write(STATUS, 16'hFFFF, error);
    if (!error) fail("write of STATUS returned no error flag");
    ring_write(DROPS, 16'h1111, error);
    if (!error) fail("write of DROPS returned no error flag");
    expect_register(ID, {8'hCC, 8'(COLUMNS)}, "ID after a write");
    expect_register(STATUS, 16'h0000, "STATUS after a write");
    ring_write(CONTROL, TEST_STOP, error);
    if (error) fail("test_stop outside a self-test returned the error flag");
    expect_register(STATUS, 16'h0000, "STATUS after test_stop outside a self-test");
    ring_write(CONTROL, CAL_START | TEST_START, error);
    expect_register(STATUS, REFUSED, "STATUS after both start bits");
    write_ok(CONTROL, CLEAR);
    expect_register(STATUS, 16'h0000, "STATUS after clear");
    end_test();

    // A window write right behind a fetch may find it pending. It is then refused with the error flag and
    // changes nothing; otherwise it writes. Either way the weight must agree with the flag.
    begin_test("window_access_behind_fetch");
    write_ok(WIN_ADDR, window_address(7, 1));
    ring_write(WIN_DATA, 16'h2222, error);
    $display("a weight write one frame behind a fetch was %s", error ? "refused" : "taken");
    repeat (WINDOW_GAP) @(negedge ring_clk);
    if (!error) weights[7][1] = 16'h2222;
    check_weight(7, 1, "weight after a write one frame behind a fetch");
    check_weight(8, 1, "weight beside it");
    expect_register(STATUS, 16'h0000, "STATUS after window accesses");
    end_test();

    begin_test("ring_hop_addressing");
    // A request with hop 1 leaves with hop 0, untaken and unchanged otherwise, and writes nothing
    frame = {16'h0000, 8'h00, 8'h77, 8'h00, SETTLE, 8'h01, 8'h01};
    ring_frame(frame, 6, reply, reply_length);
    if (reply_length != 6 || reply[47:0] != {8'h00, 8'h77, 8'h00, SETTLE, 8'h01, 8'h00})
      fail($sformatf("a request with hop 1 left as %h (%0d bytes)", reply[47:0], reply_length));
    frame = {16'h0000, 8'h00, 8'h00, 8'h00, ID, 8'h00, 8'h05};
    ring_frame(frame, 6, reply, reply_length);
    if (reply_length != 6 || reply[47:0] != {8'h00, 8'h00, 8'h00, ID, 8'h00, 8'h04})
      fail($sformatf("a read with hop 5 left as %h (%0d bytes)", reply[47:0], reply_length));
    expect_register(SETTLE, 16'h00CD, "SETTLE after a write that passed by");
    // A request with hop 0 is taken and answered
    frame = {16'h0000, 8'h00, 8'h00, 8'h00, ID, 8'h00, 8'h00};
    ring_frame(frame, 6, reply, reply_length);
    if (reply_length != 6 || reply[47:0] != {8'h00, 8'(COLUMNS), 8'hCC, ID, 8'h80, 8'h00})
      fail($sformatf("a read of ID with hop 0 was answered with %h (%0d bytes)", reply[47:0], reply_length));
    // A response from a block further up passes unchanged, data and status included
    frame = {16'h0000, 8'h01, 8'h34, 8'h12, SETTLE, 8'h81, 8'h00};
    ring_frame(frame, 6, reply, reply_length);
    if (reply_length != 6 || reply[47:0] != frame[47:0])
      fail($sformatf("a response %h left as %h (%0d bytes)", frame[47:0], reply[47:0], reply_length));
    expect_register(SETTLE, 16'h00CD, "SETTLE after a response passed by");
    end_test();

    begin_test("short_and_long_frames");
    frame = {16'h0000, 8'h00, 8'h11, 8'h00, SETTLE, 8'h01, 8'h00};
    ring_frame(frame, 4, reply, reply_length);
    if (reply_length != 4) fail($sformatf("a frame of 4 bytes left with %0d bytes", reply_length));
    expect_register(SETTLE, 16'h00CD, "SETTLE after a frame of 4 bytes");
    frame = {8'hA5, 8'h5A, 8'h00, 8'h22, 8'h00, SETTLE, 8'h01, 8'h00};
    ring_frame(frame, 8, reply, reply_length);
    if (reply_length != 8 || reply[63:48] != 16'hA55A || reply[15:8] != 8'h81)
      fail($sformatf("a frame of 8 bytes left as %h (%0d bytes)", reply, reply_length));
    expect_register(SETTLE, 16'h0022, "SETTLE after a frame of 8 bytes");
    end_test();

    begin_test("packets_back_to_back");
    for (int index = 1; index <= 6; index++) write_ok(SETTLE, 16'(index));
    expect_register(SETTLE, 16'h0006, "SETTLE after back-to-back writes");
    write_ok(TIMEOUT, 16'h0100);
    write_ok(TEST_PAIRS, 16'h0003);
    write_ok(SETTLE, 16'h0004);
    expect_register(TIMEOUT, 16'h0100, "TIMEOUT");
    expect_register(TEST_PAIRS, 16'h0003, "TEST_PAIRS");
    end_test();
  endtask

  // Counters before a case, and the changes that the case must leave (a negative count is not checked)
  int drops_mark;
  int align_mark;
  int out_mark;
  int missing_mark;

  task automatic mark_counters();
    logic [15:0] data;
    read_ok(DROPS, data);
    drops_mark = data;
    read_ok(ALIGN_ERRORS, data);
    align_mark = data;
    out_mark = rows_out;
    missing_mark = rows_missing;
  endtask

  task automatic expect_counters(input int left, input int lost, input int drops, input int align_errors, input string what);
    logic [15:0] data;
    if (rows_out - out_mark != left || rows_missing - missing_mark != lost)
      fail($sformatf("%s: %0d rows left and %0d were lost, expected %0d and %0d", what, rows_out - out_mark,
                     rows_missing - missing_mark, left, lost));
    read_ok(DROPS, data);
    if (drops >= 0 && int'(data) - drops_mark != drops)
      fail($sformatf("%s: DROPS rose by %0d, expected %0d", what, int'(data) - drops_mark, drops));
    read_ok(ALIGN_ERRORS, data);
    if (int'(data) - align_mark != align_errors)
      fail($sformatf("%s: ALIGN_ERRORS rose by %0d, expected %0d", what, int'(data) - align_mark, align_errors));
  endtask

  task automatic test_alignment();
    int rows_before;
    int missing_before;
    logic [15:0] status;

    begin_test("raw_valid_skew");
    rows_before = rows_out;
    send_row();
    wait_cycles(64);
    send_row();
    wait_cycles(64);
    if (rows_out - rows_before != 2) fail("aligned rows did not leave");
    expect_register(ALIGN_ERRORS, 16'd0, "ALIGN_ERRORS with aligned rows");

    // Tile 3 one cycle late, tile 5 one cycle early. The recovery ends about 10 cycles after the skewed row,
    // so a row 16 cycles after it must leave.
    for (int trial = 0; trial < 2; trial++) begin
      rows_before = rows_out;
      missing_before = rows_missing;
      send_row(trial == 0 ? 3 : 5, trial == 0 ? 1 : -1);
      send_row_at(last_row_edge + 16);
      wait_cycles(64);
      send_row();
      wait_cycles(64);
      send_row();
      wait_stream_idle(20);
      if (rows_out - rows_before != 3 || rows_missing - missing_before != 1)
        fail($sformatf("with tile %0d %s, %0d rows left and %0d were lost, expected 3 and the skewed one",
                       trial == 0 ? 3 : 5, trial == 0 ? "late" : "early", rows_out - rows_before, rows_missing - missing_before));
      expect_register(ALIGN_ERRORS, 16'(trial + 1), "ALIGN_ERRORS after a skewed row");
    end
    expect_register(DROPS, 16'd0, "DROPS after skewed rows with no row during recovery");
    end_test();

    // A row captured two edges after a skewed row, before ctl_accept falls at the tiles, is lost with it
    begin_test("row_behind_skewed_row");
    mark_counters();
    send_row(6, 1);
    send_row_at(last_row_edge + 2);
    wait_cycles(100);
    send_row();
    wait_stream_idle(20);
    expect_counters(1, 2, -1, 1, "a row two edges behind a skewed row");
    end_test();

    // The skew check does not run during a self-test, where the tiles refuse every row
    begin_test("skew_during_selftest");
    write_ok(CONTROL, CLEAR);
    write_ok(TEST_PAIRS, 16'd4);
    mark_counters();
    write_ok(CONTROL, TEST_START);
    wait_cycles(100);
    send_row(3, 1);
    wait_status(TEST_DONE, TEST_DONE, 5000, status);
    wait_stream_idle(20);
    send_row();
    wait_stream_idle(60);
    expect_counters(1, 1, 2, 0, "a skewed row during a self-test");
    end_test();
  endtask

  task automatic test_alignment_under_stall();
    int rows_before;
    int missing_before;
    longint skewed_edge;
    logic [15:0] status;

    // Row A stalls with its last beats in the FIFO and the serializers empty; skewed row B then loads
    // and is suppressed once the stream moves again, while A still leaves whole.
    begin_test("skew_behind_stalled_rows");
    rows_before = rows_out;
    missing_before = rows_missing;
    send_row();
    wait_cycles(4 + COLUMNS - 8);
    ready_kind = "low";
    wait_cycles(10);
    send_row(2, 1);
    skewed_edge = last_row_edge;
    watched_edge = skewed_edge;
    wait_cycles(50);
    ready_kind = "high";
    wait_cycles(64);
    send_row();
    wait_stream_idle(20);
    if (rows_out - rows_before != 2 || rows_missing - missing_before != 1)
      fail($sformatf("%0d rows left and %0d were lost, expected the stalled row and the next one to leave",
                     rows_out - rows_before, rows_missing - missing_before));
    if (watched_row_cycle >= 0)
      fail($sformatf("the row sampled at edge %0d, and at edge %0d by tile 2, left the block from cycle %0d",
                     skewed_edge, skewed_edge + 1, watched_row_cycle));
    expect_register(ALIGN_ERRORS, 16'd1, "ALIGN_ERRORS after the skewed row");
    expect_register(DROPS, 16'd0, "DROPS after a skewed row that every serializer took");
    end_test();

    // Skewed row B arrives while row A drains, so every tile drops B, in two cycles; A must leave whole
    begin_test("skew_behind_draining_row");
    for (int trial = 0; trial < 2; trial++) begin
      mark_counters();
      send_row();
      wait_cycles(12);
      send_row(trial == 0 ? 6 : 1, trial == 0 ? 1 : -1);
      watched_edge = last_row_edge;
      watched_row_cycle = -1;
      wait_cycles(100);
      send_row();
      wait_stream_idle(20);
      expect_counters(2, 1, 2, 1, $sformatf("a row %s one cycle behind a draining row", trial == 0 ? "late" : "early"));
      if (watched_row_cycle >= 0) fail($sformatf("the skewed row left the block from cycle %0d", watched_row_cycle));
    end
    end_test();

    // Skewed row B arrives while a self-test start waits for stalled row A, so every tile refuses it
    begin_test("skew_of_refused_row");
    write_ok(CONTROL, CLEAR);
    write_ok(TEST_PAIRS, 16'd1);
    mark_counters();
    send_row();
    wait_cycles(10);
    ready_kind = "low";
    write_ok(CONTROL, TEST_START);
    wait_cycles(20);
    send_row(4, 1);
    watched_edge = last_row_edge;
    watched_row_cycle = -1;
    wait_cycles(30);
    ready_kind = "high";
    wait_status(TEST_DONE, TEST_DONE, 5000, status);
    wait_stream_idle(20);
    send_row();
    wait_stream_idle(60);
    expect_counters(2, 1, 2, 1, "a skewed row refused while a start waits");
    if (watched_row_cycle >= 0) fail($sformatf("the skewed row left the block from cycle %0d", watched_row_cycle));
    end_test();
  endtask

  task automatic test_refusals();
    logic [15:0] status;
    logic [15:0] data;
    bit error;

    begin_test("refused_weight_access");
    write_ok(WIN_ADDR, window_address(2, 1));
    wait_window();
    row_period = 3;
    calibration_weights_due = 1;
    traffic = 1;
    write_ok(CONTROL, CAL_START);
    wait_status(CALIBRATING, CALIBRATING, 2000, status);
    wait_cycles(600);
    ring_write(WIN_DATA, 16'hDEAD, error);
    if (!error) fail("a weight write during calibration returned no error flag");
    read_status(status);
    if (!(status & REFUSED)) fail($sformatf("a weight write during calibration left STATUS %h", status));
    ring_write(CONTROL, TEST_START, error);
    if (error) fail("test_start during calibration returned the error flag");
    ring_write(CONTROL, CAL_START, error);
    wait_status(BUSY, 16'h0000, 40000, status);
    traffic = 0;
    row_period = 64;
    if ((status & (CAL_DONE | CAL_ABORT | TEST_DONE)) != CAL_DONE)
      fail($sformatf("calibration with refused requests ended with STATUS %h", status));
    wait_stream_idle(20);
    clear_scoreboard();
    check_weight(2, 1, "weight after a refused write");
    check_weight(2, 0, "weight after a refused write");

    write_ok(CONTROL, CLEAR);
    expect_register(STATUS, 16'h0000, "STATUS after clear");
    write_ok(WIN_ADDR, window_address(3, 2));
    wait_window();
    read_ok(WIN_DATA, data);
    write_ok(TEST_PAIRS, 16'd8);
    write_ok(CONTROL, TEST_START);
    wait_status(TESTING, TESTING, 2000, status);
    no_beats_allowed = 1;
    ring_write(WIN_ADDR, window_address(4, 3), error);
    if (!error) fail("a weight fetch during self-test returned no error flag");
    read_status(status);
    if (!(status & REFUSED)) fail($sformatf("a weight fetch during self-test left STATUS %h", status));
    expect_register(WIN_STATUS, 16'h0000, "WIN_STATUS after a refused fetch");
    expect_register(WIN_DATA, data, "WIN_DATA after a refused fetch");
    expect_register(WIN_ADDR, window_address(4, 3), "WIN_ADDR after a refused fetch");
    ring_write(WIN_DATA, 16'hBEEF, error);
    if (!error) fail("a weight write during self-test returned no error flag");
    ring_write(CONTROL, CAL_START, error);
    wait_status(BUSY, 16'h0000, 5000, status);
    no_beats_allowed = 0;
    if ((status & (CAL_DONE | TEST_DONE | REFUSED)) != (TEST_DONE | REFUSED))
      fail($sformatf("self-test with refused requests ended with STATUS %h", status));
    check_weight(4, 3, "weight after a refused write in self-test");
    check_weight(3, 2, "weight after a self-test");
    check_all_weights_by_pixels();
    end_test();
  endtask

  task automatic test_selftest_exits();
    logic [15:0] status;

    begin_test("selftest_stopped_on_odd_cycle");
    write_weight(9, 0, 16'h1357);
    write_weight(200, 3, 16'h7531);
    write_ok(TEST_PAIRS, 16'd0);
    write_ok(CONTROL, TEST_START);
    wait_status(TESTING, TESTING, 2000, status);
    no_beats_allowed = 1;
    wait_cycles(1001);
    write_ok(CONTROL, TEST_STOP);
    wait_status(BUSY, 16'h0000, 5000, status);
    no_beats_allowed = 0;
    if (!(status & TEST_DONE)) fail($sformatf("a stopped self-test ended with STATUS %h", status));
    check_all_weights_by_pixels();
    check_weight(9, 0, "weight after a stopped self-test");
    check_weight(200, 3, "weight after a stopped self-test");
    check_weight(BLOCK_COLUMNS - 1, 2, "weight after a stopped self-test");
    end_test();

    begin_test("selftest_cut_by_ring_reset");
    write_ok(CONTROL, CLEAR);
    write_ok(TEST_PAIRS, 16'd0);
    write_ok(CONTROL, TEST_START);
    wait_status(TESTING, TESTING, 2000, status);
    no_beats_allowed = 1;
    wait_cycles(777);
    @(negedge ring_clk);
    #(1.3ns);
    ring_reset();
    repeat (3) @(negedge ring_clk);
    wait_status(BUSY, 16'h0000, 5000, status);
    no_beats_allowed = 0;
    if ((status & (TEST_DONE | CAL_ABORT)) != TEST_DONE) fail($sformatf("a self-test cut by ring_rst_n ended with STATUS %h", status));
    expect_register(TEST_PAIRS, 16'h0010, "TEST_PAIRS after ring_rst_n");
    check_all_weights_by_pixels();
    check_weight(9, 0, "weight after a self-test cut by ring_rst_n");
    check_weight(200, 3, "weight after a self-test cut by ring_rst_n");
    end_test();

    // A ring reset while a calibration start waits for a stalled row abandons it before any swap word
    begin_test("calibration_start_cut_by_ring_reset");
    write_ok(CONTROL, CLEAR);
    out_mark = rows_out;
    missing_mark = rows_missing;
    send_row();
    wait_cycles(10);
    ready_kind = "low";
    write_ok(CONTROL, CAL_START);
    wait_cycles(20);
    ring_reset();
    repeat (3) @(negedge ring_clk);
    write_ok(CONTROL, CAL_START);
    wait_cycles(50);
    if (swap_ctl !== '0) fail("a swap word left while the calibration start waited");
    ready_kind = "high";
    wait_status(BUSY, 16'h0000, 5000, status);
    if ((status & (CAL_DONE | CAL_ABORT | REFUSED)) != (CAL_ABORT | REFUSED))
      fail($sformatf("a calibration start cut by ring_rst_n, with a second start refused, ended with STATUS %h", status));
    write_ok(CONTROL, CLEAR);
    wait_stream_idle(20);
    if (rows_out - out_mark != 1 || rows_missing != missing_mark) fail("the stalled row did not leave whole");
    expect_register(ALIGN_ERRORS, 16'd0, "ALIGN_ERRORS after a calibration start cut by ring_rst_n");
    expect_register(DROPS, 16'd0, "DROPS after a calibration start cut by ring_rst_n");
    check_all_weights_by_pixels();
    end_test();

    // TIMEOUT 1 gives up after 256 clk cycles without a captured row
    begin_test("calibration_timeout");
    write_ok(CONTROL, CLEAR);
    write_ok(TIMEOUT, 16'd1);
    traffic = 0;
    write_ok(CONTROL, CAL_START);
    wait_status(BUSY, 16'h0000, 3000, status);
    if ((status & (CAL_DONE | CAL_ABORT)) != CAL_ABORT) fail($sformatf("a calibration with no rows ended with STATUS %h", status));
    if (swap_ctl !== '0) fail("the swap word is not 0 after a time-out");
    write_ok(CONTROL, CLEAR);
    end_test();

    test_calibration_behind_abandoned_block();
    test_abandoned_block();
    test_fetch_waiting_at_timeout();

    // rst_n alone ends a calibration: the swap word is 0 from the fourth clk edge, the weights return to
    // nominal and the sticky flags read 0
    begin_test("calibration_cut_by_core_reset");
    write_ok(TIMEOUT, 16'h1000);
    row_period = 3;
    traffic = 1;
    write_ok(CONTROL, CAL_START);
    wait_status(CALIBRATING, CALIBRATING, 2000, status);
    wait_cycles(300);
    if (swap_ctl === '0) fail("the swap word is 0 in the middle of a calibration");
    check_rows = 0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    if (swap_ctl !== '0) fail($sformatf("swap_ctl is %h at the fourth clk edge after rst_n fell", swap_ctl));
    traffic = 0;
    #(RESET_NS * 1ns);
    rst_n = 1'b1;
    wait_cycles(100);
    clear_scoreboard();
    check_rows = 1;
    set_nominal();
    read_status(status);
    if (status != 16'h0000) fail($sformatf("STATUS %h after rst_n cut a calibration", status));
    check_all_weights_by_pixels(COLUMNS);
    end_test();

    begin_test("calibration_cut_by_ring_reset");
    row_period = 3;
    traffic = 1;
    write_ok(CONTROL, CAL_START);
    wait_status(CALIBRATING, CALIBRATING, 2000, status);
    wait_cycles(500);
    // Some bits now carry new weights and the rest keep theirs, so rows are no longer compared
    check_rows = 0;
    ring_reset();
    repeat (3) @(negedge ring_clk);
    wait_status(BUSY, 16'h0000, 5000, status);
    traffic = 0;
    row_period = 64;
    if ((status & (CAL_DONE | CAL_ABORT)) != CAL_ABORT) fail($sformatf("a calibration cut by ring_rst_n ended with STATUS %h", status));
    if (swap_ctl !== '0) fail("the swap word is not 0 after an abandoned calibration");
    wait_stream_idle(20);
    end_test();
  endtask

  // A start write goes out at the next falling ring_clk edge, and its byte 4 is sampled 45 ns later. The core
  // takes the request within 4 clk cycles of that edge, so it acts about 58 clk edges after this call.
  localparam int REQUEST_EDGES = 58;

  task automatic request_with_row(input logic [15:0] control, input int row_offset);
    longint arrival;
    @(negedge ring_clk);
    arrival = cycle + REQUEST_EDGES;
    watched_edge = arrival + row_offset;
    watched_row_cycle = -1;
    fork
      write_ok(CONTROL, control);
      send_row_at(arrival + row_offset);
    join
  endtask

  // A row taken before the request must leave whole, and a later row in the wait must be refused and counted.
  task automatic expect_rows_accounted(input int drops_before, input int missing_before, input string what);
    logic [15:0] data;
    read_ok(DROPS, data);
    if (int'(data) - drops_before != rows_missing - missing_before)
      fail($sformatf("%s: DROPS rose by %0d but %0d rows never left", what, int'(data) - drops_before, rows_missing - missing_before));
  endtask

  task automatic test_mode_change();
    logic [15:0] status;
    logic [15:0] data;
    int drops_before;
    int missing_before;
    int out_before;
    int positions [] = '{0, 20, COLUMNS - 2, COLUMNS - 1};
    int offsets [] = '{0, 1, 2, 3, 4, 5};

    begin_test("selftest_start_at_beat_positions");
    write_ok(TEST_PAIRS, 16'd1);
    foreach (positions[index]) begin
      read_ok(DROPS, data);
      drops_before = data;
      missing_before = rows_missing;
      out_before = rows_out;
      // beat k of the row leaves FIRST_BEAT_CYCLES - 1 + k edges after the row is sampled
      request_with_row(TEST_START, 1 - FIRST_BEAT_CYCLES - positions[index]);
      wait_status(TEST_DONE, TEST_DONE, 5000, status);
      wait_stream_idle(10);
      if (rows_out - out_before != 1) fail($sformatf("start at beat %0d: the row in flight did not leave whole", positions[index]));
      send_row();
      wait_stream_idle(60);
      expect_rows_accounted(drops_before, missing_before, $sformatf("start at beat %0d", positions[index]));
      if (rows_out - out_before != 2) fail($sformatf("start at beat %0d: correction did not resume", positions[index]));
      write_ok(CONTROL, CLEAR);
    end
    end_test();

    begin_test("selftest_start_with_stalled_row_end");
    read_ok(DROPS, data);
    drops_before = data;
    missing_before = rows_missing;
    out_before = rows_out;
    send_row();
    wait_cycles(COLUMNS);
    ready_kind = "low";
    write_ok(CONTROL, TEST_START);
    wait_cycles(100);
    ready_kind = "high";
    wait_status(TEST_DONE, TEST_DONE, 5000, status);
    wait_stream_idle(20);
    if (rows_out - out_before != 1) fail("the stalled row did not leave whole before the self-test");
    expect_rows_accounted(drops_before, missing_before, "stalled row end");
    write_ok(CONTROL, CLEAR);
    end_test();

    // Rows every 64 cycles, with the capture swept across the cycle in which ctl_accept falls at the tiles.
    // Each row must either leave whole or be refused and counted in DROPS.
    begin_test("selftest_request_at_row_capture");
    foreach (offsets[index]) begin
      read_ok(DROPS, data);
      drops_before = data;
      missing_before = rows_missing;
      send_row();
      request_with_row(TEST_START, offsets[index]);
      wait_status(TEST_DONE, TEST_DONE, 5000, status);
      wait_stream_idle(10);
      send_row();
      wait_stream_idle(60);
      $display("row at offset %0d from the request: %s", offsets[index], watched_row_cycle >= 0 ? "emitted" : "not emitted");
      expect_rows_accounted(drops_before, missing_before, $sformatf("row at offset %0d from the request", offsets[index]));
      write_ok(CONTROL, CLEAR);
    end
    end_test();

    // Rows keep coming through the self-test, and every row that does not leave is counted in DROPS
    begin_test("selftest_grant_under_backpressure");
    read_ok(DROPS, data);
    drops_before = data;
    missing_before = rows_missing;
    write_ok(TEST_PAIRS, 16'd4);
    ready_kind = "three_in_four";
    row_period = 64;
    traffic = 1;
    wait_cycles(200);
    write_ok(CONTROL, TEST_START);
    wait_status(TEST_DONE, TEST_DONE, 20000, status);
    wait_cycles(200);
    traffic = 0;
    ready_kind = "high";
    wait_stream_idle(20);
    if (rows_missing - missing_before < 4) fail($sformatf("only %0d rows were lost to a self-test", rows_missing - missing_before));
    expect_rows_accounted(drops_before, missing_before, "rows during a self-test");
    end_test();
  endtask

  // A calibration abandoned in the add block of W8 leaves that block in the tiles, which end it as soon as
  // their mode pins show correction. The rows that follow in correction only leave as pixels, and the next
  // calibration measures every bit with its own settle rows and blocks. Rows come every 16 cycles, so none
  // can pass between the end of a block and the next command, and every row count below is exact.
  localparam int BLOCK_ROWS = 32;
  localparam int SLOW_ROW_PERIOD = 16;
  localparam int ABANDONED_BLOCK_ROWS = 10;
  localparam int CORRECTION_ROWS = 5;

  task automatic wait_swap_word(input logic [7:0] word, input int limit_cycles);
    for (int count = 0; count < limit_cycles && swap_ctl !== {TILES{word}}; count++) @(negedge clk);
    if (swap_ctl !== {TILES{word}}) fail($sformatf("the swap word did not reach %h in every tile within %0d cycles", word, limit_cycles));
  endtask

  task automatic test_calibration_behind_abandoned_block();
    logic [15:0] status;
    logic [7:0] steps [$];
    int counts [$];
    longint arrival;

    begin_test("calibration_behind_abandoned_block");
    steps = '{8'h00, 8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80, 8'h00};
    write_ok(SETTLE, 16'(DIE_SETTLE_ROWS));
    write_ok(TIMEOUT, 16'd1);
    write_ok(CONTROL, CLEAR);

    // Time-out inside the add block of W8
    write_ok(CONTROL, CAL_START);
    wait_swap_word(8'h01, 2000);
    row_period = SLOW_ROW_PERIOD;
    row_count_down = 1;
    traffic = 1;
    for (int count = 0; count < 1000 && (die_swap != 8'h01 || swap_rows < DIE_SETTLE_ROWS + ABANDONED_BLOCK_ROWS); count++)
      @(negedge clk);
    traffic = 0;
    wait_status(BUSY, 16'h0000, 3000, status);
    if ((status & (CAL_DONE | CAL_ABORT)) != CAL_ABORT)
      fail($sformatf("a calibration timed out in a block ended with STATUS %h", status));
    if (swap_ctl !== '0) fail("the swap word is not 0 after the time-out");

    // Rows in correction leave whole
    write_ok(TIMEOUT, 16'h1000);
    write_ok(CONTROL, CLEAR);
    clear_scoreboard();
    mark_counters();
    repeat (CORRECTION_ROWS) begin
      send_row();
      wait_cycles(64);
    end
    wait_stream_idle(20);
    expect_counters(CORRECTION_ROWS, 0, 0, 0, "rows in correction behind an abandoned block");

    // New start behind a draining row, with a refused row in its wait
    mark_counters();
    calibration_weights_due = 1;
    swap_words.delete();
    swap_trace = 1;
    @(negedge ring_clk);
    arrival = cycle + REQUEST_EDGES;
    fork
      write_ok(CONTROL, CAL_START);
      begin
        send_row_at(arrival - 12);
        send_row_at(arrival + 12);
      end
    join

    // Calibration rows until the last settle rows after W11
    wait_swap_word(8'h01, 2000);
    swap_row_counts.delete();
    row_count_down = 1;
    traffic = 1;
    for (int count = 0; count < 10000 && (calibration_weights_due || swap_rows < DIE_SETTLE_ROWS); count++) @(negedge clk);
    traffic = 0;
    wait_status(BUSY, 16'h0000, 3000, status);
    swap_trace = 0;
    row_period = 64;
    if ((status & (CAL_DONE | CAL_ABORT)) != CAL_DONE)
      fail($sformatf("the calibration behind an abandoned block ended with STATUS %h", status));
    if (calibration_weights_due) fail("the swap word never left the negative half of capacitor 11");
    if (swap_words != steps) fail($sformatf("the swap word went through %p, expected %p", swap_words, steps));

    // Nothing of the abandoned block is left, so the first swap word takes its settle rows and one block
    repeat (8) counts.push_back(DIE_SETTLE_ROWS + BLOCK_ROWS);
    $display("rows under each swap word: %p", swap_row_counts);
    if (swap_row_counts != counts) fail($sformatf("rows under each swap word were %p, expected %p", swap_row_counts, counts));

    wait_stream_idle(20);
    expect_counters(1, 0, 1, 0, "a calibration start behind an abandoned block");
    clear_scoreboard();
    check_all_weights_by_pixels();
    for (int bit_index = 0; bit_index < 4; bit_index++)
      check_weight(6 * COLUMNS + 29, bit_index, "weight calibrated behind an abandoned block");
    end_test();
  endtask

  // Blocks left by an abandoned calibration. Each case abandons a calibration early in the add block of
  // W8, so that every tile is in a block that has had fewer than 32 rows, and no row comes afterwards.
  // The block ends when the tiles return to correction, so the next weight access and the next start
  // must not wait for rows.
  localparam int TIMEOUT_CYCLES = 256;
  localparam int SECOND_READ_CYCLES = 15;

  task automatic abandon_in_block();
    logic [15:0] status;
    longint last_edge;
    int rows;
    int gap;

    rows = 2 + $urandom % 12;
    write_ok(TIMEOUT, 16'd1);
    write_ok(SETTLE, 16'd0);
    write_ok(CONTROL, CAL_START | CLEAR);
    wait_swap_word(8'h01, 2000);
    send_row();
    repeat (rows - 1) send_row_at(last_row_edge + 3);
    last_edge = last_row_edge;

    // The count starts once the status register shows the last row, and the swap word then needs 2 cycles to the pins
    while (swap_ctl !== '0 && cycle < last_edge + TIMEOUT_CYCLES + 16) @(negedge clk);
    gap = int'(cycle - last_edge);
    if (verbose) $display("%0d rows, the swap word left 0x01 %0d cycles after the last one", rows, gap);
    if (swap_ctl !== '0) fail($sformatf("the swap word is %h %0d cycles after the last row with TIMEOUT 1", swap_ctl, gap));
    else if (gap < TIMEOUT_CYCLES) fail($sformatf("the time-out fired %0d cycles after the last row", gap));
    wait_status(BUSY, 16'h0000, 2000, status);
    if ((status & (BUSY | CAL_DONE | CAL_ABORT | TEST_DONE | REFUSED)) != CAL_ABORT)
      fail($sformatf("a calibration timed out after %0d rows ended with STATUS %h", rows, status));
    clear_scoreboard();
  endtask

  // A window access in correction completes within 12 ring_clk cycles of its byte 4. Of two reads straight
  // behind it, the first samples pending 7 cycles after byte 4 and may find it high, the second 15 cycles after.
  task automatic expect_window_done(input string what);
    logic [15:0] first;
    logic [15:0] second;
    read_ok(WIN_STATUS, first);
    read_ok(WIN_STATUS, second);
    if (second[0])
      fail($sformatf("%s: WIN_STATUS.pending is still high %0d ring_clk cycles after byte 4 (%h, then %h)", what,
                     SECOND_READ_CYCLES, first, second));
  endtask

  task automatic test_abandoned_block();
    logic [15:0] status;
    logic [15:0] value;
    logic [7:0] steps [$];
    bit error;
    int column;
    int bit_index;
    int rows;
    int rows_mark;
    logic [111:0] signature;

    steps = '{8'h00, 8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80, 8'h00};

    begin_test("fetch_after_abandoned_block");
    column = $urandom % BLOCK_COLUMNS;
    bit_index = $urandom % 4;
    write_weight(column, bit_index, 16'($urandom));
    abandon_in_block();
    write_ok(WIN_ADDR, window_address(column, bit_index));
    expect_window_done("fetch behind an abandoned block");
    read_ok(WIN_DATA, value);
    if (value !== weights[column][bit_index])
      fail($sformatf("W%0d of block column %0d reads %h behind an abandoned block, expected %h", 8 + bit_index, column,
                     value, weights[column][bit_index]));
    end_test();

    begin_test("weight_write_after_abandoned_block");
    column = $urandom % BLOCK_COLUMNS;
    bit_index = $urandom % 4;
    write_ok(WIN_ADDR, window_address(column, bit_index));
    wait_window();
    abandon_in_block();
    value = 16'($urandom);
    ring_write(WIN_DATA, value, error);
    if (error) fail("a weight write behind an abandoned block returned the error flag");
    expect_window_done("weight write behind an abandoned block");
    weights[column][bit_index] = value;
    check_weight(column, bit_index, "weight written behind an abandoned block");
    read_status(status);
    if (status & (BUSY | REFUSED)) fail($sformatf("STATUS %h after window accesses behind an abandoned block", status));
    check_all_weights_by_pixels();
    end_test();

    // SETTLE goes back to the die's settle rows, so that the new weights can be compared with the model
    begin_test("calibration_after_abandoned_block");
    column = $urandom % BLOCK_COLUMNS;
    bit_index = $urandom % 4;
    abandon_in_block();
    write_ok(TIMEOUT, 16'h1000);
    write_ok(SETTLE, 16'(DIE_SETTLE_ROWS));
    write_ok(WIN_ADDR, window_address(column, bit_index));
    calibration_weights_due = 1;
    swap_words.delete();
    swap_trace = 1;
    write_ok(CONTROL, CAL_START | CLEAR);
    row_period = 2;
    row_count_down = 1;
    traffic = 1;
    expect_window_done("fetch ahead of a calibration behind an abandoned block");
    read_ok(WIN_DATA, value);
    if (value !== weights[column][bit_index])
      fail($sformatf("W%0d of block column %0d reads %h, expected %h", 8 + bit_index, column, value, weights[column][bit_index]));
    wait_status(BUSY, 16'h0000, 20000, status);
    traffic = 0;
    swap_trace = 0;
    row_period = 64;
    if ((status & (CAL_DONE | CAL_ABORT | TEST_DONE | REFUSED)) != CAL_DONE)
      fail($sformatf("a calibration behind an abandoned block ended with STATUS %h", status));
    if (calibration_weights_due) fail("the swap word never left the negative half of capacitor 11");
    if (swap_words != steps) fail($sformatf("the swap word went through %p, expected %p", swap_words, steps));
    wait_stream_idle(20);
    clear_scoreboard();
    check_all_weights_by_pixels();
    check_weight(column, bit_index, "weight calibrated behind an abandoned block");
    end_test();

    // The weights are now the model's calibrated ones, and TEST_PAIRS at 16 gives the model's signature
    begin_test("selftest_after_abandoned_block");
    column = $urandom % BLOCK_COLUMNS;
    bit_index = $urandom % 4;
    abandon_in_block();
    write_ok(TIMEOUT, 16'h1000);
    write_ok(TEST_PAIRS, 16'd16);
    write_ok(WIN_ADDR, window_address(column, bit_index));
    write_ok(CONTROL, TEST_START | CLEAR);
    row_period = 2;
    row_count_down = 1;
    traffic = 1;
    expect_window_done("fetch ahead of a self-test behind an abandoned block");
    read_ok(WIN_DATA, value);
    if (value !== weights[column][bit_index])
      fail($sformatf("W%0d of block column %0d reads %h, expected %h", 8 + bit_index, column, value, weights[column][bit_index]));
    wait_status(BUSY, 16'h0000, 20000, status);
    traffic = 0;
    row_period = 64;
    if ((status & (CAL_DONE | CAL_ABORT | TEST_DONE | REFUSED)) != TEST_DONE)
      fail($sformatf("a self-test behind an abandoned block ended with STATUS %h", status));
    read_signature(signature);
    if (signature !== signatures[0]) fail($sformatf("signature %h, the model gives %h", signature, signatures[0]));
    wait_stream_idle(20);
    clear_scoreboard();
    check_all_weights_by_pixels();
    end_test();

    // A ring reset of the specification's minimum length, 4 to 13 rows into the add block of W8, with rows
    // every 64 cycles throughout
    begin_test("calibration_after_ring_reset_in_block");
    column = $urandom % BLOCK_COLUMNS;
    bit_index = $urandom % 4;
    write_ok(CONTROL, CLEAR);
    write_ok(TIMEOUT, 16'h1000);
    write_ok(SETTLE, 16'd0);
    row_period = 64;
    row_count_down = 1;
    traffic = 1;
    write_ok(CONTROL, CAL_START);
    wait_swap_word(8'h01, 3000);
    rows = 4 + $urandom % 10;
    rows_mark = rows_presented;
    while (rows_presented - rows_mark < rows) @(negedge clk);
    wait_cycles($urandom % 64);
    if (swap_ctl !== {TILES{8'h01}}) fail($sformatf("the swap word is %h %0d rows into the add block of W8", swap_ctl, rows));
    ring_reset();
    repeat (3) @(negedge ring_clk);
    if (swap_ctl !== '0) fail("the swap word is not 0 after a ring reset abandoned the calibration");
    calibration_weights_due = 1;
    swap_words.delete();
    swap_trace = 1;
    write_ok(WIN_ADDR, window_address(column, bit_index));
    write_ok(CONTROL, CAL_START);
    expect_window_done("fetch behind a block cut by a ring reset");
    read_ok(WIN_DATA, value);
    if (value !== weights[column][bit_index])
      fail($sformatf("W%0d of block column %0d reads %h, expected %h", 8 + bit_index, column, value, weights[column][bit_index]));
    wait_status(BUSY, 16'h0000, 40000, status);
    traffic = 0;
    swap_trace = 0;
    if ((status & (CAL_DONE | CAL_ABORT | TEST_DONE | REFUSED)) != (CAL_DONE | CAL_ABORT))
      fail($sformatf("a ring reset in a block and a new calibration left STATUS %h", status));
    if (calibration_weights_due) fail("the swap word never left the negative half of capacitor 11");
    if (swap_words != steps) fail($sformatf("the swap word went through %p, expected %p", swap_words, steps));
    wait_stream_idle(20);
    clear_scoreboard();
    check_all_weights_by_pixels();
    check_weight(column, bit_index, "weight calibrated behind a block cut by a ring reset");
    write_ok(CONTROL, CLEAR);
    end_test();
  endtask

  // A fetch that waits for a block when the time-out abandons the calibration. A fetch sent within 40
  // cycles of the last row reaches the core long before the time-out and waits for the block; a fetch
  // timed in ring_clk cycles from rows that start at each of the ten phases of ring_clk reaches the core
  // at ten consecutive edges around the time-out, before it, while the calibration returns or after.
  // Each time the calibration must return with cal_abort and busy low, and the fetch must then complete
  // with the weight as it stands.
  localparam int ABANDON_ROWS = 6;

  // The time-out counts from the status register's view of the last row, a few edges after the edge
  // that captured it
  localparam int TIMEOUT_EDGES = TIMEOUT_CYCLES + 4;

  task automatic abandon_with_fetch(input int column, input int bit_index, input bit timed, input int fetch_cycles,
                                    input int phase, input string what);
    logic [15:0] status;
    logic [15:0] data;
    longint last_edge;
    longint arrival;
    bit fetch_done;

    write_ok(TIMEOUT, 16'd1);
    write_ok(SETTLE, 16'd0);
    write_ok(CONTROL, CAL_START | CLEAR);
    wait_swap_word(8'h01, 2000);

    // Rows one every cycle from a known phase of ring_clk
    @(negedge ring_clk);
    wait_cycles(phase);
    send_row();
    repeat (ABANDON_ROWS - 1) send_row_at(last_row_edge + 1);
    last_edge = last_row_edge;

    fetch_done = 0;
    arrival = -1;
    fork
      begin
        if (timed) begin
          @(negedge ring_clk);
          while (cycle + REQUEST_EDGES < last_edge + TIMEOUT_EDGES - 2) @(negedge ring_clk);
        end else begin
          wait_cycles(fetch_cycles);
          @(negedge ring_clk);
        end
        arrival = cycle + REQUEST_EDGES;
        write_ok(WIN_ADDR, window_address(column, bit_index));
        fetch_done = 1;
      end
    join_none
    while (swap_ctl !== '0 && cycle < last_edge + TIMEOUT_CYCLES + 16) @(negedge clk);
    if (swap_ctl !== '0) fail($sformatf("%s: the swap word is %h %0d cycles after the last row with TIMEOUT 1", what, swap_ctl,
                                        cycle - last_edge));
    wait (fetch_done);
    if (verbose) $display("%s: the fetch reaches the core about %0d edges after the last row", what, arrival - last_edge);

    // The return and the fetch take a few tens of cycles
    wait_status(BUSY, 16'h0000, 3000, status);
    if ((status & (BUSY | CAL_DONE | CAL_ABORT | TEST_DONE | REFUSED)) != CAL_ABORT)
      fail($sformatf("%s: the calibration ended with STATUS %h", what, status));
    wait_window(4);
    read_ok(WIN_DATA, data);
    if (data !== weights[column][bit_index])
      fail($sformatf("%s: W%0d of block column %0d reads %h, expected %h", what, 8 + bit_index, column, data,
                     weights[column][bit_index]));
    write_ok(CONTROL, CLEAR);
    clear_scoreboard();
  endtask

  task automatic test_fetch_waiting_at_timeout();
    begin_test("fetch_waiting_at_timeout");
    for (int round = 0; round < 2; round++)
      abandon_with_fetch($urandom % BLOCK_COLUMNS, $urandom % 4, 0, $urandom % 31, $urandom % 10, "fetch sent in the block");
    end_test();

    begin_test("fetch_arriving_at_timeout");
    for (int phase = 0; phase < 10; phase++)
      abandon_with_fetch($urandom % BLOCK_COLUMNS, $urandom % 4, 1, 0, phase, $sformatf("fetch at phase %0d", phase));
    check_all_weights_by_pixels();
    end_test();
  endtask

  // Settings as the ring registers should hold them
  logic [15:0] expected_settle = 16'h0004;
  logic [15:0] expected_pairs = 16'h0010;
  logic [15:0] expected_timeout = 16'h1000;
  int writes_since_reset = 0;

  task automatic write_setting(input logic [7:0] address, input logic [15:0] value);
    write_ok(address, value);
    writes_since_reset++;
    case (address)
      SETTLE: expected_settle = value & 16'h00FF;
      TEST_PAIRS: expected_pairs = value;
      TIMEOUT: expected_timeout = value;
      default: ;
    endcase
  endtask

  // A reset of one kind at the minimum length in mid-traffic, then a ring access and rows at once
  task automatic reset_case(input string kind, input bit odd_writes);
    logic [15:0] status;
    logic [15:0] fetched;
    longint release_cycle;
    bit error;
    int out_before;
    bit core;
    bit ring;

    core = kind != "ring";
    ring = kind != "core";
    begin_test($sformatf("reset_%s_after_%0s_writes", kind, odd_writes ? "odd" : "even"));
    write_weight(10, 2, 16'h4567);
    write_setting(SETTLE, 16'(3 + odd_writes));
    write_setting(TEST_PAIRS, 16'd1);
    if ((writes_since_reset % 2) != odd_writes) write_setting(TIMEOUT, 16'h0800);

    ready_kind = "random";
    ready_percent = 80;
    row_period = 64;
    traffic = 1;
    wait_cycles(64 * 2 + 17);
    @(negedge clk);
    #(0.2ns);
    ready_kind = "high";
    traffic = 0;
    if (core) rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    #(RESET_NS * 1ns);
    writes_since_reset = 0;
    if (core) begin
      clear_scoreboard();
      set_nominal();
    end
    if (ring) begin
      expected_settle = 16'h0004;
      expected_pairs = 16'h0010;
      expected_timeout = 16'h1000;
    end

    // The core reset releases at the second clk edge after rst_n rises, and the tiles take rows
    // from the third edge after that.
    out_before = rows_out;
    @(negedge clk);
    release_cycle = cycle;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    if (core) begin
      send_row_at(release_cycle + 4);
      send_row_at(release_cycle + 5);
    end

    // The ring node takes a frame whose first byte is sampled at the third ring_clk edge after release
    if (ring) repeat (2) @(posedge ring_clk);
    ring_write(WIN_ADDR, window_address(10, 2), error);
    if (error) fail("the first ring access after the reset returned the error flag");
    repeat (WINDOW_GAP) @(negedge ring_clk);
    read_ok(WIN_DATA, fetched);
    if (fetched !== weights[10][2]) fail($sformatf("the first fetch after the reset read %h, expected %h", fetched, weights[10][2]));
    wait_stream_idle(20);
    if (core && (rows_out - out_before != 1 || rows_missing != 1))
      fail($sformatf("rows sampled 4 and 5 edges after rst_n rose: %0d left, %0d lost; only the second may leave",
                     rows_out - out_before, rows_missing));

    read_status(status);
    if (status & ~REFUSED) fail($sformatf("STATUS %h after the reset", status));
    expect_register(SETTLE, expected_settle, "SETTLE after the reset");
    expect_register(TEST_PAIRS, expected_pairs, "TEST_PAIRS after the reset");
    expect_register(TIMEOUT, expected_timeout, "TIMEOUT after the reset");
    expect_register(DROPS, 16'd0, "DROPS after the reset");
    expect_register(ALIGN_ERRORS, 16'd0, "ALIGN_ERRORS after the reset");
    expect_register(SIG0, 16'h0000, "SIG0 after the reset");
    if (swap_ctl !== '0) fail("swap_ctl is not 0 after the reset");

    // nothing starts by itself, and the next start is taken once
    wait_cycles(200);
    read_status(status);
    if (status & (BUSY | CALIBRATING | TESTING)) fail($sformatf("an operation started by itself after the reset: STATUS %h", status));
    write_setting(TEST_PAIRS, 16'd1);
    write_ok(CONTROL, TEST_START);
    wait_status(BUSY, 16'h0000, 5000, status);
    if ((status & (TEST_DONE | CAL_DONE | CAL_ABORT)) != TEST_DONE) fail($sformatf("a self-test after the reset ended with STATUS %h", status));
    write_ok(CONTROL, CLEAR);
    send_row();
    wait_stream_idle(60);
    end_test();
  endtask

  task automatic test_resets();
    real delays [] = '{1.1, 3.1, 11.1, 21.1, 31.1};
    longint release_cycle;
    logic [15:0] status;
    logic [63:0] reply;
    int reply_length;
    bit error;

    reset_case("core", 1);
    reset_case("core", 0);
    reset_case("ring", 1);
    reset_case("ring", 0);
    reset_case("both", 1);
    reset_case("both", 0);

    // With test_mode high the core reset follows rst_n, so the tiles take rows from the third edge after it rises
    begin_test("reset_bypass_in_test_mode");
    test_mode = 1'b1;
    clear_scoreboard();
    @(negedge clk);
    rst_n = 1'b0;
    #(RESET_NS * 1ns);
    set_nominal();
    mark_counters();
    @(negedge clk);
    release_cycle = cycle;
    rst_n = 1'b1;
    send_row_at(release_cycle + 2);
    send_row_at(release_cycle + 3);
    wait_stream_idle(20);
    test_mode = 1'b0;
    if (rows_out - out_mark != 1 || rows_missing - missing_mark != 1)
      fail($sformatf("rows sampled 2 and 3 edges after rst_n rose in test mode: %0d left, %0d lost; only the second may leave",
                     rows_out - out_mark, rows_missing - missing_mark));
    end_test();

    begin_test("core_writes_refused_in_core_reset");
    rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_write(CONTROL, CAL_START, error);
    if (!error) fail("a CONTROL write while the core is in reset returned no error flag");
    ring_write(WIN_DATA, 16'h1111, error);
    if (!error) fail("a WIN_DATA write while the core is in reset returned no error flag");
    read_status(status);
    if (!(status & CORE_RESET)) fail($sformatf("STATUS %h in core reset lacks core_reset", status));
    ring_write(WIN_ADDR, window_address(5, 3), error);
    if (!error) fail("a WIN_ADDR write while the core is in reset returned no error flag");
    write_setting(SETTLE, 16'h0009);
    rst_n = 1'b1;
    wait_cycles(200);
    read_status(status);
    if (status & (BUSY | CALIBRATING | CORE_RESET)) fail($sformatf("STATUS %h after a refused start in core reset", status));
    expect_register(SETTLE, 16'h0009, "SETTLE written in core reset");
    expect_register(WIN_ADDR, window_address(5, 3), "WIN_ADDR written in core reset");
    expect_register(WIN_STATUS, 16'h0000, "WIN_STATUS after a fetch refused in core reset");
    end_test();

    begin_test("ring_input_ignored_in_ring_reset");
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    fork
      begin
        ring_frame({16'h0000, 8'h00, 8'h33, 8'h00, SETTLE, 8'h01, 8'h00}, 6, reply, reply_length);
        if (reply_length != 0) fail("the ring answered in ring reset");
      end
      #(RESET_NS * 1ns) ring_rst_n = 1'b1;
    join
    repeat (2) @(negedge ring_clk);
    expect_register(SETTLE, 16'h0004, "SETTLE after a write in ring reset");
    end_test();

    // A frame that is already running when the ring reset ends is neither forwarded nor acted on, and the
    // next frame is taken whole. ring_rst_n rises at the falling edge that drives byte 2 (40 ns after it
    // fell), so the reset releases at the rising edge that samples byte 3, and a frame could first start
    // with byte 4. The running frame ends with byte 3, 4, 5 or 11. From byte 4 on its bytes read as a write
    // of 0x5A to SETTLE with hop 0, and bytes 0 to 3 are 0.
    begin_test("frame_running_at_ring_reset_end");
    for (int after = 0; after < 4; after++) begin
      logic [7:0] bytes [12];
      int length;
      length = after == 3 ? 12 : 4 + after;
      foreach (bytes[index]) bytes[index] = 8'h00;
      bytes[5] = 8'h01;
      bytes[6] = SETTLE;
      bytes[8] = 8'h5A;
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      @(negedge ring_clk);
      for (int index = 0; index < length + 3; index++) begin
        @(negedge ring_clk);
        if (ring_out_frame !== 1'b0)
          fail($sformatf("a frame of %0d bytes running when the ring reset ended left a byte before byte %0d was driven",
                         length, index));
        if (index == 2) ring_rst_n = 1'b1;
        ring_in_frame = index < length;
        ring_in_data = index < length ? bytes[index] : 8'h00;
      end
      expect_register(SETTLE, 16'h0004, $sformatf("SETTLE after a frame of %0d bytes running when the ring reset ended", length));
      write_ok(SETTLE, 16'(8'h30 + after));
      expect_register(SETTLE, 16'(8'h30 + after), $sformatf("SETTLE written after a frame of %0d bytes running when the ring reset ended", length));
    end
    write_ok(SETTLE, 16'h0004);
    end_test();

    // A reset while a start crosses to the core: before the core takes the word (1 and 3 ns after the edge
    // of byte 4), and in each of the next three ring cycles, while the acknowledgement returns. The reply may
    // be cut; afterwards the block must be idle and take the next start once.
    begin_test("reset_during_request_transfer");
    write_ok(TEST_PAIRS, 16'd1);
    for (int kind = 0; kind < 3; kind++)
      foreach (delays[index]) begin
        fork
          ring_frame({16'h0000, 8'h00, TEST_START[7:0], TEST_START[15:8], CONTROL, 8'h01, 8'h00}, 6, reply, reply_length);
          begin
            repeat (5) @(posedge ring_clk);
            #(delays[index] * 1ns);
            if (kind != 1) rst_n = 1'b0;
            if (kind != 0) ring_rst_n = 1'b0;
            #(RESET_NS * 1ns);
            rst_n = 1'b1;
            ring_rst_n = 1'b1;
          end
        join
        repeat (3) @(negedge ring_clk);
        if (kind != 0) write_ok(TEST_PAIRS, 16'd1);
        wait_status(BUSY, 16'h0000, 3000, status);
        wait_cycles(100);
        read_status(status);
        if (status & (BUSY | CALIBRATING | TESTING))
          fail($sformatf("reset %0d at %0.1f ns after byte 4: STATUS %h", kind, delays[index], status));
        write_ok(CONTROL, CLEAR);
        write_ok(CONTROL, TEST_START);
        wait_status(BUSY, 16'h0000, 3000, status);
        if ((status & (TEST_DONE | REFUSED)) != TEST_DONE)
          fail($sformatf("reset %0d at %0.1f ns after byte 4: the next self-test ended with STATUS %h", kind, delays[index], status));
      end
    set_nominal();
    check_all_weights_by_pixels(COLUMNS);
    end_test();
  endtask

  // Backpressure on the pixel stream

  // Rows that a case sent must all have left whole, in order, with no drop and no alignment error
  task automatic expect_rows_whole(input int sent, input string what);
    wait_stream_idle(20);
    expect_counters(sent, 0, 0, 0, what);
    if (beat_index != 0) fail($sformatf("%s: the stream stopped %0d beats into a row", what, beat_index));
    if (expected_rows.size() != 0) fail($sformatf("%s: %0d presented rows never left", what, expected_rows.size()));
    if (stalls.size() != 0) fail($sformatf("%s: %0d scripted stalls found no beat to stall", what, stalls.size()));
    $display("%s: %0d rows, %0d stalled cycles so far in the run", what, sent, stalled_cycles);
    stalls.delete();
  endtask

  // Presented rows still waiting at the end of a case were lost in the tiles
  function automatic void retire_waiting_rows();
    rows_missing += expected_rows.size();
    expected_rows.delete();
    expected_edges.delete();
  endfunction

  task automatic test_ready_toggle();
    logic [15:0] data;
    int sent;
    int lost;
    string parity [2] = '{"even", "odd"};

    // At half rate a row needs about twice its drain, so rows come every 2 COLUMNS + 16 cycles
    begin_test("ready_toggle");
    for (int phase = 0; phase < 2; phase++) begin
      mark_counters();
      row_drains.delete();
      ready_phase = phase;
      ready_kind = "toggle";
      send_row();
      for (int index = 1; index < 6; index++) send_row_at(last_row_edge + 2 * COLUMNS + 16);
      expect_rows_whole(6, $sformatf("pix_ready high on %s cycles", parity[phase]));
      if (row_drains.size() != 0) $display("a row drained in %0d cycles with pix_ready toggling", row_drains[0]);
    end

    // Rows every COLUMNS cycles outrun a toggling pix_ready. Every row either leaves whole or is dropped and
    // counted in DROPS.
    mark_counters();
    sent = 8;
    send_row();
    for (int index = 1; index < sent; index++) send_row_at(last_row_edge + COLUMNS);
    wait_stream_idle(20);
    retire_waiting_rows();
    ready_kind = "high";
    lost = rows_missing - missing_mark;
    read_ok(DROPS, data);
    $display("rows every %0d cycles with pix_ready toggling: %0d left, %0d dropped, DROPS rose by %0d", COLUMNS,
             rows_out - out_mark, lost, int'(data) - drops_mark);
    if (rows_out - out_mark + lost != sent) fail($sformatf("%0d rows sent, %0d left and %0d lost", sent, rows_out - out_mark, lost));
    if (lost == 0) fail($sformatf("rows every %0d cycles at half rate were all taken", COLUMNS));
    if (int'(data) - drops_mark != lost) fail($sformatf("DROPS rose by %0d but %0d rows never left", int'(data) - drops_mark, lost));
    expect_register(ALIGN_ERRORS, 16'(align_mark), "ALIGN_ERRORS after rows at half rate");
    end_test();
  endtask

  task automatic test_stall_lengths();
    int lengths [] = '{1, 2, FIFO_DEPTH, FIFO_DEPTH + 1, FIFO_DEPTH + 2};
    int positions [] = '{0, 1, COLUMNS / 2, COLUMNS - 2, COLUMNS - 1};
    int stall_lengths_sent [$];
    int sent;
    int position;
    int drain;

    // pix_valid does not wait for pix_ready
    begin_test("stall_before_first_beat");
    wait_stream_idle(20);
    mark_counters();
    ready_kind = "low";
    wait_cycles(10);
    send_row();
    wait (pix_valid === 1'b1);
    @(negedge clk);
    if (cycle - last_row_edge + 1 != FIRST_BEAT_CYCLES)
      fail($sformatf("with pix_ready low, pix_valid rose %0d cycles after raw_valid, expected %0d", cycle - last_row_edge + 1,
                     FIRST_BEAT_CYCLES));
    wait_cycles(3 * FIFO_DEPTH);
    if (beat_index != 0 || rows_out != out_mark) fail("a beat left while pix_ready was low");
    ready_kind = "high";
    expect_rows_whole(1, "row offered with pix_ready low");
    end_test();

    // One stall in each row, the rows coming every 64 cycles as in the fastest sensor mode. The stream
    // goes on at one beat per cycle when pix_ready returns, so a row takes its COLUMNS cycles plus the stall.
    begin_test("stall_lengths");
    wait_stream_idle(20);
    mark_counters();
    row_drains.delete();
    sent = 0;
    foreach (lengths[length_index])
      foreach (positions[position_index]) begin
        stalls.push_back('{out_mark + sent, positions[position_index], lengths[length_index]});
        stall_lengths_sent.push_back(lengths[length_index]);
        sent++;
      end
    ready_kind = "stalls";
    send_row();
    for (int index = 1; index < sent; index++) send_row_at(last_row_edge + 64);
    expect_rows_whole(sent, $sformatf("stalls of 1, 2 and %0d to %0d cycles", FIFO_DEPTH, FIFO_DEPTH + 2));
    ready_kind = "high";
    // a row is timed from its first beat taken, so a stall at beat 0 does not count
    foreach (row_drains[index]) begin
      position = positions[index % $size(positions)];
      drain = COLUMNS + (position == 0 ? 0 : stall_lengths_sent[index]);
      if (index < sent && row_drains[index] != drain)
        fail($sformatf("a row with a stall of %0d cycles at beat %0d drained in %0d cycles, expected %0d",
                       stall_lengths_sent[index], position, row_drains[index], drain));
    end
    end_test();
  endtask

  // Two rows back to back, so that the second row's first beat follows the first row's last beat
  task automatic row_pair_with_stalls(input stall_t first, input stall_t second = '{-1, 0, 0});
    stalls.push_back('{rows_out + first.row, first.position, first.length});
    if (second.row >= 0) stalls.push_back('{rows_out + second.row, second.position, second.length});
    send_row();
    send_row_at(last_row_edge + COLUMNS);
    wait_stream_idle(20);
  endtask

  task automatic test_stall_row_end();
    begin_test("stall_across_row_end");
    wait_stream_idle(20);
    mark_counters();
    ready_kind = "stalls";
    row_pair_with_stalls('{0, COLUMNS - 1, 2});
    row_pair_with_stalls('{0, COLUMNS - 1, FIFO_DEPTH});
    row_pair_with_stalls('{0, COLUMNS - 1, FIFO_DEPTH + 2});
    row_pair_with_stalls('{0, COLUMNS - 2, FIFO_DEPTH + 1});
    // high for one cycle between the last beat and the first
    row_pair_with_stalls('{0, COLUMNS - 1, 1}, '{1, 0, FIFO_DEPTH + 1});
    row_pair_with_stalls('{0, COLUMNS - 1, 3}, '{1, 0, 2});
    // longer than a row, so the second row waits in the tiles
    row_pair_with_stalls('{0, COLUMNS - 1, 2 * COLUMNS});
    expect_rows_whole(14, "stalls across a row end");
    ready_kind = "high";
    end_test();
  endtask

  // A self-test start waits for a stalled beat, and pix_ready then stays low through the self-test and the
  // return to correction. With nominal weights and TEST_PAIRS at its default, the signature is the one
  // after reset.
  task automatic test_stall_mode_change();
    int positions [] = '{COLUMNS / 4, COLUMNS - 1};
    logic [111:0] signature;
    logic [111:0] signature_before;
    logic [15:0] status;

    begin_test("stall_across_mode_change");
    foreach (positions[index]) begin
      wait_stream_idle(20);
      write_ok(CONTROL, CLEAR);
      mark_counters();
      stalls.push_back('{rows_out, positions[index], 1 << 30});
      ready_kind = "stalls";
      send_row();
      while (stalls.size() != 0) wait_cycles(1);

      // a self-test that started would clear the signature and compact its own beats
      read_signature(signature_before);
      write_ok(CONTROL, TEST_START);
      wait_cycles(200);
      read_status(status);
      if ((status & (BUSY | TESTING | TEST_DONE)) != (BUSY | TESTING))
        fail($sformatf("a self-test start behind a beat stalled at %0d left STATUS %h", positions[index], status));
      read_signature(signature);
      if (signature !== signature_before) fail($sformatf("the self-test ran while beat %0d was stalled", positions[index]));
      if (pix_valid !== 1'b1 || beat_index != positions[index])
        fail($sformatf("beat %0d of a stalled row is not on the pins", positions[index]));

      // the row drains, then nothing leaves until the self-test is over
      ready_kind = "high";
      wait (rows_out == out_mark + 1);
      ready_kind = "low";
      valid_banned = 1;
      wait_status(BUSY, 16'h0000, 20000, status);
      valid_banned = 0;
      if ((status & (TEST_DONE | REFUSED)) != TEST_DONE)
        fail($sformatf("a self-test that waited for a stalled beat ended with STATUS %h", status));
      read_signature(signature);
      if (signature !== signatures[2]) fail($sformatf("signature %h, the model gives %h", signature, signatures[2]));

      // back in correction with pix_ready still low
      send_row();
      wait_cycles(FIRST_BEAT_CYCLES + 2 * FIFO_DEPTH);
      if (pix_valid !== 1'b1) fail("a row after the self-test was not offered while pix_ready was low");
      ready_kind = "high";
      expect_rows_whole(2, $sformatf("self-test behind a beat stalled at %0d", positions[index]));
    end
    write_ok(CONTROL, CLEAR);
    end_test();
  endtask

  // Rows every COLUMNS cycles with pix_ready high leave as one unbroken stream
  localparam int STREAM_ROWS = 24;

  task automatic test_full_rate_stream();
    int latency;

    begin_test("full_rate_stream");
    ready_kind = "high";
    wait_stream_idle(20);
    mark_counters();
    row_latencies.delete();
    row_drains.delete();
    first_beat_cycle = -1;
    send_row();
    for (int index = 1; index < STREAM_ROWS; index++) send_row_at(last_row_edge + COLUMNS);
    expect_rows_whole(STREAM_ROWS, "full-rate stream");
    if (row_latencies.size() != STREAM_ROWS || row_drains.size() != STREAM_ROWS) begin
      fail($sformatf("%0d rows started and %0d ended, expected %0d", row_latencies.size(), row_drains.size(), STREAM_ROWS));
    end else begin
      latency = row_latencies[0];
      $display("FIGURE stream_first_beat_cycles %0d", latency);
      $display("FIGURE stream_row_drain_cycles %0d", row_drains.max()[0]);
      if (latency != FIRST_BEAT_CYCLES) fail($sformatf("first beat %0d cycles after raw_valid, expected %0d", latency, FIRST_BEAT_CYCLES));
      foreach (row_drains[index]) begin
        if (row_drains[index] != COLUMNS) fail($sformatf("row %0d drained in %0d cycles, expected %0d", index, row_drains[index], COLUMNS));
        if (row_latencies[index] != latency)
          fail($sformatf("row %0d started %0d cycles after its raw_valid, the first row %0d", index, row_latencies[index], latency));
      end
    end
    if (last_beat_cycle - first_beat_cycle + 1 != STREAM_ROWS * COLUMNS)
      fail($sformatf("%0d rows took %0d cycles to leave, expected %0d", STREAM_ROWS, last_beat_cycle - first_beat_cycle + 1,
                     STREAM_ROWS * COLUMNS));
    end_test();
  endtask

  task automatic test_backpressure();
    test_full_rate_stream();
    test_ready_toggle();
    test_stall_lengths();
    test_stall_row_end();
    test_stall_mode_change();
  endtask

  // Every weight of every tile is fetched after a calibration, written with its complement and fetched
  // again, so that each bit of each weight reaches the read multiplexers once as 0 and once as 1.
  // The ring sets the pace and the tiles are idle, so clk runs at 40 ns, slower than ring_clk, for the
  // window accesses. The request crossing expects the core to take a request within 7 ring_clk cycles,
  // which is safe here only because no window access goes out while pending is high.
  localparam real READBACK_PERIOD_NS = 40.0;
  localparam int READBACK_POLLS = 60;

  task automatic fetch_and_compare(input int block_column, input int bit_index);
    logic [15:0] value;
    write_ok(WIN_ADDR, window_address(block_column, bit_index));
    wait_window(READBACK_POLLS);
    read_ok(WIN_DATA, value);
    if (value !== weights[block_column][bit_index])
      fail($sformatf("W%0d of block column %0d reads %h, expected %h", 8 + bit_index, block_column, value,
                     weights[block_column][bit_index]));
  endtask

  task automatic test_readback();
    real fast_period_ns;

    begin_test("calibration_of_every_column");
    calibrate();
    end_test();

    fast_period_ns = period_ns;
    @(posedge clk);
    period_ns = READBACK_PERIOD_NS;

    // Calibrated weights, each then replaced by its complement
    begin_test("calibrated_weight_readback");
    for (int block_column = 0; block_column < BLOCK_COLUMNS; block_column++)
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        fetch_and_compare(block_column, bit_index);
        write_ok(WIN_DATA, ~weights[block_column][bit_index]);
        wait_window(READBACK_POLLS);
        weights[block_column][bit_index] = ~weights[block_column][bit_index];
      end
    end_test();

    // Complements, after every write so that a write that reached another weight shows
    begin_test("complement_weight_readback");
    for (int block_column = 0; block_column < BLOCK_COLUMNS; block_column++)
      for (int bit_index = 0; bit_index < 4; bit_index++) fetch_and_compare(block_column, bit_index);
    $display("%0d weights read back twice", BLOCK_COLUMNS * 4);
    end_test();

    @(posedge clk);
    period_ns = fast_period_ns;
  endtask

  // Watchdog
  initial begin
    #(5ms);
    $display("BENCH FAIL watchdog: test %s had no verdict after 5 ms", test);
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    $readmemh({cases, "/top_die.hex"}, die_words);
    $readmemh({cases, "/top_calibrated.hex"}, calibrated_words);
    $readmemh({cases, "/top_signature.hex"}, signatures);
    $readmemh({cases, "/pixel_vectors.hex"}, pixel_vectors);
    start_block();

    case (test)
      "correction": test_correction();
      "calibrate": test_calibrate();
      "workload": test_workload();
      "ring": test_ring();
      "alignment": test_alignment();
      "alignment_under_stall": test_alignment_under_stall();
      "refusals": test_refusals();
      "selftest_exits": test_selftest_exits();
      "abandoned_block": test_abandoned_block();
      "fetch_at_timeout": test_fetch_waiting_at_timeout();
      "mode_change": test_mode_change();
      "resets": test_resets();
      "backpressure": test_backpressure();
      "full_rate_stream": test_full_rate_stream();
      "ready_toggle": test_ready_toggle();
      "stall_lengths": test_stall_lengths();
      "stall_row_end": test_stall_row_end();
      "stall_mode_change": test_stall_mode_change();
      "readback": test_readback();
      default: fail($sformatf("unknown test %s", test));
    endcase

    wait_stream_idle(20);
    $display("test %s: %0d rows presented, %0d left, %0d lost, %0d errors", test, rows_presented, rows_out, rows_missing, errors);
    if (errors != 0) $display("BENCH FAIL %0d errors", errors);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
