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

  l1_reset_bypass u_bypass (
    .test_mode   (test_mode),
    .rst_test_ni (rst_ni),
    .rst_func_ni (rst_q),
    .rst_no      (rst_no)
  );

endmodule
