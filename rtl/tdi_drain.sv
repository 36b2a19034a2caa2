// Drain and clear pass

module tdi_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         stack_end,
  input  logic         clear_start,
  input  logic         stall,
  input  logic         tile_done,
  input  logic [127:0] sum_data,
  input  logic [63:0]  weight_data,
  output logic         maint_mode,
  output logic [7:0]   maint_addr,
  output logic [3:0]   maint_read,
  output logic [3:0]   maint_write,
  output logic [3:0]   maint_capture,
  output logic         handoff,
  output logic         clear_busy,
  output logic         running,
  output logic         beat_valid,
  output logic [31:0]  beat_data,
  output logic         beat_last,
  output logic         busy
);

  localparam int STAGES = 16;

  logic        advance;
  logic        read_active_q;
  logic [8:0]  read_index_q;
  logic        index_load;
  logic        index_clk;
  logic        issue;
  logic        read_parity;
  logic [7:0]  read_addr;
  logic        read_final;
  logic [1:0]  tiles_q;

  logic        clear_busy_q;
  logic [7:0]  clear_count_q;
  logic        clear_load;
  logic        clear_clk;

  logic        out_valid_q;
  logic        out_parity_q;
  logic        out_last_q;
  logic        capture_valid_q;
  logic        capture_parity_q;
  logic        capture_last_q;
  logic        operand_valid_q;
  logic        operand_last_q;
  logic        flags_load;
  logic        flags_clk;

  logic [31:0] even_sum;
  logic [15:0] even_weight;
  logic [31:0] odd_sum;
  logic [15:0] odd_weight;
  logic        operand_load;
  logic        operand_clk;
  logic [31:0] even_sum_q;
  logic [15:0] even_weight_q;
  logic [31:0] odd_sum_q;
  logic [15:0] odd_weight_q;
  logic [37:0] even_numerator;
  logic [37:0] odd_numerator;
  logic        first_load;
  logic        first_clk;
  logic [4:0]  even_top_q;
  logic        even_zero_q;
  logic [4:0]  odd_top_q;
  logic        odd_zero_q;

  logic [STAGES:0] stage_valid_q;
  logic [STAGES:0] stage_last_q;
  logic [16:0] even_remainder [STAGES+1];
  logic [15:0] even_bits [STAGES+1];
  logic [15:0] even_divisor [STAGES+1];
  logic [1:0]  even_flags [STAGES+1];
  logic [16:0] odd_remainder [STAGES+1];
  logic [15:0] odd_bits [STAGES+1];
  logic [15:0] odd_divisor [STAGES+1];
  logic [1:0]  odd_flags [STAGES+1];
  logic [15:0] even_result;
  logic [15:0] odd_result;

  // The whole drain holds while the result skid entry is full
  assign advance = !stall;

  // Read row j, beat k from banks (j mod 2, 0) and (j mod 2, 1) at address 16 (j >> 1) + k
  assign issue = read_active_q && advance;
  assign read_parity = read_index_q[4];
  assign read_addr = {read_index_q[8:5], read_index_q[3:0]};
  assign read_final = read_index_q == 9'd511;
  assign index_load = stack_end || issue;

  tdi_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (index_load),
    .test_enable (test_enable),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (stack_end) begin
      read_index_q <= 9'd0;
    end else begin
      read_index_q <= read_index_q + 9'd1;
    end
  end

  // Clear pass over all eight banks, also run out of reset
  assign clear_load = clear_start || clear_busy_q;

  tdi_clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (clear_load),
    .test_enable (test_enable),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count_q <= 8'd0;
    end else if (clear_start) begin
      clear_count_q <= 8'd0;
    end else begin
      clear_count_q <= clear_count_q + 8'd1;
    end
  end

  // Read on port A and write zeros on port B one cycle later
  assign maint_mode = read_active_q || clear_busy_q;
  assign maint_addr = clear_busy_q ? clear_count_q : read_addr;
  assign maint_read[0] = issue && !read_parity;
  assign maint_read[1] = issue && !read_parity;
  assign maint_read[2] = issue && read_parity;
  assign maint_read[3] = issue && read_parity;
  assign maint_write = maint_read | {4{clear_busy_q}};
  assign maint_capture[0] = out_valid_q && advance && !out_parity_q;
  assign maint_capture[1] = out_valid_q && advance && !out_parity_q;
  assign maint_capture[2] = out_valid_q && advance && out_parity_q;
  assign maint_capture[3] = out_valid_q && advance && out_parity_q;

  // The next stack may start once the last read has left the read-data registers
  assign handoff = capture_valid_q && capture_last_q && advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active_q <= 1'b0;
      clear_busy_q <= 1'b1;
      tiles_q <= 2'd0;
    end else begin
      if (stack_end) begin
        read_active_q <= 1'b1;
      end else if (issue && read_final) begin
        read_active_q <= 1'b0;
      end
      if (clear_start) begin
        clear_busy_q <= 1'b1;
      end else if (clear_count_q == 8'd255) begin
        clear_busy_q <= 1'b0;
      end
      tiles_q <= tiles_q + {1'b0, stack_end} - {1'b0, tile_done};
    end
  end

  // Stage flags move only when the drain advances
  assign flags_load = advance && (read_active_q || out_valid_q || capture_valid_q || operand_valid_q || (|stage_valid_q));

  tdi_clock_gate u_flags_gate (
    .clk         (clk),
    .enable      (flags_load),
    .test_enable (test_enable),
    .gated_clk   (flags_clk)
  );

  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_parity_q <= 1'b0;
      out_last_q <= 1'b0;
      capture_valid_q <= 1'b0;
      capture_parity_q <= 1'b0;
      capture_last_q <= 1'b0;
      operand_valid_q <= 1'b0;
      operand_last_q <= 1'b0;
      stage_valid_q <= '0;
      stage_last_q <= '0;
    end else begin
      out_valid_q <= read_active_q;
      out_parity_q <= read_parity;
      out_last_q <= read_final;
      capture_valid_q <= out_valid_q;
      capture_parity_q <= out_parity_q;
      capture_last_q <= out_last_q;
      operand_valid_q <= capture_valid_q;
      operand_last_q <= capture_last_q;
      stage_valid_q <= {stage_valid_q[STAGES-1:0], operand_valid_q};
      stage_last_q <= {stage_last_q[STAGES-1:0], operand_last_q};
    end
  end

  // Select the lanes of the row parity
  assign even_sum = capture_parity_q ? sum_data[95:64] : sum_data[31:0];
  assign even_weight = capture_parity_q ? weight_data[47:32] : weight_data[15:0];
  assign odd_sum = capture_parity_q ? sum_data[127:96] : sum_data[63:32];
  assign odd_weight = capture_parity_q ? weight_data[63:48] : weight_data[31:16];

  // Register the selected read data at the drain before any arithmetic. The read-data
  // registers sit in the lane channels up to 900 um away, and that wire takes most of a cycle.
  assign operand_load = capture_valid_q && advance;

  tdi_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    even_sum_q <= even_sum;
    even_weight_q <= even_weight;
    odd_sum_q <= odd_sum;
    odd_weight_q <= odd_weight;
  end

  // Form 32 S + W
  assign even_numerator = {1'b0, even_sum_q, 5'd0} + {22'd0, even_weight_q};
  assign odd_numerator = {1'b0, odd_sum_q, 5'd0} + {22'd0, odd_weight_q};
  assign first_load = operand_valid_q && advance;

  tdi_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    even_top_q <= even_numerator[37:33];
    even_remainder[0] <= even_numerator[32:16];
    even_bits[0] <= even_numerator[15:0];
    even_divisor[0] <= even_weight_q;
    even_zero_q <= even_weight_q == 16'd0;
    odd_top_q <= odd_numerator[37:33];
    odd_remainder[0] <= odd_numerator[32:16];
    odd_bits[0] <= odd_numerator[15:0];
    odd_divisor[0] <= odd_weight_q;
    odd_zero_q <= odd_weight_q == 16'd0;
  end

  // Compare for saturation in the first divider stage, after the sum is registered
  assign even_flags[0] = {even_zero_q, {even_top_q, even_remainder[0]} >= {5'd0, even_divisor[0], 1'b0}};
  assign odd_flags[0] = {odd_zero_q, {odd_top_q, odd_remainder[0]} >= {5'd0, odd_divisor[0], 1'b0}};

  // Sixteen stages of one quotient bit
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    tdi_divide_stage u_stage (
      .clk               (clk),
      .test_enable       (test_enable),
      .load              (stage_valid_q[stage-1] && advance),
      .even_remainder_in (even_remainder[stage-1]),
      .even_bits_in      (even_bits[stage-1]),
      .even_weight_in    (even_divisor[stage-1]),
      .even_flags_in     (even_flags[stage-1]),
      .odd_remainder_in  (odd_remainder[stage-1]),
      .odd_bits_in       (odd_bits[stage-1]),
      .odd_weight_in     (odd_divisor[stage-1]),
      .odd_flags_in      (odd_flags[stage-1]),
      .even_remainder    (even_remainder[stage]),
      .even_bits         (even_bits[stage]),
      .even_weight       (even_divisor[stage]),
      .even_flags        (even_flags[stage]),
      .odd_remainder     (odd_remainder[stage]),
      .odd_bits          (odd_bits[stage]),
      .odd_weight        (odd_divisor[stage]),
      .odd_flags         (odd_flags[stage])
    );
  end

  // Give zero for a zero weight and the largest 12.4 value on saturation
  assign even_result = even_flags[STAGES][1] ? 16'd0 : (even_flags[STAGES][0] ? 16'hffff : even_bits[STAGES]);
  assign odd_result = odd_flags[STAGES][1] ? 16'd0 : (odd_flags[STAGES][0] ? 16'hffff : odd_bits[STAGES]);

  assign beat_valid = stage_valid_q[STAGES] && advance;
  assign beat_data = {odd_result, even_result};
  assign beat_last = stage_last_q[STAGES];
  assign clear_busy = clear_busy_q;
  assign running = read_active_q || (tiles_q != 2'd0);
  assign busy = read_active_q || out_valid_q || capture_valid_q || operand_valid_q || (|stage_valid_q) || clear_busy_q;

endmodule
