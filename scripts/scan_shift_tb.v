// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam MAX_BITS = 16384;

  reg clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg [5:0] scan_in = 6'h0;
  wire [5:0] scan_out;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire reg_ack;
  wire [31:0] reg_rdata;

  // shift mode, resets inactive, functional inputs quiet
  tdi dut (
    .clk(clk),
    .rst_n(1'b1),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(1'b1),
    .s_axis_tdata(32'h0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b0),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(12'h0),
    .reg_wdata(32'h0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks at 40 ns, in phase
  always #20.0 begin
    clk = ~clk;
    cfg_clk = ~cfg_clk;
  end

  integer active [0:5];
  integer length [0:5];
  integer out_index [0:5];
  integer inverted [0:5];
  integer compared [0:5];
  integer mismatches [0:5];
  reg pattern [0:6 * MAX_BITS - 1];
  reg [31:0] lfsr;
  reg expected;
  reg observed;
  integer value_length;
  integer value_out;
  integer value_inverted;
  integer chain;
  integer cycle;
  integer cycles;
  integer longest;
  integer total_mismatches;

  initial begin
    // chains from the trace
    longest = 0;
    for (chain = 0; chain < 6; chain = chain + 1) begin
      active[chain] = 0;
      compared[chain] = 0;
      mismatches[chain] = 0;
      if ($value$plusargs($sformatf("length%0d=%%d", chain), value_length)
          && $value$plusargs($sformatf("out%0d=%%d", chain), value_out)
          && $value$plusargs($sformatf("inverted%0d=%%d", chain), value_inverted)) begin
        active[chain] = 1;
        length[chain] = value_length;
        out_index[chain] = value_out;
        inverted[chain] = value_inverted;
      end
      if (active[chain] && length[chain] > longest)
        longest = length[chain];
    end
    cycles = 2 * longest + 8;
    if (cycles > MAX_BITS) begin
      $display("scan_shift_tb: chains of %0d flops are longer than this bench holds", longest);
      $finish;
    end

    // pseudo-random pattern for each chain
    lfsr = 32'hace1_2468;
    for (cycle = 0; cycle < 6 * MAX_BITS; cycle = cycle + 1) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      pattern[cycle] = lfsr[0];
    end

    // Drive each bit between edges and read the chain end before the next edge.
    $display("scan_shift_tb: shifting %0d cycles", cycles);
    @(negedge clk);
    for (chain = 0; chain < 6; chain = chain + 1)
      scan_in[chain] = pattern[chain * MAX_BITS];
    for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < 6; chain = chain + 1) begin
        if (active[chain] && cycle >= length[chain]) begin
          expected = pattern[chain * MAX_BITS + cycle - length[chain]] ^ inverted[chain];
          observed = scan_out[out_index[chain]];
          compared[chain] = compared[chain] + 1;
          if (observed !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (mismatches[chain] <= 5)
              $display("scan_shift_tb: chain %0d cycle %0d: scan_out[%0d] is %b, expected %b",
                       chain, cycle, out_index[chain], observed, expected);
          end
        end
        scan_in[chain] = pattern[chain * MAX_BITS + cycle];
      end
    end

    // per-chain result
    total_mismatches = 0;
    for (chain = 0; chain < 6; chain = chain + 1) begin
      if (active[chain]) begin
        $display("scan_shift_tb: chain %0d result %0d flops, %0d bits compared, %0d mismatches",
                 chain, length[chain], compared[chain], mismatches[chain]);
        total_mismatches = total_mismatches + mismatches[chain];
      end
    end
    $display("scan_shift_tb: done, %0d mismatches", total_mismatches);
    $finish;
  end

endmodule
