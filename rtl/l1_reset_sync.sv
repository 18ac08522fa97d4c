// Reset synchroniser, bypassed in test mode
module l1_reset_sync (
  input  logic clk,
  input  logic rst_ni,
  input  logic test_mode,
  output logic rst_no
);

  logic [1:0] stages;

  // Plain flops with no asynchronous reset, so the assertion of the reset is synchronised as well as its release.
  always_ff @(posedge clk) begin
    stages <= {stages[0], rst_ni};
  end

  l1_reset_bypass u_bypass (
    .test_mode   (test_mode),
    .rst_test_ni (rst_ni),
    .rst_func_ni (stages[1]),
    .rst_no      (rst_no)
  );

endmodule
