// Register file, compute side

module tdi_regs #(
  parameter int SLOTS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        request,
  input  logic        hold_we,
  input  logic [11:0] hold_addr,
  input  logic [31:0] hold_wdata,
  output logic        acknowledge,
  output logic [31:0] read_data,
  input  logic [4:0]  slot_select,
  output logic [31:0] slot_ox,
  output logic [31:0] slot_oy,
  output logic [17:0] slot_cos,
  output logic [17:0] slot_sin,
  output logic        enable,
  output logic        clear_command,
  input  logic        pipe_busy,
  input  logic        stack_open,
  input  logic        clear_busy,
  input  logic        drain_running,
  input  logic        resync,
  input  logic        framing_error,
  input  logic        restart_error,
  input  logic        orphan_error,
  input  logic        slot_error,
  input  logic        overflow,
  input  logic        tile_done,
  output logic        busy
);

  localparam logic [11:0] CONTROL = 12'h100;
  localparam logic [11:0] STATUS = 12'h101;
  localparam logic [11:0] STACKS = 12'h102;
  localparam logic [11:0] IDENT = 12'h103;
  localparam logic [23:0] IDENT_CODE = 24'h544449;

  logic [1:0]  settle_q;
  logic        armed_q;
  logic        capture;
  logic        capture_clk;
  logic        we_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic        access_q;
  logic        ack_q;
  logic        write_access;
  logic        read_access;
  logic        slot_space;
  logic [5:0]  addr_slot;
  logic [1:0]  addr_word;

  logic [31:0] ox_words [SLOTS];
  logic [31:0] oy_words [SLOTS];
  logic [17:0] cos_words [SLOTS];
  logic [17:0] sin_words [SLOTS];
  logic [31:0] slot_word;
  logic        slot_write;
  logic        slot_clk;

  logic        control_load;
  logic        control_clk;
  logic        enable_q;
  logic        clear_command_q;

  logic [4:0]  errors;
  logic [4:0]  sticky_q;
  logic [4:0]  sticky_d;
  logic        sticky_load;
  logic        sticky_clk;
  logic        status_write;
  logic [4:0]  state_q;
  logic [31:0] status_word;

  logic        stacks_clk;
  logic [31:0] stacks_q;

  logic [31:0] read_word;
  logic        read_clk;
  logic [31:0] read_data_q;

  // Take no request after a reset until the request level has been seen low. A request that
  // was served just before a short reset may still be up, and the synchronizer reads low for its
  // first two cycles whatever the level is.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= 2'd0;
      armed_q <= 1'b0;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
      armed_q <= armed_q || (settle_q[1] && !request);
    end
  end

  // Copy the request fields on the rising request level.
  // Only these registers sample the configuration side, so every crossing path ends at a flop.
  assign capture = request && armed_q && !access_q && !ack_q;

  tdi_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    we_q <= hold_we;
    addr_q <= hold_addr;
    wdata_q <= hold_wdata;
  end

  // Perform the access in the next cycle, then hold the acknowledge until the request falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      access_q <= capture;
      ack_q <= access_q || (ack_q && request);
    end
  end

  assign write_access = access_q && we_q;
  assign read_access = access_q && !we_q;
  assign addr_slot = addr_q[7:2];
  assign addr_word = addr_q[1:0];
  assign slot_space = addr_q[11:8] == 4'd0;

  // Gate the word gates as a group, because their clock pins would otherwise toggle on every
  // cycle that the root gate is open, while slots are written only between stacks.
  assign slot_write = write_access && slot_space;

  tdi_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_write),
    .test_enable (test_enable),
    .gated_clk   (slot_clk)
  );

  // Motion-vector slots, each word behind its own write strobe
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        slot_hit;
    logic [3:0]  word_load;
    logic [3:0]  word_clk;
    logic [31:0] ox_q;
    logic [31:0] oy_q;
    logic [17:0] cos_q;
    logic [17:0] sin_q;

    assign slot_hit = slot_write && (addr_slot == s);

    for (genvar w = 0; w < 4; w++) begin : g_word
      assign word_load[w] = slot_hit && (addr_word == w);

      tdi_clock_gate u_word_gate (
        .clk         (slot_clk),
        .enable      (word_load[w]),
        .test_enable (test_enable),
        .gated_clk   (word_clk[w])
      );
    end

    always_ff @(posedge word_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        ox_q <= 32'd0;
      end else begin
        ox_q <= wdata_q;
      end
    end

    always_ff @(posedge word_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        oy_q <= 32'd0;
      end else begin
        oy_q <= wdata_q;
      end
    end

    always_ff @(posedge word_clk[2] or negedge rst_n) begin
      if (!rst_n) begin
        cos_q <= 18'd0;
      end else begin
        cos_q <= wdata_q[17:0];
      end
    end

    always_ff @(posedge word_clk[3] or negedge rst_n) begin
      if (!rst_n) begin
        sin_q <= 18'd0;
      end else begin
        sin_q <= wdata_q[17:0];
      end
    end

    assign ox_words[s] = ox_q;
    assign oy_words[s] = oy_q;
    assign cos_words[s] = cos_q;
    assign sin_words[s] = sin_q;
  end

  // Slot read for the frame setup, zero for a slot out of range
  always_comb begin
    slot_ox = 32'd0;
    slot_oy = 32'd0;
    slot_cos = 18'd0;
    slot_sin = 18'd0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_select == 5'(s)) begin
        slot_ox = ox_words[s];
        slot_oy = oy_words[s];
        slot_cos = cos_words[s];
        slot_sin = sin_words[s];
      end
    end
  end

  // Control
  assign control_load = write_access && (addr_q == CONTROL);

  tdi_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_load),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= wdata_q[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_command_q <= 1'b0;
    end else begin
      clear_command_q <= control_load && wdata_q[1];
    end
  end

  // Sticky errors, cleared by writing ones.
  // A new error wins over a clear in the same cycle.
  assign errors = {overflow, slot_error, orphan_error, restart_error, framing_error};
  assign status_write = write_access && (addr_q == STATUS);
  assign sticky_d = (sticky_q & ~(wdata_q[12:8] & {5{status_write}})) | errors;
  assign sticky_load = status_write || (|errors);

  tdi_clock_gate u_sticky_gate (
    .clk         (clk),
    .enable      (sticky_load),
    .test_enable (test_enable),
    .gated_clk   (sticky_clk)
  );

  always_ff @(posedge sticky_clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_q <= 5'd0;
    end else begin
      sticky_q <= sticky_d;
    end
  end

  // Register the live status bits, so that a read starts from flops near the register file
  // and not from the far ends of the pipeline. They are sampled with the request fields, in
  // the cycle before the access, which is the cycle a free-running copy would hold.
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= 5'd0;
    end else begin
      state_q <= {resync, drain_running, clear_busy, stack_open, stack_open || drain_running || clear_busy || pipe_busy};
    end
  end

  assign status_word = {19'd0, sticky_q, 3'd0, state_q};

  // Drained stacks
  tdi_clock_gate u_stacks_gate (
    .clk         (clk),
    .enable      (tile_done),
    .test_enable (test_enable),
    .gated_clk   (stacks_clk)
  );

  always_ff @(posedge stacks_clk or negedge rst_n) begin
    if (!rst_n) begin
      stacks_q <= 32'd0;
    end else begin
      stacks_q <= stacks_q + 32'd1;
    end
  end

  // Read data, held for the configuration side
  always_comb begin
    slot_word = 32'd0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_word |= {32{addr_slot == 6'(s) && addr_word == 2'd0}} & ox_words[s];
      slot_word |= {32{addr_slot == 6'(s) && addr_word == 2'd1}} & oy_words[s];
      slot_word |= {32{addr_slot == 6'(s) && addr_word == 2'd2}} & {{14{cos_words[s][17]}}, cos_words[s]};
      slot_word |= {32{addr_slot == 6'(s) && addr_word == 2'd3}} & {{14{sin_words[s][17]}}, sin_words[s]};
    end
  end

  always_comb begin
    if (slot_space) begin
      read_word = slot_word;
    end else begin
      case (addr_q)
        CONTROL: read_word = {31'd0, enable_q};
        STATUS: read_word = status_word;
        STACKS: read_word = stacks_q;
        IDENT: read_word = {IDENT_CODE, 8'(SLOTS)};
        default: read_word = 32'd0;
      endcase
    end
  end

  tdi_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_access),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_q <= read_word;
  end

  assign acknowledge = ack_q;
  assign read_data = read_data_q;
  assign enable = enable_q;
  assign clear_command = clear_command_q;
  assign busy = access_q || ack_q || request || clear_command_q;

endmodule
