// One clock that also drives a data pin

module clock_as_data (clk, rst_n, in_data, out_data, out_clock);
  input clk, rst_n, in_data;
  output out_data, out_clock;
  wire clock_copy, launch;

  sg13g2_buf_8 u_clock_buffer (.A(clk), .X(clock_copy));
  sg13g2_dfrbpq_1 u_launch (.CLK(clock_copy), .D(in_data), .RESET_B(rst_n), .Q(launch));
  sg13g2_dfrbpq_1 u_capture (.CLK(clock_copy), .D(launch), .RESET_B(rst_n), .Q(out_data));

  // the clock sampled by its own flip-flop
  sg13g2_dfrbpq_1 u_sampled (.CLK(clock_copy), .D(clock_copy), .RESET_B(rst_n), .Q(out_clock));
endmodule
