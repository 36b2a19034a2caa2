// Deveron-TDI testbench
`timescale 1ns/1ps

module tdi_tb;

  // sizes and register addresses
  localparam int SIDE = 32;
  localparam int PIXELS = 1024;
  localparam int BEATS = 512;
  localparam int CLEAR_CYCLES = 256;
  localparam int DRAIN_CYCLES = 512;
  localparam int STACK_CYCLES_LIMIT = 17000;
  localparam logic [11:0] ADDR_CONTROL = 12'h100;
  localparam logic [11:0] ADDR_STATUS = 12'h101;
  localparam logic [11:0] ADDR_STACKS = 12'h102;
  localparam logic [11:0] ADDR_ID = 12'h103;
  localparam logic [23:0] ID_TEXT = 24'h544449;

  // sticky error bits, counted from status bit 8
  localparam int FRAMING = 0;
  localparam int RESTART = 1;
  localparam int ORPHAN = 2;
  localparam int SLOT = 3;
  localparam int OVERFLOW = 4;

  // transient status bits
  localparam logic [4:0] BUSY = 5'h01;
  localparam logic [4:0] OPEN = 5'h02;
  localparam logic [4:0] CLEARING = 5'h04;
  localparam logic [4:0] DRAINING = 5'h08;
  localparam logic [4:0] RESYNC = 5'h10;

  // result port policies
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_PATTERN = 2;

  logic clk;
  logic rst_n;
  logic cfg_clk;
  logic cfg_rst_n;
  logic [31:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready;
  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic test_mode;
  logic scan_en;
  logic [5:0] scan_in;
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
    .m_axis_tready(m_axis_tready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name;
  real clk_half;
  real cfg_half;
  real cfg_phase;
  real reset_phase;
  longint cycle;
  longint cfg_cycle;
  longint watchdog_cycles;
  int errors = 0;
  bit checking = 1'b0;
  logic [31:0] random_state;

  // pixel stream driver
  typedef struct {
    int gap;
    longint not_before;
    logic last;
    logic [31:0] data;
  } beat_t;
  beat_t stream_q[$];
  longint last_offer_cycle;
  bit stream_taken;
  bit stream_junk;
  bit header_spare;
  int gap_low;
  int gap_high;
  longint beats_accepted;
  longint last_accept_cycle;

  // stream rules
  longint tready_low_from;
  longint tready_low_until;
  string tready_low_reason;
  longint disabled_from;
  bit expect_asleep;
  bit disable_at_frame_end;
  bit check_frame_rate;

  // ready timing around gaps, checked while set
  bit ready_watch;
  bit valid_before;
  bit ready_before;
  bit taken_before;
  bit streams_before;
  bit accept_streams;
  longint last_valid_cycle;

  // result monitor
  typedef struct {
    logic [32:0] beat;
    logic [32:0] other;
    bit has_other;
    bit gapless;
  } expect_t;
  expect_t expect_q[$];
  int tile_beat;
  bit tile_gapless;
  bit match_main;
  bit match_other;
  bit hold_pending;
  logic [32:0] hold_beat;
  int ready_mode;
  int ready_percent;
  int ready_period;
  int result_stall;
  int stall_after_beat;
  int stall_length;
  longint sweep_first_tile;
  int sweep_count;
  longint last_unready_cycle;
  longint result_wait;
  longint tiles_checked;
  longint beats_checked;
  bit compare_file;
  logic [32:0] file_expect_q[$];

  // register requester
  bit request_active;
  bit request_read;
  bit pending_write;
  logic [11:0] pending_addr;
  logic [31:0] pending_data;
  realtime request_end_time;
  bit ack_before;
  bit rdata_known;
  logic [31:0] rdata_before;
  int reset_edges;
  bit last_ack_in_reset;
  bit ack_before_reset;
  bit trace_registers;
  longint pending_lands;

  // latest clk rising edge, numbered by the cycle count of the falling edge before it
  realtime clk_rise_time;
  longint clk_rise_cycle;

  // compute clock held low while set
  bit clk_stopped = 1'b0;

  // configuration edges, numbered, and the numbers at the last fall and rise of rst_n
  longint cfg_edge = 0;
  longint fall_edge = 0;
  longint rise_edge = 0;

  `include "tdi_tb_model.svh"
  `include "tdi_tb_tests.svh"

  // random numbers, independent of the simulator's seed
  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // error report
  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0d ns, cycle %0d: %s", $time, cycle, text);
    if (errors >= 12) begin
      $display("BENCH FAIL: %s stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  // compute clock
  initial begin
    clk = 1'b0;
    forever begin
      #(clk_half);
      clk = !clk_stopped;
      #(clk_half);
      clk = 1'b0;
    end
  end

  // configuration clock, at a phase offset that varies by run
  initial begin
    cfg_clk = 1'b0;
    #(cfg_phase);
    forever begin
      cfg_clk = 1'b1;
      #(cfg_half);
      cfg_clk = 1'b0;
      #(cfg_half);
    end
  end

  // present pixel beats, each gap counted from the previous offer so that waking does not stretch the load
  function automatic void stream_step();
    if (stream_taken) begin
      stream_taken = 1'b0;
      void'(stream_q.pop_front());
      s_axis_tvalid = 1'b0;
    end
    if (!s_axis_tvalid && stream_q.size() > 0 && cycle > last_offer_cycle + stream_q[0].gap
        && cycle >= stream_q[0].not_before) begin
      s_axis_tdata = stream_q[0].data;
      s_axis_tlast = stream_q[0].last;
      s_axis_tvalid = 1'b1;
      last_offer_cycle = cycle;
    end
    if (!s_axis_tvalid && stream_junk) begin
      s_axis_tdata = random32() | 32'h8000_0020;
      s_axis_tlast = random32() % 2;
    end

    // take the beat at the coming edge
    if (s_axis_tvalid && s_axis_tready) begin
      stream_taken = 1'b1;
      beats_accepted++;
      last_accept_cycle = cycle;
      accept_streams = model_enable && !in_resync && !at_header && !frame_last && frame_beat + 1 < BEATS && !s_axis_tlast;
      model_accept(s_axis_tdata, s_axis_tlast);
    end
  endfunction

  function automatic void stream_flush();
    stream_q.delete();
    s_axis_tvalid = 1'b0;
    stream_taken = 1'b0;
  endfunction

  // check the ready rules of the pixel stream
  function automatic void stream_rules();
    if (!rst_n && s_axis_tready)
      fail("s_axis_tready high during the compute reset");
    if (!rst_n && m_axis_tvalid)
      fail("m_axis_tvalid high during the compute reset");
    if (cycle >= tready_low_from && cycle <= tready_low_until && s_axis_tready)
      fail($sformatf("s_axis_tready high %0d cycles before the end of %s", tready_low_until - cycle, tready_low_reason));
    if (!model_enable && disabled_from != 0 && cycle >= disabled_from && s_axis_tready)
      fail("s_axis_tready high at the header position while control.enable is 0");
    if (expect_asleep && s_axis_tready)
      fail("s_axis_tready high while the block is idle");
  endfunction

  // Check that ready falls only for the cycle after an accepted beat, within the ready window.
  // The caller sets ready_watch only where no other rule holds ready low.
  function automatic void ready_rules();
    if (ready_watch) begin
      if (taken_before && !streams_before && s_axis_tready)
        fail("s_axis_tready high in the cycle after a beat that is not a pixel beat in mid-frame");
      if (ready_before && !valid_before && cycle <= last_valid_cycle + 17 && !s_axis_tready)
        fail($sformatf("s_axis_tready fell with no beat accepted, %0d cycles after s_axis_tvalid was last high", cycle - last_valid_cycle));
      if (s_axis_tvalid && !valid_before && cycle <= last_valid_cycle + 17 && !s_axis_tready)
        fail($sformatf("beat offered %0d cycles after s_axis_tvalid was last high met s_axis_tready low", cycle - last_valid_cycle));
    end
    taken_before = s_axis_tvalid && s_axis_tready;
    streams_before = accept_streams;
    ready_before = s_axis_tready;
    valid_before = s_axis_tvalid;
    if (s_axis_tvalid)
      last_valid_cycle = cycle;
  endfunction

  // drive the result port and check every beat
  function automatic void result_step();
    logic [32:0] beat;
    bit fits;
    beat = {m_axis_tlast, m_axis_tdata};

    // hold rule
    if (hold_pending && (!m_axis_tvalid || beat != hold_beat))
      fail($sformatf("result beat %h withdrawn or changed to %b/%h before it was accepted", hold_beat, m_axis_tvalid, beat));

    // choose ready
    if (result_stall > 0) begin
      m_axis_tready = 1'b0;
      result_stall--;
    end else if (ready_mode == READY_RANDOM) begin
      m_axis_tready = random_range(1, 100) <= ready_percent;
    end else if (ready_mode == READY_PATTERN) begin
      m_axis_tready = (cycle % ready_period) != 0;
    end else begin
      m_axis_tready = 1'b1;
    end
    if (!m_axis_tready) begin
      last_unready_cycle = cycle;
      if (expect_q.size() > 0)
        tile_gapless = 1'b0;
    end

    // nothing due, or a gap inside a tile
    if (m_axis_tvalid && expect_q.size() == 0)
      fail($sformatf("m_axis_tvalid high with no result due (beat %h)", beat));
    if (!m_axis_tvalid && expect_q.size() > 0 && tile_beat > 0 && tile_gapless)
      fail($sformatf("result tile paused at beat %0d with m_axis_tready always high", tile_beat));
    if (expect_q.size() > 0 && m_axis_tready && !(m_axis_tvalid && m_axis_tready)) begin
      result_wait++;
      if (result_wait == 400)
        fail($sformatf("no result beat for 400 ready cycles, %0d beats due", expect_q.size()));
    end else begin
      result_wait = 0;
    end
    hold_pending = m_axis_tvalid && !m_axis_tready;
    hold_beat = beat;

    // compare the beat taken at the coming edge
    if (m_axis_tvalid && m_axis_tready && expect_q.size() > 0) begin
      expect_t due;
      due = expect_q.pop_front();
      if (tile_beat == 0) begin
        match_main = 1'b1;
        match_other = due.has_other;
        tile_gapless = due.gapless && cycle - last_unready_cycle > 600;
      end
      fits = 1'b0;
      if (match_main && beat == due.beat)
        fits = 1'b1;
      else
        match_main = 1'b0;
      if (match_other && beat == due.other)
        fits = 1'b1;
      else
        match_other = 1'b0;
      if (!fits)
        fail($sformatf("result mismatch at tile %0d beat %0d (row %0d, columns %0d and %0d): got %h, expected %h%s",
                       tiles_checked, tile_beat, tile_beat / 16, 2 * (tile_beat % 16), 2 * (tile_beat % 16) + 1,
                       beat, due.beat, due.has_other ? $sformatf(" or %h", due.other) : ""));
      if (compare_file) begin
        if (file_expect_q.size() == 0) begin
          fail($sformatf("result beat %h beyond the end of the expected vectors", beat));
        end else begin
          logic [32:0] wanted;
          wanted = file_expect_q.pop_front();
          if (beat != wanted)
            fail($sformatf("result mismatch against the reference vectors at beat %0d: got %h, expected %h", beats_checked, beat, wanted));
        end
      end
      beats_checked++;
      tile_beat++;
      if (tile_beat == stall_after_beat && stall_length > 0)
        result_stall = stall_length;
      if (sweep_count > 0 && tiles_checked >= sweep_first_tile && tiles_checked < sweep_first_tile + sweep_count
          && tile_beat == BEATS - (tiles_checked - sweep_first_tile))
        result_stall = stall_length;
      if (beat[32]) begin
        model_stacks++;
        tiles_checked++;
        if (due.has_other)
          $display("PROGRESS tile %0d checked at cycle %0d (%s vector outcome)", tiles_checked, cycle, match_main ? "old" : "new");
        else
          $display("PROGRESS tile %0d checked at cycle %0d", tiles_checked, cycle);
      end
      if (beat[32] != (tile_beat == BEATS))
        fail($sformatf("m_axis_tlast is %b on beat %0d of a tile", beat[32], tile_beat - 1));
      if (tile_beat == BEATS || beat[32])
        tile_beat = 0;
    end
  endfunction

  // per-cycle work of the compute domain
  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      stream_step();
      result_step();
      stream_rules();
      ready_rules();
      if (cycle > watchdog_cycles) begin
        $display("ERROR at %0d ns: watchdog expired after %0d cycles", $time, cycle);
        $display("BENCH FAIL: %s did not finish", test_name);
        $finish;
      end
    end
  end

  // note each rising compute edge
  always @(posedge clk) begin
    clk_rise_time = $realtime;
    clk_rise_cycle = cycle;
  end

  // resets seen at the compute edge itself
  always @(posedge clk) begin
    if (checking && !rst_n && (s_axis_tready || m_axis_tvalid))
      fail("s_axis_tready or m_axis_tvalid high at a compute edge during the compute reset");
  end

  // count configuration edges since the compute reset was asserted
  always @(posedge cfg_clk) begin
    if (!rst_n)
      reset_edges++;
    else
      reset_edges = 0;
  end

  // number every configuration edge, and note it at each edge of rst_n
  always @(posedge cfg_clk)
    cfg_edge++;

  always @(negedge rst_n)
    fall_edge = cfg_edge;

  always @(posedge rst_n)
    rise_edge = cfg_edge;

  // per-cycle checks of the register port
  always @(negedge cfg_clk) begin
    cfg_cycle++;
    if (checking) begin
      if (reg_ack && ack_before)
        fail("reg_ack high for two cycles");
      if (reg_ack && !request_active)
        fail("reg_ack high with no request");
      if (reg_ack && !cfg_rst_n)
        fail("reg_ack high during the configuration reset");
      if (reg_ack && !rst_n && reset_edges >= 3)
        fail($sformatf("reg_ack high %0d configuration cycles into the compute reset", reset_edges));
      if (reg_ack && !ack_before && rst_n && cfg_edge - fall_edge >= 3 && cfg_edge - rise_edge <= 3)
        fail($sformatf("reg_ack rose at configuration edge %0d after rst_n fell, edge %0d after its release",
                       cfg_edge - fall_edge, cfg_edge - rise_edge));
      if (rdata_known && reg_rdata != rdata_before && !(reg_ack && !ack_before && request_read))
        fail($sformatf("reg_rdata changed from %h to %h outside a read acknowledge", rdata_before, reg_rdata));
      if (reg_ack && request_read)
        rdata_known = 1'b1;
      ack_before = reg_ack;
      rdata_before = reg_rdata;
    end
  end

  // register access, started at a configuration cycle and held until acknowledged
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit acked, input int limit = 600);
    int waited;
    if ($realtime != request_end_time) begin
      @(negedge cfg_clk);
      #0.1;
    end
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    pending_lands = -1;
    request_active = 1'b1;
    request_read = !write;
    if (write) begin
      pending_write = 1'b1;
      pending_addr = address;
      pending_data = data;
      if (address == ADDR_CONTROL && data[0])
        disabled_from = 0;
    end
    acked = 1'b0;
    rdata = 32'h0;
    waited = 0;
    while (1) begin
      @(negedge cfg_clk);
      #0.1;
      if (!cfg_rst_n)
        break;
      if (reg_ack) begin
        acked = 1'b1;
        rdata = reg_rdata;
        break;
      end
      waited++;
      if (waited == limit) begin
        fail($sformatf("register %s of %h not acknowledged in %0d cycles", write ? "write" : "read", address, limit));
        break;
      end
    end

    if (trace_registers)
      $display("REGISTER %s %h data %h %s at %0d ns", write ? "write" : "read", address, write ? data : rdata,
               acked ? "acknowledged" : "abandoned", $time);

    // Apply the write to the model, unless a compute reset undid it. An acknowledge at the first or
    // second configuration edge after rst_n fell is for an access made before the reset.
    last_ack_in_reset = acked && !rst_n;
    ack_before_reset = acked && cfg_edge - fall_edge <= 2;
    if (acked && write && rst_n && !ack_before_reset)
      model_reg_write(address, data);
    pending_write = 1'b0;
    pending_lands = -1;
    if (acked) begin
      @(negedge cfg_clk);
      #0.1;
    end
    reg_req = 1'b0;
    reg_we = 1'b0;
    request_active = 1'b0;
    request_end_time = $realtime;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    reg_access(1'b1, address, data, unused, acked);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit acked;
    reg_access(1'b0, address, 32'h0, data, acked);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] wanted, input string what = "");
    logic [31:0] data;
    reg_read(address, data);
    if (data != wanted)
      fail($sformatf("register %h%s reads %h, expected %h", address, what, data, wanted));
  endtask

  // read status: sticky bits always, the transient bits under mask
  task automatic status_expect(input logic [4:0] transient, input logic [4:0] mask, input string when);
    logic [31:0] data;
    logic [31:0] wanted;
    reg_read(ADDR_STATUS, data);
    wanted = {19'h0, model_sticky, 3'h0, transient & mask};
    if ((data & ~{27'h0, ~mask}) != wanted)
      fail($sformatf("status %s reads %h, expected %h (transient bits %b compared)", when, data, wanted, mask));
  endtask

  // clear the sticky bits that the model holds, one at a time, and check each
  task automatic sticky_clear_all(input string when);
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      if (model_sticky[bit_index]) begin
        reg_write(ADDR_STATUS, 32'h1 << (8 + bit_index));
        status_expect(5'h0, 5'h0, $sformatf("%s after clearing bit %0d", when, 8 + bit_index));
      end
    end
  endtask

  // compute reset of a given width, from now, wherever the clock edges fall
  task automatic reset_pulse(input real width);
    rst_n = 1'b0;
    model_compute_reset();
    #(width);
    rst_n = 1'b1;
    compute_released();
  endtask

  // compute reset, asserted and released in the high phase of clk
  task automatic compute_reset(input int low_cycles, input bit flush);
    @(posedge clk);
    #(reset_phase);
    rst_n = 1'b0;
    model_compute_reset();
    if (flush)
      stream_flush();
    repeat (low_cycles) @(posedge clk);
    #(reset_phase);
    rst_n = 1'b1;
    compute_released();
  endtask

  // Compute reset in test mode with clk held low from the falling edge just passed, so that rst_n
  // alone must reset every register. test_mode falls after three edges, when the bridge output
  // that it selects again is already high.
  task automatic stopped_reset();
    clk_stopped = 1'b1;
    #(clk_half);
    test_mode = 1'b1;
    #(clk_half);
    rst_n = 1'b0;
    model_compute_reset();
    stream_flush();
    #(3 * clk_half);
    rst_n = 1'b1;
    compute_released();
    #(clk_half);
    clk_stopped = 1'b0;
    repeat (3) @(negedge clk);
    test_mode = 1'b0;
  endtask

  function automatic void compute_released();
    tready_low(0, CLEAR_CYCLES, "the clear pass after the compute reset");
  endfunction

  // s_axis_tready must stay low over a window counted from now
  function automatic void tready_low(int first, int last, string reason);
    tready_low_from = cycle + first;
    tready_low_until = cycle + last;
    tready_low_reason = reason;
  endfunction

  // configuration reset, in the high phase of cfg_clk
  task automatic config_reset(input int low_cycles);
    @(posedge cfg_clk);
    #(cfg_half / 3);
    cfg_rst_n = 1'b0;
    repeat (low_cycles) @(posedge cfg_clk);
    #(cfg_half / 2);
    cfg_rst_n = 1'b1;
  endtask

  // wait helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_stream(input int limit);
    int waited;
    waited = 0;
    while (stream_q.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("%0d stream beats still waiting after %0d cycles", stream_q.size(), limit));
        stream_flush();
      end
    end
  endtask

  task automatic wait_results(input int limit);
    int waited;
    waited = 0;
    while (expect_q.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("%0d result beats still due after %0d cycles", expect_q.size(), limit));
        expect_q.delete();
        tile_beat = 0;
      end
    end
  endtask

  task automatic wait_quiet(input int limit = 40000);
    wait_stream(limit);
    wait_results(limit);
    wait_cycles(40);
  endtask

  // start of every run
  task automatic bench_start(input bit enable);
    logic [31:0] id;
    repeat (3) @(posedge cfg_clk);
    #(cfg_half / 2);
    cfg_rst_n = 1'b1;
    @(posedge clk);
    #(reset_phase);
    rst_n = 1'b1;
    checking = 1'b1;
    compute_released();
    disabled_from = cycle + 1;
    $display("PROGRESS %s: resets released at %0d ns", test_name, $time);

    // read the identification word
    reg_read(ADDR_ID, id);
    slots = id[7:0];
    if (id[31:8] != ID_TEXT || slots < 8 || slots > 24) begin
      fail($sformatf("identification reads %h", id));
      slots = 16;
    end
    $display("PROGRESS identification %h, %0d slots", id, slots);
    if (enable)
      reg_write(ADDR_CONTROL, 32'h1);
  endtask

  // main sequence
  initial begin
    string period_text;
    int seed;

    // defaults before anything runs
    clk_half = 7.518 / 2.0;
    cfg_half = 10.0;
    cycle = 0;
    cfg_cycle = 0;
    errors = 0;
    checking = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    s_axis_tdata = 32'h0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 12'h0;
    reg_wdata = 32'h0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 6'h0;
    stream_q.delete();
    last_offer_cycle = 0;
    stream_taken = 1'b0;
    stream_junk = 1'b0;
    header_spare = 1'b0;
    gap_low = 0;
    gap_high = 0;
    beats_accepted = 0;
    last_accept_cycle = 0;
    tready_low_from = 1;
    tready_low_until = 0;
    tready_low_reason = "";
    disabled_from = 0;
    disable_at_frame_end = 1'b0;
    expect_asleep = 1'b0;
    check_frame_rate = 1'b0;
    ready_watch = 1'b0;
    valid_before = 1'b0;
    ready_before = 1'b0;
    taken_before = 1'b0;
    streams_before = 1'b0;
    accept_streams = 1'b0;
    last_valid_cycle = -100;
    expect_q.delete();
    tile_beat = 0;
    tile_gapless = 1'b0;
    match_main = 1'b0;
    match_other = 1'b0;
    hold_pending = 1'b0;
    hold_beat = 33'h0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    ready_period = 2;
    result_stall = 0;
    stall_after_beat = -1;
    stall_length = 0;
    sweep_first_tile = 0;
    sweep_count = 0;
    last_unready_cycle = 0;
    result_wait = 0;
    tiles_checked = 0;
    beats_checked = 0;
    compare_file = 1'b0;
    file_expect_q.delete();
    request_active = 1'b0;
    request_read = 1'b0;
    pending_write = 1'b0;
    pending_addr = 12'h0;
    pending_data = 32'h0;
    request_end_time = -1.0;
    ack_before = 1'b0;
    rdata_known = 1'b0;
    rdata_before = 32'h0;
    reset_edges = 0;
    last_ack_in_reset = 1'b0;
    ack_before_reset = 1'b0;
    pending_lands = -1;
    clk_rise_time = 0.0;
    clk_rise_cycle = 0;
    model_init();

    // run options
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("period_ns=%s", period_text))
      clk_half = period_text.atoreal() / 2.0;
    seed = 1;
    trace_registers = $test$plusargs("trace_registers");
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101);
    foreach (test_name[index])
      random_state = (random_state ^ test_name[index]) * 32'h0100_0193 + 1;
    if (random_state == 0)
      random_state = 1;
    cfg_phase = 1.3 + (random32() % 170) / 10.0;
    reset_phase = clk_half * (0.2 + (random32() % 60) / 100.0);
    watchdog_cycles = 400000;
    $display("PROGRESS test %s, clk period %0.3f ns, cfg_clk phase %0.1f ns, seed %0d", test_name, 2 * clk_half, cfg_phase, seed);

    case (test_name)
      "workload": test_workload();
      "quarter": test_quarter();
      "idle": test_idle();
      "mixed": test_mixed();
      "stalls": test_stalls();
      "framing": test_framing();
      "overflow": test_overflow();
      "compute_reset": test_compute_reset();
      "config_reset": test_config_reset();
      "registers": test_registers();
      "vectors": test_vectors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // closing checks
    wait_cycles(60);
    if (stream_q.size() > 0)
      fail($sformatf("%0d stream beats never accepted", stream_q.size()));
    if (expect_q.size() > 0)
      fail($sformatf("%0d result beats never delivered", expect_q.size()));
    $display("PROGRESS %s done: %0d beats accepted, %0d tiles and %0d result beats checked, %0d errors",
             test_name, beats_accepted, tiles_checked, beats_checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s had %0d errors", test_name, errors);
    $finish;
  end

endmodule
