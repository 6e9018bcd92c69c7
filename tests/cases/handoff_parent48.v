// Two blocks of the 48-column derivative side by side on one clock, chained on the register ring, for the hand-off check

module ccal_pair (
  input          clk,
  input          rst_n,
  input          ring_clk,
  input          ring_rst_n,
  input          scan_en,
  input          test_mode,

  input  [4607:0] west_raw_code,
  input  [7:0]    west_raw_valid,
  output [63:0]   west_swap_ctl,
  output [111:0]  west_pix_data,
  output          west_pix_valid,
  input           west_pix_ready,
  input  [16:0]   west_scan_in,
  output [16:0]   west_scan_out,

  input  [4607:0] east_raw_code,
  input  [7:0]    east_raw_valid,
  output [63:0]   east_swap_ctl,
  output [111:0]  east_pix_data,
  output          east_pix_valid,
  input           east_pix_ready,
  input  [16:0]   east_scan_in,
  output [16:0]   east_scan_out,

  input  [7:0]    ring_in_data,
  input           ring_in_frame,
  output [7:0]    ring_out_data,
  output          ring_out_frame
);

  wire [7:0] ring_hop_data;
  wire       ring_hop_frame;

  ccal48_top u_west (
    .clk            (clk),
    .rst_n          (rst_n),
    .raw_code       (west_raw_code),
    .raw_valid      (west_raw_valid),
    .swap_ctl       (west_swap_ctl),
    .pix_data       (west_pix_data),
    .pix_valid      (west_pix_valid),
    .pix_ready      (west_pix_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_hop_data),
    .ring_out_frame (ring_hop_frame),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (west_scan_in),
    .scan_out       (west_scan_out)
  );

  ccal48_top u_east (
    .clk            (clk),
    .rst_n          (rst_n),
    .raw_code       (east_raw_code),
    .raw_valid      (east_raw_valid),
    .swap_ctl       (east_swap_ctl),
    .pix_data       (east_pix_data),
    .pix_valid      (east_pix_valid),
    .pix_ready      (east_pix_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_hop_data),
    .ring_in_frame  (ring_hop_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (east_scan_in),
    .scan_out       (east_scan_out)
  );

endmodule
