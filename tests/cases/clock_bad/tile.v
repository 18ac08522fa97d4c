// One register in, one out, behind the tile's own clock buffer
module mini_tile (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_leaf;
  wire stored_n;
  wire sampled;
  wire sampled_n;
  BUFx4_ASAP7_75t_R u_clock (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_R u_in (.CLK(clk_leaf), .D(d), .QN(stored_n));
  INVx1_ASAP7_75t_R u_inv (.A(stored_n), .Y(sampled));
  DFFHQNx1_ASAP7_75t_R u_out (.CLK(clk_leaf), .D(sampled), .QN(sampled_n));
  INVx1_ASAP7_75t_R u_drive (.A(sampled_n), .Y(q));
endmodule
