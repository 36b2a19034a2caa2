// Coordinate generator

module tdi_coord (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        pixel_valid,
  input  logic [11:0] pixel,
  input  logic        row_first,
  input  logic        frame_first,
  input  logic        token_end,
  input  logic        header_valid,
  input  logic [10:0] origin_x,
  input  logic [10:0] origin_y,
  input  logic        opens_stack,
  input  logic [31:0] frame_ox,
  input  logic [31:0] frame_oy,
  input  logic [17:0] frame_cos,
  input  logic [17:0] frame_sin,
  input  logic [19:0] frame_cos3,
  input  logic [19:0] frame_sin3,
  output logic        out_valid,
  output logic [31:8] out_u,
  output logic [31:8] out_v,
  output logic [11:0] out_pixel,
  output logic        out_end,
  output logic        busy
);

  logic        frame_clk;
  logic        stack_load;
  logic        stack_clk;
  logic [10:0] stack_x_q;
  logic [10:0] stack_y_q;
  logic [10:0] tile_x;
  logic [10:0] tile_y;
  logic [17:0] cos_q;
  logic [17:0] sin_q;
  logic [31:0] offset_u_q;
  logic [31:0] offset_v_q;
  logic [11:0] digits_x;
  logic [11:0] digits_y;
  logic signed [19:0] cos_times [4];
  logic signed [19:0] sin_times [4];
  logic signed [21:0] cos_x_part_q [3];
  logic signed [21:0] sin_y_part_q [3];
  logic signed [21:0] sin_x_part_q [3];
  logic signed [21:0] cos_y_part_q [3];

  logic        header1_q;
  logic        product_clk;
  logic [31:0] cos_x_q;
  logic [31:0] sin_y_q;
  logic [31:0] sin_x_q;
  logic [31:0] cos_y_q;

  logic        header2_q;
  logic        base_clk;
  logic [31:0] base_u_q;
  logic [31:0] base_v_q;

  logic        wait_clk;
  logic        valid0_q;
  logic        end0_q;
  logic [11:0] pixel0_q;
  logic        row_first0_q;
  logic        frame_first0_q;

  logic [31:0] cos_wide;
  logic [31:0] sin_wide;
  logic [31:0] along_u;
  logic [31:0] along_v;
  logic [31:0] start_u;
  logic [31:0] start_v;
  logic [31:0] step_u_d;
  logic [31:0] step_v_d;
  logic        step_clk;
  logic [31:0] step_u_q;
  logic [31:0] step_v_q;
  logic        row_first1_q;
  logic        next_row_load;
  logic        next_row_clk;
  logic [31:0] next_row_u_q;
  logic [31:0] next_row_v_q;
  logic        valid1_q;
  logic        end1_q;
  logic [11:0] pixel1_q;

  logic        coord_clk;
  logic        valid2_q;
  logic        end2_q;
  logic [31:0] u_full;
  logic [31:0] v_full;
  logic [31:8] u_q;
  logic [31:8] v_q;
  logic [11:0] pixel2_q;

  // Stack origin from the header that opens the stack
  assign stack_load = header_valid && opens_stack;
  assign tile_x = opens_stack ? origin_x : stack_x_q;
  assign tile_y = opens_stack ? origin_y : stack_y_q;

  tdi_clock_gate u_stack_gate (
    .clk         (clk),
    .enable      (stack_load),
    .test_enable (test_enable),
    .gated_clk   (stack_clk)
  );

  always_ff @(posedge stack_clk) begin
    stack_x_q <= origin_x;
    stack_y_q <= origin_y;
  end

  // Frame vector, offsets and the parts of the origin products.
  // Each pair of radix-4 origin digits selects 0, 1, 2 or 3 times cos or sin twice, so every
  // part is one two-row sum. The parts cover origin bits 3 to 0, 7 to 4 and 10 to 8.
  assign digits_x = {1'b0, origin_x};
  assign digits_y = {1'b0, origin_y};
  assign cos_times[0] = 20'sd0;
  assign cos_times[1] = {{2{frame_cos[17]}}, frame_cos};
  assign cos_times[2] = {frame_cos[17], frame_cos, 1'b0};
  assign cos_times[3] = frame_cos3;
  assign sin_times[0] = 20'sd0;
  assign sin_times[1] = {{2{frame_sin[17]}}, frame_sin};
  assign sin_times[2] = {frame_sin[17], frame_sin, 1'b0};
  assign sin_times[3] = frame_sin3;

  tdi_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (header_valid),
    .test_enable (test_enable),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    cos_q <= frame_cos;
    sin_q <= frame_sin;
    offset_u_q <= frame_ox - {5'd0, tile_x, 16'd0};
    offset_v_q <= frame_oy - {5'd0, tile_y, 16'd0};
    for (int part = 0; part < 3; part++) begin
      cos_x_part_q[part] <= 22'(cos_times[digits_x[4 * part +: 2]]) + (22'(cos_times[digits_x[4 * part + 2 +: 2]]) <<< 2);
      sin_y_part_q[part] <= 22'(sin_times[digits_y[4 * part +: 2]]) + (22'(sin_times[digits_y[4 * part + 2 +: 2]]) <<< 2);
      sin_x_part_q[part] <= 22'(sin_times[digits_x[4 * part +: 2]]) + (22'(sin_times[digits_x[4 * part + 2 +: 2]]) <<< 2);
      cos_y_part_q[part] <= 22'(cos_times[digits_y[4 * part +: 2]]) + (22'(cos_times[digits_y[4 * part + 2 +: 2]]) <<< 2);
    end
  end

  // Join the parts into the four products
  tdi_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (header1_q),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    cos_x_q <= 32'(cos_x_part_q[0]) + (32'(cos_x_part_q[1]) <<< 4) + (32'(cos_x_part_q[2]) <<< 8);
    sin_y_q <= 32'(sin_y_part_q[0]) + (32'(sin_y_part_q[1]) <<< 4) + (32'(sin_y_part_q[2]) <<< 8);
    sin_x_q <= 32'(sin_x_part_q[0]) + (32'(sin_x_part_q[1]) <<< 4) + (32'(sin_x_part_q[2]) <<< 8);
    cos_y_q <= 32'(cos_y_part_q[0]) + (32'(cos_y_part_q[1]) <<< 4) + (32'(cos_y_part_q[2]) <<< 8);
  end

  // Add offset and products into the frame's first coordinates
  tdi_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (header2_q),
    .test_enable (test_enable),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    base_u_q <= offset_u_q + cos_x_q - sin_y_q;
    base_v_q <= offset_v_q + sin_x_q + cos_y_q;
  end

  // Hold each pixel for one cycle, so that the three setup cycles of a header
  // finish before its first pixel reaches the step
  tdi_clock_gate u_wait_gate (
    .clk         (clk),
    .enable      (pixel_valid),
    .test_enable (test_enable),
    .gated_clk   (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    pixel0_q <= pixel;
    row_first0_q <= row_first;
    frame_first0_q <= frame_first;
  end

  // Step along a row by cos and sin. The start of the next row, one step of -sin and cos
  // below the current row start, is formed in the cycle after that start.
  assign cos_wide = {{14{cos_q[17]}}, cos_q};
  assign sin_wide = {{14{sin_q[17]}}, sin_q};
  assign along_u = step_u_q + cos_wide;
  assign along_v = step_v_q + sin_wide;
  assign start_u = frame_first0_q ? 32'd0 : next_row_u_q;
  assign start_v = frame_first0_q ? 32'd0 : next_row_v_q;
  assign step_u_d = row_first0_q ? start_u : along_u;
  assign step_v_d = row_first0_q ? start_v : along_v;

  tdi_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (valid0_q),
    .test_enable (test_enable),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_u_q <= step_u_d;
    step_v_q <= step_v_d;
    row_first1_q <= row_first0_q;
    pixel1_q <= pixel0_q;
  end

  assign next_row_load = valid1_q && row_first1_q;

  tdi_clock_gate u_next_row_gate (
    .clk         (clk),
    .enable      (next_row_load),
    .test_enable (test_enable),
    .gated_clk   (next_row_clk)
  );

  always_ff @(posedge next_row_clk) begin
    next_row_u_q <= step_u_q - sin_wide;
    next_row_v_q <= step_v_q + cos_wide;
  end

  // Add the frame's first coordinates to the step
  tdi_clock_gate u_coord_gate (
    .clk         (clk),
    .enable      (valid1_q),
    .test_enable (test_enable),
    .gated_clk   (coord_clk)
  );

  assign u_full = base_u_q + step_u_q;
  assign v_full = base_v_q + step_v_q;

  // Keep only the integer part and the eight fraction bits that the weights use
  always_ff @(posedge coord_clk) begin
    u_q <= u_full[31:8];
    v_q <= v_full[31:8];
    pixel2_q <= pixel1_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header1_q <= 1'b0;
      header2_q <= 1'b0;
      valid0_q <= 1'b0;
      end0_q <= 1'b0;
      valid1_q <= 1'b0;
      end1_q <= 1'b0;
      valid2_q <= 1'b0;
      end2_q <= 1'b0;
    end else begin
      header1_q <= header_valid;
      header2_q <= header1_q;
      valid0_q <= pixel_valid;
      end0_q <= token_end;
      valid1_q <= valid0_q;
      end1_q <= end0_q;
      valid2_q <= valid1_q;
      end2_q <= end1_q;
    end
  end

  assign out_valid = valid2_q;
  assign out_u = u_q;
  assign out_v = v_q;
  assign out_pixel = pixel2_q;
  assign out_end = end2_q;
  assign busy = header1_q || header2_q || valid0_q || end0_q || valid1_q || valid2_q || end1_q || end2_q;

endmodule
