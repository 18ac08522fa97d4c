// Integrated clock gate
module l1_clock_gate (
  input  logic clk_i,
  input  logic en_i,
  input  logic test_en_i,
  output logic clk_o
);

  ICGx1_ASAP7_75t_L u_icg (
    .GCLK(clk_o),
    .ENA(en_i),
    .SE(test_en_i),
    .CLK(clk_i)
  );

endmodule
