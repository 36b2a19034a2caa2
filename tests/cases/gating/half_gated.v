module half_gated (clk, en, d, q);
  input clk;
  input en;
  input [3:0] d;
  output [3:0] q;
  wire root_clk;
  wire local_clk;
  sg13g2_slgcp_1 root_gate (.CLK(clk), .GATE(en), .SCE(1'b0), .GCLK(root_clk));
  sg13g2_slgcp_1 local_gate (.CLK(root_clk), .GATE(d[0]), .SCE(1'b0), .GCLK(local_clk));
  sg13g2_dfrbp_1 q0 (.CLK(local_clk), .D(d[0]), .RESET_B(1'b1), .Q(q[0]));
  sg13g2_dfrbp_1 q1 (.CLK(root_clk), .D(d[1]), .RESET_B(1'b1), .Q(q[1]));
  sg13g2_dfrbp_1 q2 (.CLK(clk), .D(d[2]), .RESET_B(1'b1), .Q(q[2]));
  sg13g2_dfrbp_1 q3 (.CLK(clk), .D(d[3]), .RESET_B(1'b1), .Q(q[3]));
endmodule
