// One register of the reset tree, passed by in test mode
module l1_reset_stage (
  input  logic clk,
  input  logic rst_ni,
  input  logic test_mode,
  output logic rst_no
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_ni;
  end

  assign rst_no = test_mode ? rst_ni : rst_q;

endmodule
