// Tile testbench: plays the model's vectors edge by edge and compares every output after every edge.
`ifndef CCAL_TILE
`define CCAL_TILE ccal_tile
`endif

module ccal_tile_tb;
  import ccal_tile_pkg::*;

  localparam int MAX_CYCLES = 16384;
  localparam int MAX_ROWS = 1024;
  localparam int MAX_REPORTS = 20;

  // Stimulus and expected outputs, one word per edge, as model/make_cases.py packs them
  typedef struct packed {
    logic [15:0] row;
    logic [15:0] wdata;
    logic [7:0]  swap;
    logic [7:0]  column;
    logic [3:0]  op;
    logic [1:0]  mode;
    logic [1:0]  bit_index;
    logic        reset;
    logic        raw_valid;
    logic        accept;
    logic        select;
    logic        phase;
    logic        toggle;
    logic        advance;
    logic        flush;
    logic [15:0] weight_rdata;
    logic [15:0] pixel;
    logic [7:0]  swap_ctl;
    logic        check;
    logic        pixel_valid;
    logic        pixel_start;
    logic        status_empty;
    logic        status_busy;
    logic        status_row;
    logic        status_drop;
    logic        probe;
    logic [15:0] unused;
  } vector_t;

  logic [127:0] vectors [MAX_CYCLES];
  logic [COLUMNS*CODE_BITS-1:0] rows [MAX_ROWS];

  real period_ns = 1.0;
  string test = "correction";

  // The release's 40 columns keep their cases at the top of the folder, other widths in their own
  string cases = COLUMNS == 40 ? "tests/cases" : $sformatf("tests/cases/ccal%0d", COLUMNS);

  logic clk = 1'b0;
  logic reset;
  logic [COLUMNS*CODE_BITS-1:0] raw_code;
  logic raw_valid;
  logic [SWAP_BITS-1:0] swap_ctl;
  logic [1:0] ctl_mode;
  logic ctl_accept;
  logic [2:0] ctl_op;
  logic [1:0] ctl_bit;
  logic ctl_select;
  logic [COLUMN_BITS-1:0] ctl_column;
  logic [WEIGHT_BITS-1:0] ctl_wdata;
  logic [SWAP_BITS-1:0] ctl_swap;
  logic ctl_phase;
  logic ctl_toggle;
  logic ctl_advance;
  logic ctl_flush;
  logic [PIXEL_BITS-1:0] pixel;
  logic pixel_valid;
  logic pixel_start;
  logic status_empty;
  logic status_busy;
  logic status_row;
  logic status_drop;
  logic [WEIGHT_BITS-1:0] weight_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  `CCAL_TILE dut (
    .clk          (clk),
    .reset        (reset),
    .raw_code     (raw_code),
    .raw_valid    (raw_valid),
    .swap_ctl     (swap_ctl),
    .ctl_mode     (ctl_mode),
    .ctl_accept   (ctl_accept),
    .ctl_op       (ctl_op),
    .ctl_bit      (ctl_bit),
    .ctl_select   (ctl_select),
    .ctl_column   (ctl_column),
    .ctl_wdata    (ctl_wdata),
    .ctl_swap     (ctl_swap),
    .ctl_phase    (ctl_phase),
    .ctl_toggle   (ctl_toggle),
    .ctl_advance  (ctl_advance),
    .ctl_flush    (ctl_flush),
    .pixel        (pixel),
    .pixel_valid  (pixel_valid),
    .pixel_start  (pixel_start),
    .status_empty (status_empty),
    .status_busy  (status_busy),
    .status_row   (status_row),
    .status_drop  (status_drop),
    .weight_rdata (weight_rdata),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Watchdog
  initial begin
    #(MAX_CYCLES * 4 * 1ns);
    $display("BENCH FAIL watchdog: no verdict after %0d clk periods", MAX_CYCLES * 4);
    $finish;
  end

  task automatic apply(input vector_t word);
    reset = word.reset;
    raw_code = rows[word.row];
    raw_valid = word.raw_valid;
    ctl_mode = word.mode;
    ctl_accept = word.accept;
    ctl_op = word.op[2:0];
    ctl_bit = word.bit_index;
    ctl_select = word.select;
    ctl_column = word.column[COLUMN_BITS-1:0];
    ctl_wdata = word.wdata;
    ctl_swap = word.swap;
    ctl_phase = word.phase;
    ctl_toggle = word.toggle;
    ctl_advance = word.advance;
    ctl_flush = word.flush;
  endtask

  function automatic string outputs_text(input vector_t word);
    return $sformatf("pixel %0d valid %b start %b empty %b busy %b row %b drop %b rdata %h swap %h",
                     word.pixel, word.pixel_valid, word.pixel_start, word.status_empty, word.status_busy,
                     word.status_row, word.status_drop, word.weight_rdata, word.swap_ctl);
  endfunction

  initial begin
    vector_t word;
    vector_t seen;
    int cycles;
    int errors;
    int probe_cycle;
    int latency;
    int pixels;
    realtime selftest_edges[$];
    realtime window_start;
    realtime edge_time;

    void'($value$plusargs("test=%s", test));
    for (int index = 0; index < MAX_CYCLES; index++) vectors[index] = '1;
    $readmemh($sformatf("%s/tile_%s.hex", cases, test), vectors);
    $readmemh($sformatf("%s/tile_%s_rows.hex", cases, test), rows);
    cycles = 0;
    while (cycles < MAX_CYCLES && vectors[cycles] != '1) cycles++;
    if (cycles < 8) begin
      $display("BENCH FAIL no vectors for test %s", test);
      $finish;
    end

    errors = 0;
    probe_cycle = -1;
    latency = -1;
    pixels = 0;
    window_start = -1;
    apply(vector_t'(vectors[0]));
    for (int index = 0; index < cycles; index++) begin
      word = vector_t'(vectors[index]);
      @(posedge clk);
      if (word.probe) probe_cycle = index;
      edge_time = $realtime;
      if (word.mode == 2'd2 && !word.reset) selftest_edges.push_back(edge_time);
      @(negedge clk);
      // The self-test's power window opens at the edge that gives its first beat: every stage holds a pattern row
      if (word.mode == 2'd2 && !word.reset && window_start < 0 && pixel_valid === 1'b1) window_start = edge_time;

      // Outputs after edge index
      seen = '0;
      seen.pixel = 16'(pixel);
      seen.pixel_valid = pixel_valid;
      seen.pixel_start = pixel_start;
      seen.status_empty = status_empty;
      seen.status_busy = status_busy;
      seen.status_row = status_row;
      seen.status_drop = status_drop;
      seen.weight_rdata = weight_rdata;
      seen.swap_ctl = swap_ctl;
      if (word.check && (seen.pixel !== word.pixel || seen.pixel_valid !== word.pixel_valid
          || seen.pixel_start !== word.pixel_start || seen.status_empty !== word.status_empty
          || seen.status_busy !== word.status_busy || seen.status_row !== word.status_row
          || seen.status_drop !== word.status_drop || seen.weight_rdata !== word.weight_rdata
          || seen.swap_ctl !== word.swap_ctl)) begin
        errors++;
        if (errors <= MAX_REPORTS) begin
          $display("mismatch after edge %0d (%0t):", index, $time);
          $display("  expected %s", outputs_text(word));
          $display("  seen     %s", outputs_text(seen));
        end
      end
      if (pixel_valid === 1'b1) pixels++;
      if (probe_cycle >= 0 && pixel_start === 1'b1) begin
        // raw_valid reached the pins one cycle before the edge that sampled it
        latency = index - probe_cycle + 1;
        probe_cycle = -1;
      end
      if (index + 1 < cycles) apply(vector_t'(vectors[index + 1]));
    end

    $display("test %s: %0d edges, %0d pixels, %0d mismatches", test, cycles, pixels, errors);
    if (latency >= 0) $display("FIGURE tile_latency_cycles %0d", latency);
    if (test == "workload") begin
      // The power window: from the first beat of the self-test to the first edge of its last pair, which ends
      // the run and lets the pipeline empty
      if (window_start < 0 || selftest_edges.size() < 4 * COLUMNS) begin
        $display("BENCH FAIL the workload's self-test gave no beat or is shorter than two pairs");
        errors++;
      end else begin
        $display("FIGURE selftest_start_ns %0.1f", window_start / 1ns);
        $display("FIGURE selftest_end_ns %0.1f", selftest_edges[selftest_edges.size() - 2 * COLUMNS] / 1ns);
      end
    end
    if (errors != 0) $display("BENCH FAIL %0d mismatches with the model", errors);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
