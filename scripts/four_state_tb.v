// Four-state reset testbench
`timescale 1ns/1ps

module four_state_tb;

  reg clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg rst_n = 1'b0;
  reg cfg_rst_n = 1'b0;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [5:0] scan_out;

  // idle stream and register port
  tdi dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .s_axis_tdata(32'h0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b1),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(12'h0),
    .reg_wdata(32'h0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(6'h0),
    .scan_out(scan_out)
  );

  // clocks at their functional periods
  always #3.759 clk = ~clk;
  always #10.0 cfg_clk = ~cfg_clk;

  integer cycles = 0;
  integer samples = 0;
  integer unknowns = 0;
  reg checking = 1'b0;

  task sample;
    begin
      samples = samples + 1;
      if ((^{s_axis_tready, m_axis_tvalid, m_axis_tlast, reg_ack, scan_out}) === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= 10)
          $display("four_state_tb: unknown at %0.3f ns: s_axis_tready=%b m_axis_tvalid=%b m_axis_tlast=%b reg_ack=%b scan_out=%b",
                   $realtime, s_axis_tready, m_axis_tvalid, m_axis_tlast, reg_ack, scan_out);
      end
    end
  endtask

  // sample both domains away from their edges
  always @(negedge clk)
    if (checking)
      sample;

  always @(negedge cfg_clk)
    if (checking)
      sample;

  initial begin
    $display("four_state_tb: resets low");
    repeat (8) @(posedge clk);

    // release between edges of both clocks
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    checking = 1'b1;
    $display("four_state_tb: resets released at %0.3f ns", $realtime);

    repeat (400) begin
      @(posedge clk);
      cycles = cycles + 1;
      if (cycles % 100 == 0)
        $display("four_state_tb: %0d clk cycles, %0d unknown samples", cycles, unknowns);
    end
    checking = 1'b0;
    $display("four_state_tb: checked %0d samples over %0d clk cycles, %0d unknown", samples, cycles, unknowns);
    $finish;
  end

endmodule
