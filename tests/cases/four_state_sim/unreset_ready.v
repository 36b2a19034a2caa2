// Netlist whose stream ready comes from a flop without reset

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
  wire high;
  wire low;

  sg13g2_tiehi u_high (.L_HI(high));
  sg13g2_tielo u_low (.L_LO(low));

  // holds its unknown start value, because its reset pin is tied off
  sg13g2_dfrbpq_1 u_ready (.CLK(clk), .D(s_axis_tready), .RESET_B(high), .Q(s_axis_tready));

  sg13g2_dfrbpq_1 u_valid (.CLK(clk), .D(low), .RESET_B(rst_n), .Q(m_axis_tvalid));
  sg13g2_dfrbpq_1 u_last (.CLK(clk), .D(low), .RESET_B(rst_n), .Q(m_axis_tlast));
  sg13g2_dfrbpq_1 u_ack (.CLK(cfg_clk), .D(low), .RESET_B(cfg_rst_n), .Q(reg_ack));
  assign m_axis_tdata = 32'h0;
  assign reg_rdata = 32'h0;
  assign scan_out = 6'h0;
endmodule
