// Skid FIFO of the merge, with one clock gate for each entry
module ccal_fifo #(
  parameter int WIDTH = 112,
  parameter int DEPTH = 8
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         push_window,
  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,
  input  logic                         pop,
  output logic [WIDTH-1:0]             head,
  output logic                         empty,
  output logic [$clog2(DEPTH + 1)-1:0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  // A depth that is not a power of two wraps its pointers at the last entry
  localparam bit WRAP = DEPTH != 2 ** POINTER_BITS;
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [WIDTH-1:0]        entries [DEPTH];

  // Pointers
  always_ff @(posedge clk) begin
    if (reset)
      write_pointer <= '0;
    else if (push)
      write_pointer <= (WRAP && write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      read_pointer <= '0;
    else if (pop)
      read_pointer <= (WRAP && read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      count <= '0;
    else if (push & ~pop)
      count <= count + 1'b1;
    else if (pop & ~push)
      count <= count - 1'b1;
  end

  assign empty = count == '0;

  // Entries
  // The gate opens the entry under the write pointer for the whole push window, and push selects
  // the new data at the D pins of every entry, of which only that one is clocked. Push comes late
  // from the tiles' flags, and a gate's enable must be settled before its early clock, which comes
  // ahead of the registers' own.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic             selected;
    logic [WIDTH-1:0] entry;

    assign selected = write_pointer == POINTER_BITS'(e);

    ccal_clock_gate u_gate (
      .clk        (clk),
      .enable     (push_window & selected),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (push)
        entry <= push_data;
    end

    assign entries[e] = entry;
  end

  assign head = entries[read_pointer];

endmodule
