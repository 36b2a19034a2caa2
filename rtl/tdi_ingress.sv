// Pixel stream ingress

module tdi_ingress #(
  parameter int SLOTS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tready,
  output logic        accept_ready,
  input  logic        enable,
  input  logic        clear_command,
  input  logic        handoff,
  input  logic        clear_busy,
  input  logic        drain_running,
  input  logic        pipe_busy,
  output logic        clear_start,
  output logic [4:0]  slot_select,
  input  logic [31:0] slot_ox,
  input  logic [31:0] slot_oy,
  input  logic [17:0] slot_cos,
  input  logic [17:0] slot_sin,
  output logic [31:0] frame_ox,
  output logic [31:0] frame_oy,
  output logic [17:0] frame_cos,
  output logic [17:0] frame_sin,
  output logic [19:0] frame_cos3,
  output logic [19:0] frame_sin3,
  output logic        pixel_valid,
  output logic [11:0] pixel,
  output logic        row_first,
  output logic        frame_first,
  output logic        token_end,
  output logic        header_valid,
  output logic [10:0] origin_x,
  output logic [10:0] origin_y,
  output logic        opens_stack,
  output logic        stack_open,
  output logic        awaiting_drain,
  output logic        clear_scheduled,
  output logic        resync,
  output logic        framing_error,
  output logic        restart_error,
  output logic        orphan_error,
  output logic        slot_error,
  output logic        busy
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] PIXELS = 3'd1;
  localparam logic [2:0] HANDOFF = 3'd2;
  localparam logic [2:0] FLUSH = 3'd3;
  localparam logic [2:0] CLEARING = 3'd4;

  logic        beat_load;
  logic        beat_clk;
  logic        beat_valid_q;
  logic        beat_marker_q;
  logic [29:0] beat_data_q;
  logic        beat_last_q;

  logic        parse_resync_q;
  logic        parse_blocked_q;
  logic        parse_pixels_q;
  logic [8:0]  beat_count_q;
  logic        parse_last_q;
  logic [1:0]  hold_count_q;
  logic        parse_open_q;
  logic        restart_hold_q;
  logic        parse_resync_d;
  logic        parse_blocked_d;
  logic        parse_pixels_d;
  logic [1:0]  hold_count_d;
  logic        parse_open_d;
  logic        parse_last_d;
  logic        restart_hold_d;
  logic        restart_seen;
  logic [8:0]  next_count;
  logic        streaming;
  logic        vector_pending_q;
  logic        vector_pending_d;
  logic        vector_clk;
  logic [31:0] vector_ox_q;
  logic [31:0] vector_oy_q;
  logic [17:0] vector_cos_q;
  logic [17:0] vector_sin_q;
  logic        vector_ready_q;
  logic        triple_clk;
  logic [19:0] triple_cos_q;
  logic [19:0] triple_sin_q;
  logic        beat_first;
  logic        beat_stack_last;
  logic        take_header;
  logic        take_pixel;
  logic        stray_beat;
  logic        count_full;
  logic        pixel_ends;
  logic        stack_ends;
  logic        count_load;
  logic        count_clk;

  logic        push;
  logic [31:0] push_entry;
  logic        pop;
  logic [1:0]  write_ptr_q;
  logic [1:0]  read_ptr_q;
  logic [2:0]  fill_q;
  logic [31:0] entry_data [4];
  logic [31:0] head;
  logic        head_valid;
  logic        head_is_header;
  logic        head_ends;
  logic [4:0]  head_slot;
  logic        head_first;
  logic        head_last;
  logic        head_slot_bad;
  logic [3:0]  space_needed;

  logic [2:0]  state_q;
  logic [2:0]  state_d;
  logic        resync_after_q;
  logic        stack_open_q;
  logic        frame_last_q;
  logic        frame_drop_q;
  logic [9:0]  pixel_index_q;
  logic        clear_pending_q;
  logic        clear_wanted;
  logic        drain_involved;
  logic        abort;
  logic        can_start;
  logic        restart;
  logic        start;
  logic        emit_pixel;
  logic        frame_ends;
  logic        flush_done;
  logic        clear_done;
  logic        frame_load;
  logic        frame_clk;
  logic        index_load;
  logic        index_clk;

  logic        token_pixel_q;
  logic        token_header_q;
  logic        token_end_q;
  logic        pixel_clk;
  logic [11:0] pixel_q;
  logic        row_first_q;
  logic        frame_first_q;
  logic        header_clk;
  logic [10:0] origin_x_q;
  logic [10:0] origin_y_q;
  logic        opens_stack_q;

  // Input registers at the pins. They load only on an accepted beat, because ready stays high
  // through the gaps of a slow stream and would otherwise clock them on every cycle.
  assign beat_load = s_axis_tvalid && s_axis_tready;

  tdi_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_marker_q <= s_axis_tdata[31];
    beat_data_q <= s_axis_tdata[29:0];
    beat_last_q <= s_axis_tlast;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= beat_load;
    end
  end

  // Classify each accepted beat
  assign beat_first = beat_data_q[5];
  assign beat_stack_last = beat_data_q[6];
  assign take_header = beat_valid_q && !parse_blocked_q && beat_marker_q && (parse_resync_q ? beat_first : !parse_pixels_q);
  assign take_pixel = beat_valid_q && !parse_blocked_q && !parse_resync_q && parse_pixels_q;
  assign stray_beat = beat_valid_q && !parse_blocked_q && !parse_resync_q && !parse_pixels_q && !beat_marker_q;
  assign count_full = beat_count_q == 9'd511;
  assign pixel_ends = beat_last_q || count_full;
  assign stack_ends = (take_header && beat_last_q && beat_stack_last) || (take_pixel && pixel_ends && parse_last_q);
  assign framing_error = stray_beat || (take_pixel && (beat_last_q != count_full));
  assign restart_seen = take_header && beat_first && parse_open_q;
  assign restart_error = restart_seen;
  assign orphan_error = take_header && !beat_first && !parse_open_q;
  assign slot_error = take_header && ({27'd0, beat_data_q[4:0]} >= SLOTS);

  always_comb begin
    parse_resync_d = parse_resync_q;
    parse_blocked_d = parse_blocked_q;
    parse_pixels_d = parse_pixels_q;
    parse_open_d = parse_open_q;
    parse_last_d = parse_last_q;
    hold_count_d = hold_count_q + {1'b0, stack_ends} - {1'b0, handoff};
    restart_hold_d = (restart_hold_q || restart_seen) && !(clear_done && !resync_after_q);
    vector_pending_d = take_header || (vector_pending_q && !token_header_q);
    if (take_header) begin
      parse_resync_d = 1'b0;
      parse_pixels_d = !beat_last_q;
      parse_open_d = !(beat_last_q && beat_stack_last);
      parse_last_d = beat_stack_last;
    end
    if (take_pixel && pixel_ends) begin
      parse_pixels_d = 1'b0;
      if (parse_last_q) begin
        parse_open_d = 1'b0;
      end
    end
    if (clear_done && resync_after_q) begin
      parse_blocked_d = 1'b0;
      parse_resync_d = 1'b1;
    end
    if (abort) begin
      parse_blocked_d = 1'b1;
      parse_pixels_d = 1'b0;
      parse_open_d = 1'b0;
      hold_count_d = 2'd0;
      restart_hold_d = 1'b0;
      vector_pending_d = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse_resync_q <= 1'b1;
      parse_blocked_q <= 1'b1;
      parse_pixels_q <= 1'b0;
      parse_last_q <= 1'b0;
      parse_open_q <= 1'b0;
      restart_hold_q <= 1'b0;
      vector_pending_q <= 1'b0;
      hold_count_q <= 2'd0;
    end else begin
      parse_last_q <= parse_last_d;
      parse_open_q <= parse_open_d;
      restart_hold_q <= restart_hold_d;
      vector_pending_q <= vector_pending_d;
      parse_resync_q <= parse_resync_d;
      parse_blocked_q <= parse_blocked_d;
      parse_pixels_q <= parse_pixels_d;
      hold_count_q <= hold_count_d;
    end
  end

  // Copy the slot in the cycle after the header beat is accepted.
  // The copy is held until the header token has passed, so no further header is taken meanwhile.
  assign slot_select = beat_data_q[4:0];

  tdi_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (take_header),
    .test_enable (test_enable),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    vector_ox_q <= slot_ox;
    vector_oy_q <= slot_oy;
    vector_cos_q <= slot_cos;
    vector_sin_q <= slot_sin;
  end

  // Triple cos and sin in the next cycle, for the radix-4 origin products of the frame setup
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_ready_q <= 1'b0;
    end else begin
      vector_ready_q <= take_header;
    end
  end

  tdi_clock_gate u_triple_gate (
    .clk         (clk),
    .enable      (vector_ready_q),
    .test_enable (test_enable),
    .gated_clk   (triple_clk)
  );

  always_ff @(posedge triple_clk) begin
    triple_cos_q <= {{2{vector_cos_q[17]}}, vector_cos_q} + {vector_cos_q[17], vector_cos_q, 1'b0};
    triple_sin_q <= {{2{vector_sin_q[17]}}, vector_sin_q} + {vector_sin_q[17], vector_sin_q, 1'b0};
  end

  // Count pixel beats within the frame
  assign count_load = take_header || take_pixel;

  tdi_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (take_header) begin
      beat_count_q <= 9'd0;
    end else begin
      beat_count_q <= beat_count_q + 9'd1;
    end
  end

  // Beat queue
  assign push = take_header || take_pixel;
  assign push_entry = {take_header, take_header ? beat_last_q : pixel_ends, beat_data_q};

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic        entry_load;
    logic        entry_clk;
    logic [31:0] entry_q;

    assign entry_load = push && (write_ptr_q == entry);

    tdi_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_entry;
    end

    assign entry_data[entry] = entry_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= 2'd0;
      read_ptr_q <= 2'd0;
      fill_q <= 3'd0;
    end else if (abort) begin
      write_ptr_q <= 2'd0;
      read_ptr_q <= 2'd0;
      fill_q <= 3'd0;
    end else begin
      write_ptr_q <= write_ptr_q + {1'b0, push};
      read_ptr_q <= read_ptr_q + {1'b0, pop};
      fill_q <= fill_q + {2'd0, push} - {2'd0, pop};
    end
  end

  assign head = entry_data[read_ptr_q];
  assign head_valid = fill_q != 3'd0;
  assign head_is_header = head[31];
  assign head_ends = head[30];
  assign head_slot = head[4:0];
  assign head_first = head[5];
  assign head_last = head[6];
  assign head_slot_bad = {27'd0, head_slot} >= SLOTS;

  // Ready for one more beat only if the beat in flight and the next one both still fit
  assign space_needed = {1'b0, fill_q} - {3'd0, pop} + {3'd0, push} + {3'd0, beat_load};

  // Take beats back to back only where the beat in flight cannot end a frame or a stack.
  // Elsewhere ready stays low for the cycle after a beat, so that beat is classified before the next one.
  assign next_count = take_header ? 9'd0 : (take_pixel ? beat_count_q + 9'd1 : beat_count_q);
  assign streaming = enable && parse_pixels_d && !parse_resync_d && !parse_blocked_d && !parse_last_d && (next_count != 9'd511) && !vector_pending_d;

  assign accept_ready = (space_needed <= 4'd3) && (!beat_load || streaming) && (state_q != FLUSH) && (state_q != CLEARING) && !clear_wanted && !abort && (hold_count_d == 2'd0) && !restart_hold_d && ((parse_pixels_d && !parse_resync_d) || (enable && !vector_pending_d));

  // Frame and stack control
  assign drain_involved = (state_q == HANDOFF) || drain_running;
  assign clear_wanted = clear_pending_q || (clear_command && (state_q != CLEARING));
  assign abort = clear_wanted && !drain_involved;
  // A queued header was accepted while enable was 1, so its frame runs even if enable has fallen since
  assign can_start = (state_q == IDLE) && head_valid && head_is_header && !clear_wanted;
  assign restart = can_start && head_first && stack_open_q;
  assign start = can_start && !restart;
  assign emit_pixel = (state_q == PIXELS) && head_valid && !abort;
  assign frame_ends = emit_pixel && pixel_index_q[0] && head_ends;
  assign pop = start || (emit_pixel && pixel_index_q[0]);
  assign flush_done = (state_q == FLUSH) && !abort && !pipe_busy && !token_pixel_q && !token_header_q && !token_end_q;
  assign clear_done = (state_q == CLEARING) && !clear_busy;
  assign clear_start = flush_done;

  always_comb begin
    state_d = state_q;
    case (state_q)
      IDLE: begin
        if (restart) begin
          state_d = FLUSH;
        end else if (start && head_ends && head_last) begin
          state_d = HANDOFF;
        end else if (start && !head_ends) begin
          state_d = PIXELS;
        end
      end
      PIXELS: begin
        if (frame_ends) begin
          state_d = frame_last_q ? HANDOFF : IDLE;
        end
      end
      HANDOFF: begin
        if (handoff) begin
          state_d = IDLE;
        end
      end
      FLUSH: begin
        if (flush_done) begin
          state_d = CLEARING;
        end
      end
      CLEARING: begin
        if (clear_done) begin
          state_d = IDLE;
        end
      end
      default: begin
        state_d = IDLE;
      end
    endcase
    if (abort) begin
      state_d = FLUSH;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= CLEARING;
      resync_after_q <= 1'b1;
      stack_open_q <= 1'b0;
      clear_pending_q <= 1'b0;
    end else begin
      state_q <= state_d;
      clear_pending_q <= clear_wanted && drain_involved;
      if (abort) begin
        resync_after_q <= 1'b1;
      end else if (restart) begin
        resync_after_q <= 1'b0;
      end
      if (abort || restart) begin
        stack_open_q <= 1'b0;
      end else if (start) begin
        stack_open_q <= !(head_ends && head_last);
      end else if (frame_ends && frame_last_q) begin
        stack_open_q <= 1'b0;
      end
    end
  end

  // Frame flags from the header
  assign frame_load = start;

  tdi_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_load),
    .test_enable (test_enable),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_last_q <= head_last;
    frame_drop_q <= head_slot_bad;
  end

  // Pixel position within the frame
  assign index_load = start || emit_pixel;

  tdi_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (index_load),
    .test_enable (test_enable),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (start) begin
      pixel_index_q <= 10'd0;
    end else begin
      pixel_index_q <= pixel_index_q + 10'd1;
    end
  end

  // Token to the coordinate generator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_pixel_q <= 1'b0;
      token_header_q <= 1'b0;
      token_end_q <= 1'b0;
    end else begin
      token_pixel_q <= emit_pixel && !frame_drop_q;
      token_header_q <= start;
      token_end_q <= (start && head_ends && head_last) || (frame_ends && frame_last_q);
    end
  end

  tdi_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (emit_pixel),
    .test_enable (test_enable),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixel_q <= pixel_index_q[0] ? head[27:16] : head[11:0];
    row_first_q <= pixel_index_q[4:0] == 5'd0;
    frame_first_q <= pixel_index_q == 10'd0;
  end

  tdi_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    origin_x_q <= head[18:8];
    origin_y_q <= head[29:19];
    opens_stack_q <= !stack_open_q;
  end

  assign pixel_valid = token_pixel_q;
  assign pixel = pixel_q;
  assign row_first = row_first_q;
  assign frame_first = frame_first_q;
  assign token_end = token_end_q;
  assign header_valid = token_header_q;
  assign frame_ox = vector_ox_q;
  assign frame_oy = vector_oy_q;
  assign frame_cos = vector_cos_q;
  assign frame_sin = vector_sin_q;
  assign frame_cos3 = triple_cos_q;
  assign frame_sin3 = triple_sin_q;
  assign origin_x = origin_x_q;
  assign origin_y = origin_y_q;
  assign opens_stack = opens_stack_q;
  assign stack_open = parse_open_q;
  assign awaiting_drain = (hold_count_q != 2'd0) || (state_q == HANDOFF);
  assign clear_scheduled = restart_hold_q || (state_q == FLUSH) || (state_q == CLEARING);
  assign resync = parse_resync_q;
  assign busy = beat_valid_q || vector_ready_q || token_pixel_q || token_header_q || token_end_q || (head_valid && ((state_q == PIXELS) || (state_q == IDLE))) || (state_q == FLUSH) || (state_q == CLEARING) || clear_pending_q;

endmodule
