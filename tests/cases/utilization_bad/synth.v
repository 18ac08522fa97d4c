// Ten flip-flops, the netlist of the small floorplan
module small_tile (clk, d, q);
  input clk;
  input [9:0] d;
  output [9:0] q;
  DFFHQNx1_ASAP7_75t_R u_reg0 (.CLK(clk), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R u_reg1 (.CLK(clk), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R u_reg2 (.CLK(clk), .D(d[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R u_reg3 (.CLK(clk), .D(d[3]), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_R u_reg4 (.CLK(clk), .D(d[4]), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_R u_reg5 (.CLK(clk), .D(d[5]), .QN(q[5]));
  DFFHQNx1_ASAP7_75t_R u_reg6 (.CLK(clk), .D(d[6]), .QN(q[6]));
  DFFHQNx1_ASAP7_75t_R u_reg7 (.CLK(clk), .D(d[7]), .QN(q[7]));
  DFFHQNx1_ASAP7_75t_R u_reg8 (.CLK(clk), .D(d[8]), .QN(q[8]));
  DFFHQNx1_ASAP7_75t_R u_reg9 (.CLK(clk), .D(d[9]), .QN(q[9]));
endmodule
