// Every register on the clock pin's own net, as before clock tree synthesis
module mini_cluster (clk, d, q);
  input clk;
  input d;
  output q;
  wire link;
  wire held_n;
  mini_tile u_tile0 (.clk(clk), .d(d), .q(link));
  mini_tile u_tile1 (.clk(clk), .d(link), .q(q));
  DFFHQNx1_ASAP7_75t_R u_top (.CLK(clk), .D(link), .QN(held_n));
endmodule
