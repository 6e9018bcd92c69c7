// Ring node. Every byte leaves one ring_clk cycle after it arrived. A request with hop 0 is taken:
// its control byte leaves with the response bit set, a read replaces the data bytes with the
// register, and the status byte carries the error flag. The hop byte leaves before the control byte
// arrives, so every nonzero hop is decremented, and responses, which carry hop 0, pass unchanged.
module ccal_ring_node (
  input  logic        ring_clk,
  input  logic        reset,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  output logic [7:0]  address,
  output logic        write,
  output logic [15:0] write_data,
  input  logic [15:0] read_data,
  input  logic        read_error,
  input  logic        write_error
);

  logic [2:0] position;
  logic       discard;
  logic       active;
  logic       hop_zero;
  logic       taken;
  logic       taken_now;
  logic       write_request;
  logic [7:0] data_high;
  logic [7:0] read_low;
  logic       error;
  logic [7:0] out_data;
  logic       out_frame;

  // A frame that is running when reset ends is neither forwarded nor acted on
  always_ff @(posedge ring_clk) begin
    if (reset)
      discard <= ring_in_frame;
    else if (!ring_in_frame)
      discard <= 1'b0;
  end

  assign active = ring_in_frame & ~discard;

  // Byte position within the frame, held at 6 after the sixth byte
  always_ff @(posedge ring_clk) begin
    if (reset | ~ring_in_frame)
      position <= '0;
    else if (position != 3'd6)
      position <= position + 1'b1;
  end

  // Packet fields
  assign taken_now = hop_zero & ~ring_in_data[7];

  always_ff @(posedge ring_clk) begin
    if (active & (position == 3'd0))
      hop_zero <= ring_in_data == 8'h00;
  end

  always_ff @(posedge ring_clk) begin
    if (reset)
      taken <= 1'b0;
    else if (active & (position == 3'd1))
      taken <= taken_now;
  end

  always_ff @(posedge ring_clk) begin
    if (active & (position == 3'd1))
      write_request <= ring_in_data[0];
  end

  always_ff @(posedge ring_clk) begin
    if (active & (position == 3'd2))
      address <= ring_in_data;
  end

  always_ff @(posedge ring_clk) begin
    if (active & (position == 3'd3))
      data_high <= ring_in_data;
  end

  // A read takes its value at byte 3, so both data bytes come from one value
  always_ff @(posedge ring_clk) begin
    if (active & (position == 3'd3))
      read_low <= read_data[7:0];
  end

  assign write = active & (position == 3'd4) & taken & write_request;
  assign write_data = {data_high, ring_in_data};

  always_ff @(posedge ring_clk) begin
    if (active & (position == 3'd4))
      error <= write_request ? write_error : read_error;
  end

  // Output register
  always_ff @(posedge ring_clk) begin
    case (position)
      3'd0:    out_data <= (ring_in_data == 8'h00) ? 8'h00 : ring_in_data - 1'b1;
      3'd1:    out_data <= {ring_in_data[7] | taken_now, ring_in_data[6:0]};
      3'd3:    out_data <= (taken & ~write_request) ? read_data[15:8] : ring_in_data;
      3'd4:    out_data <= (taken & ~write_request) ? read_low : ring_in_data;
      3'd5:    out_data <= taken ? {7'h00, error} : ring_in_data;
      default: out_data <= ring_in_data;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (reset)
      out_frame <= 1'b0;
    else
      out_frame <= active;
  end

  assign ring_out_data = out_data;

  // The synchronizer asserts the ring reset with the pin, so the frame output falls at once
  assign ring_out_frame = out_frame & ~reset;

endmodule
