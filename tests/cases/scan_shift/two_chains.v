// Two stitched chains with a lockup latch

module tdi (clk, rst_n, cfg_clk, cfg_rst_n, s_axis_tdata, s_axis_tvalid, s_axis_tlast, s_axis_tready, m_axis_tdata,
            m_axis_tvalid, m_axis_tlast, m_axis_tready, reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata,
            test_mode, scan_en, scan_in, scan_out);
  input clk, rst_n, cfg_clk, cfg_rst_n;
  input [31:0] s_axis_tdata;
  input s_axis_tvalid, s_axis_tlast;
  output s_axis_tready;
  output [31:0] m_axis_tdata;
  output m_axis_tvalid, m_axis_tlast;
  input m_axis_tready;
  input reg_req, reg_we;
  input [11:0] reg_addr;
  input [31:0] reg_wdata;
  output reg_ack;
  output [31:0] reg_rdata;
  input test_mode, scan_en;
  input [5:0] scan_in;
  output [5:0] scan_out;
  wire high, low, gated_clk, branch1, branch2, branch_clk;
  wire c0, c1, lockup, k0, k1, k2, m0, m0_n, m1, m2, m3;

  sg13g2_tiehi u_high (.L_HI(high));
  sg13g2_tielo u_low (.L_LO(low));
  sg13g2_slgcp_1 u_gate (.CLK(clk), .GATE(low), .SCE(scan_en), .GCLK(gated_clk));

  // a branch three buffers deeper than its neighbours
  sg13g2_buf_1 u_branch1 (.A(gated_clk), .X(branch1));
  sg13g2_buf_1 u_branch2 (.A(branch1), .X(branch2));
  sg13g2_buf_1 u_branch3 (.A(branch2), .X(branch_clk));

  // chain 0: two cfg_clk flops, a lockup latch, three clk flops
  sg13g2_sdfrbpq_1 u_c0 (.CLK(cfg_clk), .D(s_axis_tdata[0]), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(c0));
  sg13g2_sdfrbpq_1 u_c1 (.CLK(cfg_clk), .D(s_axis_tdata[1]), .RESET_B(rst_n), .SCD(c0), .SCE(scan_en), .Q(c1));
  sg13g2_dllrq_1 u_lockup (.GATE_N(cfg_clk), .D(c1), .RESET_B(high), .Q(lockup));
  sg13g2_sdfrbpq_1 u_k0 (.CLK(gated_clk), .D(s_axis_tdata[2]), .RESET_B(rst_n), .SCD(lockup), .SCE(scan_en), .Q(k0));
  sg13g2_sdfrbpq_1 u_k1 (.CLK(clk), .D(s_axis_tdata[3]), .RESET_B(rst_n), .SCD(k0), .SCE(scan_en), .Q(k1));
  sg13g2_sdfrbpq_1 u_k2 (.CLK(clk), .D(s_axis_tdata[4]), .RESET_B(rst_n), .SCD(k1), .SCE(scan_en), .Q(k2));
  sg13g2_buf_2 u_out0 (.A(k2), .X(scan_out[0]));

  // chain 1: four clk flops with an inverter on the way
  sg13g2_sdfrbpq_1 u_m0 (.CLK(clk), .D(s_axis_tdata[5]), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(m0));
  sg13g2_inv_1 u_invert (.A(m0), .Y(m0_n));
  sg13g2_sdfrbpq_1 u_m1 (.CLK(clk), .D(s_axis_tdata[6]), .RESET_B(rst_n), .SCD(m0_n), .SCE(scan_en), .Q(m1));
  sg13g2_sdfrbpq_1 u_m2 (.CLK(branch_clk), .D(s_axis_tdata[7]), .RESET_B(rst_n), .SCD(m1), .SCE(scan_en), .Q(m2));
  sg13g2_sdfrbpq_1 u_m3 (.CLK(clk), .D(s_axis_tdata[8]), .RESET_B(rst_n), .SCD(m2), .SCE(scan_en), .Q(m3));
  assign scan_out[1] = m3;

  assign s_axis_tready = low;
  assign m_axis_tdata = 32'h0;
  assign m_axis_tvalid = low;
  assign m_axis_tlast = low;
  assign reg_ack = low;
  assign reg_rdata = 32'h0;
  assign scan_out[5:2] = 4'h0;
endmodule
