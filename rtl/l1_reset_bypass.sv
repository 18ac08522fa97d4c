// Test-mode reset bypass as fixed cells
// Synthesis would otherwise merge the select into the logic around it, where case analysis on test_mode
// no longer cuts the path from the reset pin, so the crossing check sees an unsynchronised reset.
module l1_reset_bypass (
  input  logic test_mode,
  input  logic rst_test_ni,
  input  logic rst_func_ni,
  output logic rst_no
);

  logic functional;

  INVx1_ASAP7_75t_R u_select (
    .A(test_mode),
    .Y(functional)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1(test_mode),
    .A2(rst_test_ni),
    .B1(functional),
    .B2(rst_func_ni),
    .Y(rst_no)
  );

endmodule
