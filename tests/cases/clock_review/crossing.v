// Two clocks with an unconstrained crossing and a clock used as data

module crossing (clk, cfg_clk, rst_n, enable, in_data, out_data);
  input clk, cfg_clk, rst_n, enable, in_data;
  output out_data;
  wire gated_clk, launch, crossed, back, returned, sampled_clock, latched, low;

  sg13g2_tielo u_low (.L_LO(low));
  sg13g2_slgcp_1 u_gate (.CLK(clk), .GATE(enable), .SCE(low), .GCLK(gated_clk));
  sg13g2_dfrbpq_1 u_launch (.CLK(gated_clk), .D(in_data), .RESET_B(rst_n), .Q(launch));

  // clk to cfg_clk with no exception
  sg13g2_dfrbpq_1 u_crossed (.CLK(cfg_clk), .D(launch), .RESET_B(rst_n), .Q(crossed));

  // cfg_clk to clk under a false path
  sg13g2_dfrbpq_1 u_back (.CLK(cfg_clk), .D(crossed), .RESET_B(rst_n), .Q(back));
  sg13g2_dfrbpq_1 u_returned (.CLK(clk), .D(back), .RESET_B(rst_n), .Q(returned));

  // the compute clock sampled as data
  sg13g2_dfrbpq_1 u_sampled (.CLK(cfg_clk), .D(clk), .RESET_B(rst_n), .Q(sampled_clock));

  sg13g2_dllrq_1 u_latch (.GATE_N(clk), .D(returned), .RESET_B(rst_n), .Q(latched));
  sg13g2_and2_1 u_out (.A(latched), .B(sampled_clock), .X(out_data));
endmodule
