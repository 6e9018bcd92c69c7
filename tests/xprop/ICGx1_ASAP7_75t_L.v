// LVT clock gate for simulation
// The kit ships RVT models only, and the LVT cell differs from the RVT one in threshold alone.
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  ICGx1_ASAP7_75t_R u_rvt (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
