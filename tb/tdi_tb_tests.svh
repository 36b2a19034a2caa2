// Deveron-TDI testbench runs

typedef struct {
  logic [31:0] ox;
  logic [31:0] oy;
  logic [31:0] cosine;
  logic [31:0] sine;
} vector_t;

// 16 fraction bits, rounded
function automatic int fixed(real value);
  return $rtoi($floor(value * 65536.0 + 0.5));
endfunction

// roll about the tile centre, then a shift in output pixels
function automatic vector_t rotation(real angle, real shift_x, real shift_y, int x0, int y0);
  vector_t vector;
  real cosine;
  real sine;
  real centre_x;
  real centre_y;
  vector.cosine = fixed($cos(angle));
  vector.sine = fixed($sin(angle));
  cosine = signed'(vector.cosine) / 65536.0;
  sine = signed'(vector.sine) / 65536.0;
  centre_x = x0 + 15.5;
  centre_y = y0 + 15.5;
  vector.ox = fixed(15.5 + shift_x + x0 - (cosine * centre_x - sine * centre_y));
  vector.oy = fixed(15.5 + shift_y + y0 - (sine * centre_x + cosine * centre_y));
  return vector;
endfunction

function automatic vector_t plain_shift(real shift_x, real shift_y);
  vector_t vector;
  vector.cosine = 32'h1_0000;
  vector.sine = 32'h0;
  vector.ox = fixed(shift_x);
  vector.oy = fixed(shift_y);
  return vector;
endfunction

task automatic write_vector(input int slot, input vector_t vector);
  reg_write(12'(4 * slot), vector.ox);
  reg_write(12'(4 * slot + 1), vector.oy);
  reg_write(12'(4 * slot + 2), vector.cosine);
  reg_write(12'(4 * slot + 3), vector.sine);
endtask

// header bits 30 and 7 are ignored, so some runs set them at random
function automatic logic [31:0] header_word(int slot, bit first, bit last, int x0, int y0);
  logic [1:0] spare;
  spare = header_spare ? 2'(random32()) : 2'b00;
  return {1'b1, spare[1], 11'(y0), 11'(x0), spare[0], last, first, 5'(slot)};
endfunction

function automatic void push_beat(logic [31:0] data, logic last);
  beat_t beat;
  beat.gap = gap_high > 0 ? random_range(gap_low, gap_high) : 0;
  beat.not_before = 0;
  beat.last = last;
  beat.data = data;
  stream_q.push_back(beat);
endfunction

// one frame: a header, then pixel beats with tlast on beat tlast_at (0 for none)
function automatic void push_frame(int slot, bit first, bit last, int x0, int y0,
                                   int beats = BEATS, int tlast_at = BEATS, int base = 0, int spread = 4095);
  push_beat(header_word(slot, first, last, x0, y0), beats == 0);
  for (int beat = 1; beat <= beats; beat++) begin
    logic [11:0] even;
    logic [11:0] odd;
    even = 12'(base + random32() % (spread + 1));
    odd = 12'(base + random32() % (spread + 1));
    push_beat({4'h0, odd, 4'h0, even}, beat == tlast_at);
  end
endfunction

function automatic int min_slots(int wanted);
  return slots < wanted ? slots : wanted;
endfunction

// sustained load, result port always ready
task automatic test_workload();
  localparam int STACKS = 4;
  localparam int FRAMES = 16;
  int used;
  int x0 [STACKS];
  int y0 [STACKS];
  vector_t plan [STACKS][16];
  real mean;

  bench_start(1'b1);
  check_frame_rate = 1'b1;
  used = min_slots(FRAMES);

  // plan vectors and origins
  for (int stack = 0; stack < STACKS; stack++) begin
    x0[stack] = 213 + 431 * stack;
    y0[stack] = 1490 - 377 * stack;
    for (int slot = 0; slot < used; slot++)
      plan[stack][slot] = rotation(0.0043 * (slot - 7) + 0.011 * stack, 0.29 * slot - 2.1 + 0.53 * stack,
                                   -0.17 * slot + 1.3 - 0.31 * stack, x0[stack], y0[stack]);
  end
  for (int slot = 0; slot < used; slot++)
    write_vector(slot, plan[0][slot]);
  $display("PROGRESS vectors of stack 0 written");

  // rewrite each slot once the current stack has read it for the last time
  fork
    for (int stack = 0; stack + 1 < STACKS; stack++) begin
      for (int frame = 0; frame < FRAMES; frame++) begin
        if (frame + used >= FRAMES) begin
          wait (headers_seen > stack * FRAMES + frame);
          write_vector(frame % used, plan[stack + 1][frame % used]);
        end
      end
    end
  join_none

  // queue the stacks back to back
  for (int stack = 0; stack < STACKS; stack++)
    for (int frame = 0; frame < FRAMES; frame++)
      push_frame(frame % used, frame == 0, frame == FRAMES - 1, x0[stack], y0[stack], BEATS, BEATS, 300 + 1000 * stack, 1700);
  watchdog_cycles = cycle + STACKS * 18000 + 20000;
  wait (beats_accepted > 0);
  $display("FIGURE load_start_ns %0.1f", $realtime);
  wait_quiet(STACKS * 18000);
  $display("FIGURE load_end_ns %0.1f", $realtime);
  check_frame_rate = 1'b0;

  // throughput
  if (first_header_cycles.size() != STACKS) begin
    fail($sformatf("%0d stacks opened, %0d expected", first_header_cycles.size(), STACKS));
  end else begin
    mean = real'(first_header_cycles[STACKS - 1] - first_header_cycles[0]) / (STACKS - 1);
    $display("FIGURE stack_cycles %0.1f", mean);
    if (mean > STACK_CYCLES_LIMIT)
      fail($sformatf("stack_cycles %0.1f exceeds the limit of %0d", mean, STACK_CYCLES_LIMIT));
  end
  status_expect(5'h0, 5'h1f, "after the workload");
  reg_expect(ADDR_STACKS, model_stacks, " (drained stacks)");
endtask

// quarter load with random gaps, so the block sleeps and wakes between beats
task automatic test_quarter();
  int used;
  int x0;
  int y0;
  bench_start(1'b1);
  used = min_slots(16);
  x0 = 1201;
  y0 = 377;
  for (int slot = 0; slot < used; slot++)
    write_vector(slot, rotation(-0.0031 * slot + 0.006, 0.41 * slot - 3.0, 0.23 * slot - 1.7, x0, y0));
  gap_low = 0;
  gap_high = 14;
  ready_watch = 1'b1;
  for (int frame = 0; frame < 16; frame++)
    push_frame(frame % used, frame == 0, frame == 15, x0, y0, BEATS, BEATS, 700, 2500);
  $display("PROGRESS quarter-load stack queued, %0d beats", stream_q.size());
  watchdog_cycles = cycle + 16 * 513 * 9 + 32000;
  wait (beats_accepted > 0);
  $display("FIGURE load_start_ns %0.1f", $realtime);
  wait_quiet(16 * 513 * 9);
  $display("FIGURE load_end_ns %0.1f", $realtime);
  gap_high = 0;
  status_expect(5'h0, 5'h1f, "after the quarter-load stack");

  // full-rate frames, each header offered 2 to 9 cycles after the last pixel beat
  for (int frame = 0; frame < 9; frame++) begin
    int header;
    header = stream_q.size();
    if (frame < 8)
      push_frame(0, frame == 0, 1'b0, x0, y0, BEATS, BEATS, 700, 2500);
    else
      push_frame(0, 1'b0, 1'b1, x0, y0, 0, 0);
    if (frame > 0)
      stream_q[header].gap = 2 + (3 * frame) % 8;
  end
  wait_quiet();
  ready_watch = 1'b0;
  $display("PROGRESS headers after short gaps done");
  status_expect(5'h0, 5'h1f, "after the headers after short gaps");
  reg_expect(ADDR_STACKS, model_stacks, " (drained stacks)");
endtask

// long idle stretch, then wake, then a stack followed by idle
task automatic test_idle();
  logic [31:0] word;
  bench_start(1'b1);
  for (int slot = 0; slot < 4; slot++)
    write_vector(slot, rotation(0.01 * slot, 0.3 * slot, -0.2 * slot, 640, 512));
  wait_cycles(CLEAR_CYCLES + 100);
  watchdog_cycles = cycle + 40000;

  // idle
  $display("FIGURE idle_start_ns %0.1f", $realtime);
  expect_asleep = 1'b1;
  wait_cycles(20100);
  expect_asleep = 1'b0;
  $display("FIGURE idle_end_ns %0.1f", $realtime);

  // wake with one job
  push_frame(0, 1'b1, 1'b1, 640, 512, BEATS, BEATS, 100, 3000);
  wait_quiet();
  $display("PROGRESS woke and drained the first job");

  // one stack, then idle while its tail drains
  push_frame(1, 1'b1, 1'b0, 640, 512, BEATS, BEATS, 2000, 900);
  push_frame(2, 1'b0, 1'b1, 640, 512, BEATS, BEATS, 2000, 900);
  wait_stream(4000);
  wait_results(3000);
  wait_cycles(3000);
  $display("PROGRESS all 512 beats of the second stack arrived before the idle stretch");

  // two back-to-back writes with the stream idle
  reg_write(12'h014, 32'h1234_5678);
  reg_write(12'h015, 32'hfedc_ba98);
  reg_expect(12'h014, 32'h1234_5678);
  reg_expect(12'h015, 32'hfedc_ba98);
  status_expect(5'h0, 5'h1f, "after idle");
  reg_expect(ADDR_STACKS, model_stacks, " (drained stacks)");
endtask

// random geometry, slots and depths
task automatic test_mixed();
  int depths [8] = '{1, 16, 3, 2, 7, 1, 4, 2};
  stream_junk = 1'b1;
  header_spare = 1'b1;
  bench_start(1'b1);
  watchdog_cycles = cycle + 120000;
  for (int stack = 0; stack < 8; stack++) begin
    int x0;
    int y0;
    int kind;
    vector_t vector;

    // tile origin: random, or near an edge of the sensor
    kind = stack % 4;
    x0 = kind == 1 ? random_range(2030, 2047) : kind == 2 ? random_range(0, 6) : random_range(0, 2047);
    y0 = kind == 2 ? random_range(2025, 2047) : kind == 3 ? random_range(0, 4) : random_range(0, 2047);

    // vectors for every slot: sub-pixel, near the edge, or wholly outside
    wait_stream(40000);
    for (int slot = 0; slot < slots; slot++) begin
      int reach;
      real shift_x;
      real shift_y;
      reach = random_range(0, 9);
      shift_x = (random_range(-300, 300)) / 100.0;
      shift_y = (random_range(-300, 300)) / 100.0;
      if (reach >= 6) begin
        shift_x = shift_x + (random_range(0, 1) ? 17.0 : -17.0) + random_range(-400, 400) / 100.0;
        shift_y = shift_y + random_range(-1500, 1500) / 100.0;
      end
      if (reach == 9)
        shift_x = shift_x + (random_range(0, 1) ? 40.0 : -40.0);
      vector = rotation(random_range(-600, 600) / 10000.0, shift_x, shift_y, x0, y0);
      if (random_range(0, 7) == 0)
        vector.cosine = vector.cosine | 32'hfffc_0000;
      write_vector(slot, vector);
    end

    // result port and stream pace
    ready_mode = stack % 3 == 1 ? READY_RANDOM : READY_ALWAYS;
    ready_percent = 80;
    gap_high = stack % 4 == 3 ? 3 : 0;

    for (int frame = 0; frame < depths[stack]; frame++) begin
      int slot;
      int frame_x;
      int frame_y;
      slot = random_range(0, 9) == 0 ? random_range(slots, 31) : random_range(0, slots - 1);
      frame_x = frame == 0 ? x0 : x0 + random_range(-2, 2);
      frame_y = frame == 0 ? y0 : y0 + random_range(-2, 2);
      frame_x = frame_x < 0 ? 0 : frame_x > 2047 ? 2047 : frame_x;
      frame_y = frame_y < 0 ? 0 : frame_y > 2047 ? 2047 : frame_y;
      push_frame(slot, frame == 0, frame == depths[stack] - 1, frame_x, frame_y, BEATS, BEATS, 0, 4095);
    end
    $display("PROGRESS stack %0d queued: %0d frames at (%0d, %0d)", stack, depths[stack], x0, y0);
  end
  wait_quiet(60000);
  ready_mode = READY_ALWAYS;
  gap_high = 0;
  status_expect(5'h0, 5'h1f, "after the mixed stacks");
  reg_expect(ADDR_STACKS, model_stacks, " (drained stacks)");
endtask

// result-port stalls
task automatic test_stalls();
  vector_t bottom;
  bench_start(1'b1);
  watchdog_cycles = cycle + 90000;
  write_vector(0, rotation(0.02, 0.37, -0.61, 900, 900));
  write_vector(1, rotation(-0.015, -0.8, 0.45, 900, 900));

  // random stalls
  ready_mode = READY_RANDOM;
  ready_percent = 50;
  push_frame(0, 1'b1, 1'b0, 900, 900);
  push_frame(1, 1'b0, 1'b1, 900, 900);
  wait_quiet();
  $display("PROGRESS random stalls done");

  // one-cycle stalls
  ready_mode = READY_PATTERN;
  ready_period = 3;
  push_frame(1, 1'b1, 1'b1, 900, 900);
  wait_quiet();
  ready_period = 2;
  push_frame(0, 1'b1, 1'b1, 900, 900);
  wait_quiet();
  $display("PROGRESS one-cycle stalls done");

  // long stalls: before the first beat, in mid-tile, with the next stack waiting
  ready_mode = READY_ALWAYS;
  begin
    longint closed;
    closed = stacks_closed;
    push_frame(0, 1'b1, 1'b1, 900, 900);
    wait (stacks_closed > closed);
  end
  result_stall = 1500;
  push_frame(1, 1'b1, 1'b1, 900, 900);
  wait_cycles(200);
  status_expect(BUSY | DRAINING, BUSY | DRAINING | CLEARING | OPEN, "during a stalled drain");
  stall_after_beat = 300;
  stall_length = 700;
  wait_quiet();
  stall_after_beat = -1;
  stall_length = 0;
  $display("PROGRESS long stalls done");

  // stall at every offset around the end of the drain, the next stack waiting at once
  bottom = plain_shift(0.25, 30.5);
  write_vector(2, bottom);
  write_vector(3, plain_shift(0.75, 29.75));
  stall_length = 24;
  sweep_first_tile = tiles_checked;
  sweep_count = 40;
  for (int offset = 0; offset < 40; offset++)
    push_frame(2 + offset % 2, 1'b1, 1'b1, 333, 1444, 32, 32, 64 * offset, 1000);
  wait_quiet(60000);
  sweep_count = 0;
  stall_length = 0;
  $display("PROGRESS end-of-drain stalls done");
  status_expect(5'h0, 5'h1f, "after the stall runs");
  reg_expect(ADDR_STACKS, model_stacks, " (drained stacks)");
endtask

// framing errors, restarts, orphans and bad slots
task automatic test_framing();
  bench_start(1'b1);
  watchdog_cycles = cycle + 90000;
  stream_junk = 1'b1;
  header_spare = 1'b1;
  write_vector(0, rotation(0.01, 0.5, 0.25, 100, 200));
  write_vector(1, rotation(-0.02, -1.25, 0.75, 100, 200));
  write_vector(2, plain_shift(40.0, 3.0));

  // missing tlast, then beats past the frame end at the header position
  push_frame(0, 1'b1, 1'b0, 100, 200, BEATS, 0);
  push_frame(1, 1'b0, 1'b1, 100, 200, BEATS + 3, BEATS + 3);
  wait_quiet();
  status_expect(5'h0, 5'h1f, "after a missing tlast");
  if (!model_sticky[FRAMING])
    fail("missing tlast case set no framing error in the model");
  sticky_clear_all("after a missing tlast");

  // early tlast and an unmarked beat at the header position
  push_frame(0, 1'b1, 1'b0, 100, 200, 100, 100);
  push_beat(32'h0000_0061, 1'b0);
  push_frame(1, 1'b0, 1'b1, 101, 199, 200, 200);
  wait_quiet();
  status_expect(5'h0, 5'h1f, "after an early tlast");
  sticky_clear_all("after an early tlast");

  // restart: a first frame while the stack is open
  push_frame(0, 1'b1, 1'b0, 100, 200);
  push_frame(1, 1'b1, 1'b1, 100, 200);
  begin
    longint seen;
    seen = headers_seen;
    wait (headers_seen == seen + 2);
  end
  status_expect(BUSY | CLEARING, BUSY | CLEARING | DRAINING, "during the clear pass of a restart");
  wait_quiet();
  status_expect(5'h0, 5'h1f, "after a restart");
  if (!model_sticky[RESTART])
    fail("restart case set no restart error in the model");
  sticky_clear_all("after a restart");
  restart_with_enable_off();

  // orphan frame opens its own stack
  push_frame(1, 1'b0, 1'b0, 120, 210);
  push_frame(0, 1'b0, 1'b1, 118, 205);
  wait_quiet();
  status_expect(5'h0, 5'h1f, "after an orphan frame");
  sticky_clear_all("after an orphan frame");

  // bad slot in mid-stack, then as the last frame
  push_frame(0, 1'b1, 1'b0, 100, 200);
  push_frame(slots + 3 > 31 ? 31 : slots + 3, 1'b0, 1'b0, 100, 200);
  push_frame(1, 1'b0, 1'b1, 100, 200);
  push_frame(1, 1'b1, 1'b0, 100, 200);
  push_frame(slots, 1'b0, 1'b1, 100, 200);
  wait_quiet();
  status_expect(5'h0, 5'h1f, "after bad slots");
  sticky_clear_all("after bad slots");

  // header-only last frame, last frame outside the tile, header-only stack
  push_frame(0, 1'b1, 1'b0, 100, 200);
  push_frame(1, 1'b0, 1'b1, 100, 200, 0, 0);
  push_frame(1, 1'b1, 1'b0, 100, 200);
  push_frame(2, 1'b0, 1'b1, 100, 200);
  push_frame(2, 1'b1, 1'b1, 100, 200, 0, 0);
  push_frame(0, 1'b0, 1'b1, 100, 200, 0, 0);
  wait_quiet();
  status_expect(5'h0, 5'h1f, "after frames that write nothing");
  sticky_clear_all("after frames that write nothing");

  // a frame in mid-stack with no pixels
  push_frame(0, 1'b1, 1'b0, 100, 200, 40, 40);
  push_frame(1, 1'b0, 1'b0, 100, 200, 0, 0);
  push_frame(1, 1'b0, 1'b1, 100, 200, 60, 60);
  wait_quiet();
  status_expect(5'h0, 5'h1f, "after a frame with no pixels");

  // clear the bits together, then one at a time
  reg_write(ADDR_STATUS, 32'hffff_e0ff);
  status_expect(5'h0, 5'h1f, "after writing ones outside the sticky bits");
  reg_write(ADDR_STATUS, 32'h0000_1f00);
  status_expect(5'h0, 5'h1f, "after clearing every sticky bit");
  reg_expect(ADDR_STACKS, model_stacks, " (drained stacks)");
endtask

// wait until a frame, counted from taken accepted beats, has its header and every pixel beat accepted
task automatic wait_frame(input longint taken, input int limit, input string what);
  int waited;
  waited = 0;
  while (beats_accepted < taken + 1 + BEATS && waited < limit) begin
    @(negedge clk);
    waited++;
  end
  if (beats_accepted < taken + 1 + BEATS) begin
    fail($sformatf("%s stopped after %0d of its %0d pixel beats while enable is 0", what, beats_accepted - taken - 1, BEATS));
    reg_write(ADDR_CONTROL, 32'h1);
    wait_stream(3000);
    reg_write(ADDR_CONTROL, 32'h0);
  end
endtask

// Write enable 0 while a restarting header waits for its clear pass, then in the cycle that a header
// is accepted. Each frame completes, and the next header waits until enable is 1.
task automatic restart_with_enable_off();
  int delays [4] = '{26, 70, 125, 180};
  longint taken;

  // stack opened by a frame without pixels
  push_frame(0, 1'b1, 1'b0, 100, 200, 0, 0);
  wait_stream(2000);

  // restarts, enable 0 landing 30 to 200 cycles after the header
  for (int trial = 0; trial < 4; trial++) begin
    longint seen;
    seen = headers_seen;
    taken = beats_accepted;
    push_frame(1, 1'b1, 1'b0, 100, 200);
    if (trial > 0) begin
      wait_cycles(100);
      if (beats_accepted != taken)
        fail("restarting header accepted while enable is 0");
      reg_write(ADDR_CONTROL, 32'h1);
    end
    wait (headers_seen > seen);
    wait_cycles(delays[trial]);
    reg_write(ADDR_CONTROL, 32'h0);
    wait_frame(taken, CLEAR_CYCLES + 2 * BEATS + 200, "restarting frame");
    $display("PROGRESS restart %0d with enable written 0 in its clear pass done at cycle %0d", trial, cycle);
  end
  reg_write(ADDR_CONTROL, 32'h1);

  // header accepted one edge before, at, and one edge after the edge at which enable falls
  for (int shift = -1; shift <= 1; shift++) begin
    longint land_edge;
    longint accept_edge;
    quiet_landing(land_edge);
    accept_edge = land_edge + shift;
    taken = beats_accepted;
    push_frame(0, 1'b0, 1'b0, 100, 200);
    stream_q[stream_q.size() - BEATS - 1].not_before = accept_edge - 2;
    reg_write(ADDR_CONTROL, 32'h0);
    wait_frame(taken, 2 * BEATS + 200, "frame");
    if (frame_header_cycle != accept_edge)
      fail($sformatf("header accepted at edge %0d, aimed at edge %0d", frame_header_cycle, accept_edge));
    reg_write(ADDR_CONTROL, 32'h1);
    $display("PROGRESS header %0d edges from the fall of enable done at cycle %0d", shift, cycle);
  end

  // close the stack
  push_frame(1, 1'b0, 1'b1, 100, 200, 0, 0);
  wait_quiet();
  status_expect(5'h0, 5'h1f, "after restarts with enable 0");
  sticky_clear_all("after restarts with enable 0");
endtask

// weight wrap, sum wrap, saturation and a zero weight after a wrap
task automatic test_overflow();
  vector_t point;
  bench_start(1'b1);
  watchdog_cycles = cycle + 40000;

  // one point with fractions 0.25 and 0.5
  point.cosine = 32'h0;
  point.sine = 32'h0;
  point.ox = (32'd500 + 32'd10) << 16 | 32'h4000;
  point.oy = (32'd600 + 32'd12) << 16 | 32'h8000;
  write_vector(0, point);

  // one point on the grid: 1024 weights of 256 wrap to zero
  point.ox = (32'd500 + 32'd3) << 16;
  point.oy = (32'd600 + 32'd27) << 16;
  write_vector(1, point);

  // weights 255 and 1 on an odd column, with a roll so the sums spread
  point.ox = (32'd500 + 32'd21) << 16;
  point.oy = ((32'd600 + 32'd5) << 16) | 32'h0100;
  write_vector(2, point);
  point.cosine = 32'h0000_0040;
  point.sine = 32'h3_fff0;
  point.ox = (32'd500 + 32'd25) << 16;
  point.oy = (32'd600 + 32'd25) << 16;
  write_vector(3, point);

  push_frame(0, 1'b1, 1'b1, 500, 600, BEATS, BEATS, 3000, 1095);
  wait_quiet();
  if (!model_sticky[OVERFLOW])
    fail("first overflow case did not wrap a weight in the model");
  status_expect(5'h0, 5'h1f, "after the first overflow");
  sticky_clear_all("after the first overflow");

  push_frame(1, 1'b1, 1'b0, 500, 600, BEATS, BEATS, 4000, 95);
  for (int frame = 0; frame < 5; frame++)
    push_frame(2, 1'b0, 1'b0, 500, 600, BEATS, BEATS, 3900, 195);
  push_frame(3, 1'b0, 1'b1, 500, 600, BEATS, BEATS, 4095, 0);
  wait_quiet();
  status_expect(5'h0, 5'h1f, "after the wrapped sums");
  if (!model_sticky[OVERFLOW])
    fail("second overflow case did not wrap a weight in the model");
  sticky_clear_all("after the wrapped sums");

  // shrink frames eight times, so that inner entries collect exactly 64 pixel weights (0x4000)
  point.cosine = 32'h0000_2000;
  point.sine = 32'h0;
  point.ox = ((32'd6 + 32'd437) << 16) | 32'h8000;
  point.oy = (32'd6 + 32'd525) << 16;
  write_vector(4, point);
  point.ox = ((32'd20 + 32'd437) << 16) | 32'h8000;
  point.oy = (32'd20 + 32'd525) << 16;
  write_vector(5, point);

  // add two frames of full-scale pixels on 0x8000 entries, whose results sit just below saturation
  push_frame(4, 1'b1, 1'b0, 500, 600, BEATS, BEATS, 3000, 1095);
  push_frame(5, 1'b0, 1'b0, 500, 600, BEATS, BEATS, 4095, 0);
  push_frame(5, 1'b0, 1'b1, 500, 600, BEATS, BEATS, 4095, 0);
  wait_quiet();
  status_expect(5'h0, 5'h1f, "after the large unsaturated weights");
  if (model_sticky[OVERFLOW])
    fail("the large unsaturated weights wrapped a weight in the model");
  reg_expect(ADDR_STACKS, model_stacks, " (drained stacks)");
endtask

// compute reset alone, in mid-frame, mid-drain and around register accesses
task automatic test_compute_reset();
  bench_start(1'b1);
  watchdog_cycles = cycle + 150000;
  stream_junk = 1'b1;

  // around register reads and writes
  for (int trial = 0; trial < 48; trial++) begin
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    bit write;
    bit acked;
    int delay;
    realtime rise_time;
    realtime ack_time;
    write = trial % 2;
    delay = (trial / 2) * 2 + random_range(0, 1);
    old_value = random32();
    new_value = random32();
    reg_write(12'h00c, old_value);
    fork
      begin
        reg_access(write, 12'h00c, new_value, data, acked);
        ack_time = $realtime;
      end
      begin
        wait (request_active);
        repeat (delay) @(posedge clk);
        compute_reset(random_range(10, 40), 1'b1);
        rise_time = $realtime;
      end
    join
    if (!acked)
      fail("register request in flight at a compute reset never completed");
    if (!write && data != (ack_time < rise_time ? old_value : 32'h0))
      fail($sformatf("read in flight at a compute reset returned %h (old %h, acknowledged %s the reset)",
                     data, old_value, ack_time < rise_time ? "before the end of" : "after"));
    reg_expect(12'h00c, model_reg_read(12'h00c), " (slot 3 ox after a reset)");
    if (trial % 4 == 0) begin
      reg_expect(ADDR_CONTROL, 32'h0, " (control after a reset)");
      reg_expect(ADDR_STACKS, 32'h0, " (stacks after a reset)");
      reg_expect(12'h000, 32'h0, " (slot 0 ox after a reset)");
      reg_expect(12'h00e, 32'h0, " (slot 3 cos after a reset)");
    end
    wait_cycles(CLEAR_CYCLES + 40);
    status_expect(RESYNC, 5'h1f, $sformatf("after reset trial %0d", trial));
  end
  $display("PROGRESS resets around register accesses done");
  reset_pulse_sweep();

  // in mid-frame, then an access in the first cycle after the reset
  for (int trial = 0; trial < 4; trial++) begin
    int offset;
    reg_write(ADDR_CONTROL, 32'h1);
    write_vector(0, rotation(0.03, 0.5, -0.5, 700, 800));
    write_vector(1, rotation(-0.01, 1.5, 0.5, 700, 800));
    push_frame(0, 1'b1, 1'b0, 700, 800);
    push_frame(1, 1'b0, 1'b1, 700, 800);
    offset = beats_accepted + random_range(3, 1000);
    wait (beats_accepted >= offset);
    repeat (trial) @(posedge clk);
    compute_reset(random_range(10, 60), 1'b1);
    push_beat(32'h0000_0061, 1'b0);
    push_beat(header_word(0, 1'b0, 1'b1, 700, 800), 1'b1);
    push_beat(32'h0123_0456, 1'b0);
    reg_write(ADDR_CONTROL, 32'h1);
    wait_stream(2000);
    write_vector(0, rotation(0.03, 0.5, -0.5, 700, 800));
    push_frame(0, 1'b1, 1'b1, 700, 800);
    wait_quiet();
    status_expect(5'h0, 5'h1f, $sformatf("after the stack that follows mid-frame reset %0d", trial));
    reg_expect(ADDR_STACKS, model_stacks, " (drained stacks)");
  end
  $display("PROGRESS mid-frame resets done");

  // in mid-drain
  for (int trial = 0; trial < 4; trial++) begin
    int offset;
    longint closed;
    write_vector(1, rotation(-0.01, 1.5, 0.5, 700, 800));
    closed = stacks_closed;
    push_frame(1, 1'b1, 1'b1, 700, 800);
    offset = trial == 0 ? 0 : trial == 1 ? random_range(1, 500) : trial == 2 ? 510 : 511;
    wait (stacks_closed > closed);
    wait (tile_beat >= offset || expect_q.size() == 0);
    compute_reset(random_range(10, 60), 1'b1);
    status_expect(BUSY | CLEARING, BUSY | CLEARING | OPEN | DRAINING, "during the clear pass after a reset");
    reg_write(ADDR_CONTROL, 32'h1);
    wait_cycles(CLEAR_CYCLES + 40);
    status_expect(RESYNC, 5'h1f, $sformatf("after mid-drain reset %0d", trial));
    write_vector(0, rotation(0.03, 0.5, -0.5, 700, 800));
    push_frame(0, 1'b1, 1'b1, 700, 800);
    wait_quiet();
  end
  $display("PROGRESS mid-drain resets done");

  // at every cycle offset after the last beat of a stack, as its end travels to the drain
  write_vector(0, plain_shift(0.5, 0.25));
  for (int offset = 0; offset < 16; offset++) begin
    longint closed;
    reg_write(ADDR_CONTROL, 32'h1);
    write_vector(2, plain_shift(-0.5, 1.75));
    closed = stacks_closed;
    push_frame(2, 1'b1, 1'b1, 20, 30, 16, 16);
    wait (stacks_closed > closed);
    repeat (offset) @(negedge clk);
    compute_reset(random_range(10, 30), 1'b1);
    reg_write(ADDR_CONTROL, 32'h1);
    write_vector(0, plain_shift(0.5, 0.25));
    push_frame(0, 1'b1, 1'b0, 20, 30, 40, 40);
    push_frame(0, 1'b0, 1'b1, 20, 30, 40, 40);
    wait_quiet();
  end
  $display("PROGRESS resets around the start of a drain done");

  // in test mode with clk stopped, at every cycle offset as the end of a stack travels to the drain
  for (int offset = 1; offset <= 24; offset++) begin
    longint closed;
    reg_write(ADDR_CONTROL, 32'h1);
    write_vector(2, plain_shift(-0.5, 1.75));
    closed = stacks_closed;
    push_frame(2, 1'b1, 1'b1, 20, 30, 16, 16);
    wait (stacks_closed > closed);
    repeat (offset) @(negedge clk);
    stopped_reset();
    status_expect(BUSY | CLEARING, BUSY | CLEARING | OPEN | DRAINING,
                  $sformatf("during the clear pass after test-mode reset %0d", offset));
    reg_expect(ADDR_STACKS, 32'h0, " (stacks after a test-mode reset)");
    reg_write(ADDR_CONTROL, 32'h1);
    wait_cycles(CLEAR_CYCLES + 40);
    status_expect(RESYNC, 5'h1f, $sformatf("after test-mode reset %0d", offset));
    write_vector(0, plain_shift(0.5, 0.25));
    push_frame(0, 1'b1, 1'b1, 20, 30, 40, 40);
    wait_quiet();
  end
  $display("PROGRESS test-mode resets with the clock stopped done");

  // at every cycle offset after a header in mid-stack
  for (int offset = 0; offset < 8; offset++) begin
    longint seen;
    reg_write(ADDR_CONTROL, 32'h1);
    write_vector(2, plain_shift(-0.5, 1.75));
    write_vector(3, plain_shift(3.25, -1.5));
    seen = headers_seen;
    push_frame(2, 1'b1, 1'b0, 20, 30, 16, 16);
    push_frame(3, 1'b0, 1'b1, 20, 30, 16, 16);
    wait (headers_seen == seen + 2);
    repeat (offset) @(negedge clk);
    compute_reset(random_range(10, 30), 1'b1);
    reg_write(ADDR_CONTROL, 32'h1);
    write_vector(3, plain_shift(3.25, -1.5));
    push_frame(3, 1'b1, 1'b1, 20, 30, 40, 40);
    wait_quiet();
  end
  $display("PROGRESS resets after a header done");
  status_expect(5'h0, 5'h1f, "at the end");
  reg_expect(ADDR_STACKS, model_stacks, " (drained stacks)");
endtask

// Pull rst_n low at 1 ns steps from 44 ns after reg_req rises, across the compute side's access,
// mostly for a few ns between two cfg_clk edges. Writes to a slot word and to control alternate.
task automatic reset_pulse_sweep();
  real short_widths [13] = '{12.0, 3.0, 8.0, 15.0, 5.0, 12.0, 10.0, 4.0, 12.0, 6.0, 14.0, 9.0, 7.0};
  real long_widths [4] = '{30.0, 55.0, 110.0, 260.0};
  int before_reset;
  int served_again;
  before_reset = 0;
  served_again = 0;
  for (int trial = 0; trial < 98; trial++) begin
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] unused;
    bit acked;
    real delay;
    real width;
    delay = 44.0 + trial / 2;
    width = trial % 9 == 8 ? long_widths[trial / 9 % 4] : short_widths[trial % 13];
    if (trial % 2 == 0) begin
      address = 12'h005;
      data = random32() | 32'h1;
    end else begin
      address = ADDR_CONTROL;
      data = trial % 4 == 1 ? 32'h1 : 32'h3;
    end
    fork
      reg_access(1'b1, address, data, unused, acked);
      begin
        wait (request_active);
        #(delay);
        reset_pulse(width);
      end
    join
    if (!acked)
      fail($sformatf("write to %h never acknowledged around a %0.0f ns compute reset", address, width));
    if (ack_before_reset)
      before_reset++;
    else
      served_again++;

    // the reset value if acknowledged just after the fall, else the written value
    reg_expect(address, model_reg_read(address),
               $sformatf(" (written, then rst_n low %0.0f ns after reg_req rose, for %0.0f ns)", delay, width));
  end
  wait_cycles(CLEAR_CYCLES + 40);
  status_expect(RESYNC, 5'h1f, "after the reset pulses");
  $display("PROGRESS reset pulses around writes done: %0d acknowledged before the reset, %0d served again",
           before_reset, served_again);
endtask

// a slot word as it reads back after a write of data
function automatic logic [31:0] read_form(logic [11:0] address, logic [31:0] data);
  return address[1] ? sign18(data[17:0]) : data;
endfunction

// configuration reset alone, while a job runs
task automatic test_config_reset();
  bench_start(1'b1);
  watchdog_cycles = cycle + 80000;
  write_vector(0, rotation(0.015, 0.75, -0.25, 1000, 1000));
  write_vector(1, rotation(-0.02, -0.5, 1.25, 1000, 1000));
  for (int slot = 4; slot < 8; slot++)
    write_vector(slot, rotation(0.1 * slot, 0.0, 0.0, 0, 0));
  for (int stack = 0; stack < 2; stack++)
    for (int frame = 0; frame < 3; frame++)
      push_frame(frame % 2, frame == 0, frame == 2, 1000, 1000, BEATS, BEATS, 500 * stack, 3000);

  for (int trial = 0; trial < 40; trial++) begin
    logic [11:0] address;
    logic [11:0] neighbour;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] neighbour_value;
    bit write;
    bit acked;
    int delay;
    write = trial % 2 == 0;
    delay = trial / 2;
    address = 12'(4 * (4 + trial % 4) + trial / 4 % 4);
    neighbour = address ^ 12'h004;
    old_value = model_reg_read(address);
    neighbour_value = model_reg_read(neighbour);
    new_value = random32();
    fork
      reg_access(write, address, new_value, data, acked);
      begin
        wait (request_active);
        repeat (delay) @(posedge cfg_clk);
        config_reset(1 + trial % 4);
      end
    join
    if (acked && !write && data != old_value)
      fail($sformatf("read of %h acknowledged before a configuration reset returned %h, expected %h", address, data, old_value));

    // request in the first cycle after the reset
    reg_read(address, data);
    if (write && !acked) begin
      if (data == read_form(address, new_value))
        model_reg_write(address, new_value);
      else if (data != old_value)
        fail($sformatf("write to %h cut by a configuration reset left %h, neither %h nor %h", address, data, old_value, read_form(address, new_value)));
    end else if (data != model_reg_read(address)) begin
      fail($sformatf("register %h reads %h after a configuration reset, expected %h", address, data, model_reg_read(address)));
    end
    reg_expect(neighbour, neighbour_value, " (a neighbour of the register cut by a configuration reset)");
  end
  $display("PROGRESS configuration resets done at cycle %0d, %0d tiles so far", cycle, tiles_checked);

  // the job goes on
  wait_quiet();
  if (tiles_checked != 2)
    fail($sformatf("%0d tiles came out, 2 expected", tiles_checked));
  for (int slot = 0; slot < 8; slot++)
    for (int field = 0; field < 4; field++)
      reg_expect(12'(4 * slot + field), model_reg_read(12'(4 * slot + field)), " (slots after the configuration resets)");
  status_expect(5'h0, 5'h1f, "after the configuration resets");
  reg_expect(ADDR_CONTROL, 32'h1, " (control after the configuration resets)");
  reg_expect(ADDR_STACKS, model_stacks, " (drained stacks)");
endtask

// register map, control and slot timing
task automatic test_registers();
  logic [11:0] unmapped [14] = '{12'h104, 12'h105, 12'h1ff, 12'h200, 12'h301, 12'h400, 12'h500, 12'h501,
                                 12'h502, 12'h503, 12'h800, 12'h903, 12'hc00, 12'hfff};
  logic [31:0] data;
  bench_start(1'b0);
  watchdog_cycles = cycle + 150000;

  // reset values
  reg_expect(ADDR_CONTROL, 32'h0, " (control at reset)");
  reg_expect(ADDR_STACKS, 32'h0, " (stacks at reset)");
  wait_cycles(CLEAR_CYCLES + 40);
  status_expect(RESYNC, 5'h1f, "at reset");
  for (int address = 0; address < 4 * slots; address++)
    reg_expect(12'(address), 32'h0, " (slot at reset)");
  $display("PROGRESS reset values checked");

  // every slot field, with junk above the 18 bits of cos and sin
  for (int address = 0; address < 4 * slots; address++)
    reg_write(12'(address), random32());
  for (int address = 0; address < 4 * slots; address++)
    reg_expect(12'(address), model_reg_read(12'(address)), " (slot field)");
  reg_write(12'h002, 32'h0002_0000);
  reg_expect(12'h002, 32'hfffe_0000, " (cos sign extension)");
  reg_write(12'h003, 32'hfffd_ffff);
  reg_expect(12'h003, 32'h0001_ffff, " (sin without its sign)");

  // slots above SLOTS and unmapped words read zero and change nothing
  for (int address = 4 * slots; address < 12'h100; address += (address < 128 ? 1 : 13)) begin
    reg_write(12'(address), random32() | 32'h2);
    reg_expect(12'(address), 32'h0, " (beyond the slots)");
  end
  foreach (unmapped[index]) begin
    reg_write(unmapped[index], 32'hffff_fffe);
    reg_expect(unmapped[index], 32'h0, " (unmapped)");
  end
  for (int address = 0; address < 4 * slots; address++)
    reg_expect(12'(address), model_reg_read(12'(address)), " (slot field after writes elsewhere)");
  reg_expect(ADDR_CONTROL, 32'h0, " (control after writes elsewhere)");
  status_expect(RESYNC, 5'h1f, "after writes elsewhere");
  $display("PROGRESS slot and unmapped words checked");

  // control, identification and the stack count
  reg_write(ADDR_CONTROL, 32'hffff_fffd);
  reg_expect(ADDR_CONTROL, 32'h1, " (control enable, clear reads 0)");
  reg_write(ADDR_CONTROL, 32'hffff_fffc);
  reg_expect(ADDR_CONTROL, 32'h0, " (control disable)");
  reg_write(ADDR_ID, 32'h0);
  reg_expect(ADDR_ID, {ID_TEXT, 8'(slots)}, " (identification)");
  reg_write(ADDR_STACKS, 32'hffff_ffff);
  reg_expect(ADDR_STACKS, 32'h0, " (stacks is read-only)");
  reg_write(ADDR_STATUS, 32'hffff_ffff);
  status_expect(RESYNC, 5'h1f, "after writing ones to status");

  // enable 0 holds the stream at the header position
  write_vector(0, rotation(0.02, 0.5, 0.5, 50, 60));
  write_vector(1, plain_shift(1.25, -0.5));
  write_vector(2, plain_shift(2.25, 1.5));
  push_frame(0, 1'b1, 1'b0, 50, 60);
  wait_cycles(300);
  if (beats_accepted != 0)
    fail("beats accepted while control.enable is 0");
  reg_write(ADDR_CONTROL, 32'h1);
  wait_stream(3000);
  wait_cycles(40);
  status_expect(BUSY | OPEN, 5'h1f, "with a stack open");
  begin
    longint base;
    base = beats_accepted;
    push_frame(1, 1'b0, 1'b0, 50, 60);
    push_frame(0, 1'b0, 1'b1, 50, 60);
    wait (beats_accepted >= base + 200);
    reg_write(ADDR_CONTROL, 32'h0);
    wait (at_header);
    base = beats_accepted;
    wait_cycles(400);
    if (beats_accepted > base + 2)
      fail($sformatf("%0d beats of the next frame taken while control.enable is 0", beats_accepted - base));
  end
  status_expect(BUSY | OPEN, 5'h1f, "with enable 0 between frames");
  reg_write(ADDR_CONTROL, 32'h1);
  wait_quiet();
  $display("PROGRESS enable checked");

  // sticky bits from frames without pixels, and one weight wrap
  point_vector(3, 52, 64);
  push_frame(0, 1'b1, 1'b1, 50, 60, 0, 0);
  push_beat(32'h0000_0061, 1'b0);
  push_frame(1, 1'b0, 1'b1, 50, 60, 0, 0);
  push_frame(31, 1'b1, 1'b1, 50, 60, 0, 0);
  push_frame(1, 1'b1, 1'b0, 50, 60, 0, 0);
  push_frame(1, 1'b1, 1'b1, 50, 60, 0, 0);
  push_frame(3, 1'b1, 1'b1, 50, 60);
  wait_quiet();
  if (model_sticky != 5'h1f)
    fail($sformatf("the error frames set %b in the model, not every sticky bit", model_sticky));
  status_expect(5'h0, 5'h1f, "with every sticky bit");
  reg_write(ADDR_STATUS, 32'h0);
  status_expect(5'h0, 5'h1f, "after writing zero to status");
  sticky_clear_all("one bit at a time");

  // clear with a stack open: planes emptied, then resync
  push_frame(0, 1'b1, 1'b0, 50, 60, BEATS, BEATS, 3000, 1000);
  wait_stream(3000);
  wait_cycles(20);
  reg_write(ADDR_CONTROL, 32'h3);
  tready_low(0, 200, "the clear pass after a clear");
  status_expect(BUSY | CLEARING, BUSY | CLEARING | OPEN | DRAINING, "during the clear pass");
  wait_cycles(CLEAR_CYCLES + 40);
  status_expect(RESYNC, 5'h1f, "after a clear");
  push_beat(header_word(1, 1'b0, 1'b1, 50, 60), 1'b1);
  push_beat(32'h0000_0060, 1'b0);
  push_frame(1, 1'b0, 1'b1, 50, 60, 20, 20);
  push_frame(2, 1'b1, 1'b1, 50, 60);
  wait_quiet();
  status_expect(5'h0, 5'h1f, "after the stack that follows a clear");
  $display("PROGRESS clear with an open stack checked");

  // clear during a drain: the tile completes first
  result_stall = 100000;
  push_frame(1, 1'b1, 1'b1, 50, 60);
  wait_stream(3000);
  wait_cycles(100);
  status_expect(BUSY | DRAINING, BUSY | DRAINING | CLEARING | OPEN, "during a stalled drain");
  reg_write(ADDR_CONTROL, 32'h3);
  tready_low(0, 100000, "a drain that holds a clear");
  push_beat(header_word(0, 1'b0, 1'b1, 50, 60), 1'b1);
  push_beat(32'h0000_0060, 1'b0);
  wait_cycles(200);
  result_stall = 0;
  wait_results(3000);
  tready_low(1, 200, "the clear pass after a clear held by a drain");
  wait_cycles(CLEAR_CYCLES + 100);
  status_expect(RESYNC, 5'h1f, "after a clear held by a drain");
  push_frame(2, 1'b1, 1'b1, 50, 60);
  wait_quiet();
  $display("PROGRESS clear during a drain checked");

  // two clears in a row
  reg_write(ADDR_CONTROL, 32'h3);
  tready_low(0, 200, "the clear pass after a clear");
  reg_write(ADDR_CONTROL, 32'h3);
  wait_cycles(CLEAR_CYCLES + 60);
  status_expect(RESYNC, 5'h1f, "after two clears");
  push_frame(2, 1'b1, 1'b1, 50, 60, 30, 30);
  wait_quiet();
  sticky_clear_all("after two clears");

  // two back-to-back writes with the stream idle
  wait_cycles(500);
  reg_write(12'h014, 32'h0bad_cafe);
  reg_write(12'h015, 32'h1357_9bdf);
  reg_expect(12'h014, 32'h0bad_cafe);
  reg_expect(12'h015, 32'h1357_9bdf);

  // slot writes against the header that reads the slot
  slot_write_timing();
  slot_write_edges();
  status_expect(5'h0, 5'h1f, "at the end");
  reg_expect(ADDR_STACKS, model_stacks, " (drained stacks)");
endtask

// all pixels of a frame on one grid point of the tile
task automatic point_vector(input int slot, input int column, input int row);
  vector_t point;
  point.cosine = 32'h0;
  point.sine = 32'h0;
  point.ox = column << 16;
  point.oy = row << 16;
  write_vector(slot, point);
endtask

task automatic slot_write_timing();
  vector_t old_vector;
  old_vector = plain_shift(2.25, 1.5);
  write_vector(2, old_vector);
  sticky_clear_all("before the slot timing cases");

  // a write raised after the header: this frame old, the next one new
  push_frame(2, 1'b1, 1'b0, 50, 60, 64, 64, 1000, 2000);
  push_frame(2, 1'b0, 1'b1, 50, 60, 64, 64, 1000, 2000);
  wait (headers_seen > 0 && !at_header && frame_beat > 0);
  reg_write(12'h008, fixed(7.5));
  wait_quiet();
  $display("PROGRESS slot write after a header checked");

  // a write during the clear pass of a restart does not reach the restarted frame
  reg_write(12'h008, old_vector.ox);
  push_frame(1, 1'b1, 1'b0, 50, 60, 0, 0);
  push_frame(2, 1'b1, 1'b1, 50, 60, 64, 64, 1000, 2000);
  begin
    longint seen;
    seen = headers_seen;
    wait (headers_seen == seen + 2);
  end
  reg_write(12'h008, fixed(9.25));
  wait_quiet();
  $display("PROGRESS slot write during a restart checked");

  // a write that meets the header: either outcome, never a mix
  for (int offset = 0; offset < 24; offset++) begin
    reg_write(12'h008, old_vector.ox);
    reg_write(12'h009, old_vector.oy);
    wait_cycles(20);
    fork
      reg_write(offset % 2 ? 12'h009 : 12'h008, fixed(offset % 2 ? 6.75 : 5.5));
      begin
        wait (request_active);
        repeat (offset) @(negedge clk);
        push_frame(2, 1'b1, 1'b1, 50, 60, 64, 64, 500, 3000);
      end
    join
    wait_quiet();
  end
  $display("PROGRESS slot writes meeting a header checked");
  sticky_clear_all("after the slot timing cases");
endtask

// Land a write to every slot word at the edge that copies the slot, then one edge earlier.
// The bench predicts the landing edge from the register sequence, whose synchronizers never resolve late in RTL.
task automatic slot_write_edges();
  for (int slot = 0; slot < slots; slot++) begin
    write_vector(slot, plain_shift(8.0 + 1.5 * (slot % 8), 20.0 - 2.25 * (slot % 6)));
    for (int trial = 0; trial < 8; trial++)
      slot_edge_trial(slot, trial % 4, trial < 4, trial == 0, trial == 7);
    wait_quiet();
    $display("PROGRESS slot %0d written at the copy edge and one edge before it", slot);
  end
  sticky_clear_all("after the slot edge cases");
endtask

// Wait for a quiet stream and handshake, then return the clk edge at which a write requested
// from now lands. The caller must start the request at once.
task automatic quiet_landing(output longint land_edge);
  real period;
  realtime level_time;
  realtime edge_time;
  longint steps;

  // let the stream fall asleep and the handshake come to rest
  wait_stream(2000);
  repeat (8) @(posedge cfg_clk);

  // find a configuration edge whose request level, four half periods on, is clear of the clk edges
  period = 2.0 * clk_half;
  forever begin
    @(posedge cfg_clk);
    level_time = $realtime + 4.0 * cfg_half;
    steps = longint'($floor((level_time - clk_rise_time) / period)) + 1;
    edge_time = clk_rise_time + steps * period;
    if (edge_time - level_time > 0.2 && level_time - (edge_time - period) > 0.2)
      break;
  end

  // synchronized at the second clk edge, fields copied at the third, write at the fourth
  land_edge = clk_rise_cycle + steps + 3;
endtask

task automatic slot_edge_trial(input int slot, input int word, input bit at_copy, input bit first, input bit last);
  logic [11:0] address;
  logic [31:0] data;
  longint land_edge;
  longint accept_edge;
  longint seen;

  // new word that keeps both pixels of the frame inside the tile
  address = 12'(4 * slot + word);
  if (word < 2)
    data = (32'(random_range(3, 26)) << 16) | 32'(random32() % 65536);
  else
    data = 32'(random_range(-120000, 120000));

  quiet_landing(land_edge);
  accept_edge = at_copy ? land_edge - 1 : land_edge;

  // a header offered to a sleeping port is accepted at the third edge
  push_frame(slot, first, last, 0, 0, 1, 1, 200, 3800);
  stream_q[stream_q.size() - 2].not_before = accept_edge - 2;
  seen = headers_seen;
  fork
    reg_write(address, data);
    begin
      wait (request_active);
      pending_lands = land_edge;
    end
  join
  wait (headers_seen > seen);
  if (frame_header_cycle != accept_edge)
    fail($sformatf("slot %0d header accepted at edge %0d, aimed at edge %0d", slot, frame_header_cycle, accept_edge));
endtask

// replay of cases from the reference model
task automatic test_vectors();
  string name;
  string path;
  string line;
  int file;
  int lines;
  logic [43:0] word;
  if (!$value$plusargs("case=%s", name))
    name = "mixed";
  bench_start(1'b1);
  watchdog_cycles = cycle + 200000;

  // register writes
  path = {"tests/cases/", name, ".regs.hex"};
  file = $fopen(path, "r");
  if (file == 0) begin
    fail($sformatf("cannot open %s", path));
    return;
  end
  lines = 0;
  while ($fgets(line, file) > 0) begin
    if ($sscanf(line, "%h", word) == 1) begin
      reg_write(word[43:32], word[31:0]);
      lines++;
    end
  end
  $fclose(file);
  $display("PROGRESS %0d register writes from %s", lines, path);

  // expected beats
  path = {"tests/cases/", name, ".exp.hex"};
  file = $fopen(path, "r");
  if (file == 0) begin
    fail($sformatf("cannot open %s", path));
    return;
  end
  while ($fgets(line, file) > 0)
    if ($sscanf(line, "%h", word) == 1)
      file_expect_q.push_back(word[32:0]);
  $fclose(file);
  $display("PROGRESS %0d expected result beats from %s", file_expect_q.size(), path);
  if (file_expect_q.size() == 0)
    fail($sformatf("%s holds no result beats", path));
  compare_file = 1'b1;

  // stimulus at full rate
  path = {"tests/cases/", name, ".stim.hex"};
  file = $fopen(path, "r");
  if (file == 0) begin
    fail($sformatf("cannot open %s", path));
    return;
  end
  lines = 0;
  while ($fgets(line, file) > 0) begin
    if ($sscanf(line, "%h", word) == 1) begin
      push_beat(word[31:0], word[32]);
      lines++;
    end
  end
  $fclose(file);
  $display("PROGRESS %0d stimulus beats from %s", lines, path);
  if (lines == 0)
    fail($sformatf("%s holds no beats", path));
  watchdog_cycles = cycle + 3 * lines + 20000;
  wait_stream(3 * lines + 2000);
  wait_results(20000);
  wait_cycles(600);
  if (file_expect_q.size() > 0)
    fail($sformatf("%0d beats of the reference vectors never came out", file_expect_q.size()));
  compare_file = 1'b0;
endtask
