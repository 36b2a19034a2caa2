// Two unrelated clocks, one crossing bounded and one not

module unsafe_pair (clk, cfg_clk, rst_n, in_data, out_data);
  input clk, cfg_clk, rst_n, in_data;
  output out_data;
  wire launch, crossed, back, returned;

  sg13g2_dfrbpq_1 u_launch (.CLK(clk), .D(in_data), .RESET_B(rst_n), .Q(launch));

  // clk to cfg_clk with no exception
  sg13g2_dfrbpq_1 u_crossed (.CLK(cfg_clk), .D(launch), .RESET_B(rst_n), .Q(crossed));

  // cfg_clk to clk under a bounded crossing
  sg13g2_dfrbpq_1 u_back (.CLK(cfg_clk), .D(crossed), .RESET_B(rst_n), .Q(back));
  sg13g2_dfrbpq_1 u_returned (.CLK(clk), .D(back), .RESET_B(rst_n), .Q(returned));

  sg13g2_buf_1 u_out (.A(returned), .X(out_data));
endmodule
