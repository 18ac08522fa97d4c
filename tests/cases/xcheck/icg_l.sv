// The kit models the RVT clock gate only; the LVT one that the RTL names has the same function.
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R u_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
