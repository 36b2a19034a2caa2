// Four-state replay testbench
`timescale 1ns/1ps

module four_state_replay_tb;

  localparam [11:0] ADDR_CONTROL = 12'h100;
  localparam MAX_REGS = 256;
  localparam MAX_BEATS = 16384;

  reg clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg rst_n = 1'b0;
  reg cfg_rst_n = 1'b0;
  reg [31:0] s_axis_tdata = 32'h0;
  reg s_axis_tvalid = 1'b0;
  reg s_axis_tlast = 1'b0;
  reg reg_req = 1'b0;
  reg reg_we = 1'b0;
  reg [11:0] reg_addr = 12'h0;
  reg [31:0] reg_wdata = 32'h0;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [5:0] scan_out;

  tdi dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b1),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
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

  // reference vectors
  reg [43:0] regs [0:MAX_REGS - 1];
  reg [32:0] stimulus [0:MAX_BEATS - 1];
  reg [32:0] expected [0:MAX_BEATS - 1];
  integer reg_count;
  integer stimulus_count;
  integer expected_count;
  reg [1023:0] name;

  // Count the words that $readmemh filled, which stops at the first word left unknown.
  function integer filled_regs;
    input integer unused;
    integer index;
    begin
      filled_regs = 0;
      for (index = 0; index < MAX_REGS; index = index + 1)
        if (filled_regs == index && ^regs[index] !== 1'bx)
          filled_regs = index + 1;
    end
  endfunction

  function integer filled_beats;
    input integer which;
    integer index;
    begin
      filled_beats = 0;
      for (index = 0; index < MAX_BEATS; index = index + 1)
        if (filled_beats == index && ^(which ? expected[index] : stimulus[index]) !== 1'bx)
          filled_beats = index + 1;
    end
  endfunction

  // result checks
  integer beats_checked = 0;
  integer mismatches = 0;
  integer unknowns = 0;
  integer cycles = 0;
  reg checking = 1'b0;

  always @(posedge clk)
    if (checking) begin
      cycles = cycles + 1;
      if ((^{s_axis_tready, m_axis_tvalid, reg_ack}) === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= 10)
          $display("four_state_replay_tb: unknown control output at %0.3f ns: s_axis_tready=%b m_axis_tvalid=%b reg_ack=%b",
                   $realtime, s_axis_tready, m_axis_tvalid, reg_ack);
      end
      if (m_axis_tvalid === 1'b1) begin
        if (beats_checked >= expected_count) begin
          mismatches = mismatches + 1;
          if (mismatches <= 10)
            $display("four_state_replay_tb: result beat %h beyond the %0d expected", {m_axis_tlast, m_axis_tdata},
                     expected_count);
        end else if ({m_axis_tlast, m_axis_tdata} !== expected[beats_checked]) begin
          mismatches = mismatches + 1;
          if (mismatches <= 10)
            $display("four_state_replay_tb: result beat %0d is %h, expected %h", beats_checked,
                     {m_axis_tlast, m_axis_tdata}, expected[beats_checked]);
        end
        beats_checked = beats_checked + 1;
      end
    end

  // Write a register through the four-phase handshake, changing the request between cfg_clk edges.
  task reg_write;
    input [11:0] address;
    input [31:0] data;
    integer waited;
    begin
      @(negedge cfg_clk);
      reg_req = 1'b1;
      reg_we = 1'b1;
      reg_addr = address;
      reg_wdata = data;
      waited = 0;
      @(negedge cfg_clk);
      while (reg_ack !== 1'b1 && waited < 600) begin
        waited = waited + 1;
        @(negedge cfg_clk);
      end
      if (reg_ack !== 1'b1) begin
        mismatches = mismatches + 1;
        $display("four_state_replay_tb: write of %h to register %h not acknowledged", data, address);
      end
      @(negedge cfg_clk);
      reg_req = 1'b0;
      reg_we = 1'b0;
    end
  endtask

  integer index;
  integer waited;

  initial begin
    if (!$value$plusargs("case=%s", name))
      name = "tests/cases/mixed";
    $readmemh({name, ".regs.hex"}, regs);
    $readmemh({name, ".stim.hex"}, stimulus);
    $readmemh({name, ".exp.hex"}, expected);
    reg_count = filled_regs(0);
    stimulus_count = filled_beats(0);
    expected_count = filled_beats(1);
    $display("four_state_replay_tb: %0d register writes, %0d stimulus beats, %0d expected beats",
             reg_count, stimulus_count, expected_count);

    // release the resets between clock edges
    repeat (3) @(posedge cfg_clk);
    #5.0;
    cfg_rst_n = 1'b1;
    @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    checking = 1'b1;

    // enable, then the case's registers
    reg_write(ADDR_CONTROL, 32'h1);
    for (index = 0; index < reg_count; index = index + 1)
      reg_write(regs[index][43:32], regs[index][31:0]);
    $display("four_state_replay_tb: registers written at %0.3f ns", $realtime);

    // stream every beat at full rate
    for (index = 0; index < stimulus_count; index = index + 1) begin
      s_axis_tdata = stimulus[index][31:0];
      s_axis_tlast = stimulus[index][32];
      s_axis_tvalid = 1'b1;
      waited = 0;
      @(posedge clk);
      while (s_axis_tready !== 1'b1 && waited < 20000) begin
        waited = waited + 1;
        @(posedge clk);
      end
      #0.5;
      if (waited == 20000) begin
        $display("four_state_replay_tb: beat %0d not taken in 20000 cycles", index);
        index = stimulus_count;
      end
      if (index % 1000 == 999)
        $display("four_state_replay_tb: %0d beats sent, %0d result beats checked", index + 1, beats_checked);
    end
    s_axis_tvalid = 1'b0;

    // wait for the results
    waited = 0;
    while (beats_checked < expected_count && waited < 40000) begin
      @(posedge clk);
      waited = waited + 1;
    end
    repeat (600) @(posedge clk);
    checking = 1'b0;
    $display("four_state_replay_tb: checked %0d of %0d result beats over %0d clk cycles, %0d mismatches, %0d unknown",
             beats_checked, expected_count, cycles, mismatches, unknowns);
    $finish;
  end

endmodule
