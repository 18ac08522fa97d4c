// One register in, one out, clocked straight from the pin
module mini_tile (clk, d, q);
  input clk;
  input d;
  output q;
  wire stored_n;
  wire sampled;
  wire sampled_n;
  DFFHQNx1_ASAP7_75t_R u_in (.CLK(clk), .D(d), .QN(stored_n));
  INVx1_ASAP7_75t_R u_inv (.A(stored_n), .Y(sampled));
  DFFHQNx1_ASAP7_75t_R u_out (.CLK(clk), .D(sampled), .QN(sampled_n));
  INVx1_ASAP7_75t_R u_drive (.A(sampled_n), .Y(q));
endmodule
