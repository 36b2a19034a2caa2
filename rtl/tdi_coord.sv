// Coordinate generator

module tdi_coord (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        pixel_valid,
  input  logic [11:0] pixel,
  input  logic [4:0]  column,
  input  logic [4:0]  row,
  input  logic        token_end,
  input  logic        header_valid,
  input  logic [10:0] origin_x,
  input  logic [10:0] origin_y,
  input  logic        opens_stack,
  input  logic [31:0] frame_ox,
  input  logic [31:0] frame_oy,
  input  logic [17:0] frame_cos,
  input  logic [17:0] frame_sin,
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
  logic [10:0] frame_x_q;
  logic [10:0] frame_y_q;
  logic [31:0] offset_u_q;
  logic [31:0] offset_v_q;

  logic        header1_q;
  logic        product_clk;
  logic signed [28:0] cos_x_q;
  logic signed [28:0] sin_y_q;
  logic signed [28:0] sin_x_q;
  logic signed [28:0] cos_y_q;

  logic [31:0] cos_wide;
  logic [31:0] sin_wide;
  logic        first_column;
  logic        first_row;
  logic [31:0] row_u_next;
  logic [31:0] row_v_next;
  logic [31:0] along_u;
  logic [31:0] along_v;
  logic [31:0] step_u_d;
  logic [31:0] step_v_d;
  logic        step_clk;
  logic        row_load;
  logic        row_clk;
  logic [31:0] step_u_q;
  logic [31:0] step_v_q;
  logic [31:0] row_u_q;
  logic [31:0] row_v_q;
  logic        valid1_q;
  logic        end1_q;
  logic [11:0] pixel1_q;

  logic [31:0] u_a;
  logic [31:0] u_b;
  logic [31:0] u_c;
  logic [31:0] u_sum1;
  logic [31:0] u_carry1;
  logic [31:0] u_sum2;
  logic [31:0] u_carry2;
  logic [31:0] v_a;
  logic [31:0] v_b;
  logic [31:0] v_c;
  logic [31:0] v_sum1;
  logic [31:0] v_carry1;
  logic [31:0] v_sum2;
  logic [31:0] v_carry2;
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

  // Frame vector and offsets
  tdi_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (header_valid),
    .test_enable (test_enable),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    cos_q <= frame_cos;
    sin_q <= frame_sin;
    frame_x_q <= origin_x;
    frame_y_q <= origin_y;
    offset_u_q <= frame_ox - {5'd0, tile_x, 16'd0};
    offset_v_q <= frame_oy - {5'd0, tile_y, 16'd0};
  end

  // Origin products while the header moves on
  tdi_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (header1_q),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    cos_x_q <= $signed(cos_q) * $signed({1'b0, frame_x_q});
    sin_y_q <= $signed(sin_q) * $signed({1'b0, frame_y_q});
    sin_x_q <= $signed(sin_q) * $signed({1'b0, frame_x_q});
    cos_y_q <= $signed(cos_q) * $signed({1'b0, frame_y_q});
  end

  // Step along a row by cos and sin, and between rows by -sin and cos
  assign cos_wide = {{14{cos_q[17]}}, cos_q};
  assign sin_wide = {{14{sin_q[17]}}, sin_q};
  assign first_column = column == 5'd0;
  assign first_row = row == 5'd0;
  assign row_u_next = row_u_q - sin_wide;
  assign row_v_next = row_v_q + cos_wide;
  assign along_u = step_u_q + cos_wide;
  assign along_v = step_v_q + sin_wide;

  always_comb begin
    if (first_column && first_row) begin
      step_u_d = 32'd0;
      step_v_d = 32'd0;
    end else if (first_column) begin
      step_u_d = row_u_next;
      step_v_d = row_v_next;
    end else begin
      step_u_d = along_u;
      step_v_d = along_v;
    end
  end

  tdi_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (pixel_valid),
    .test_enable (test_enable),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_u_q <= step_u_d;
    step_v_q <= step_v_d;
    pixel1_q <= pixel;
  end

  assign row_load = pixel_valid && first_column;

  tdi_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_u_q <= step_u_d;
    row_v_q <= step_v_d;
  end

  // Add offset, origin products and step in two carry-save levels and one adder.
  // The spare carry-in bit of the first level completes the negation of sin * Y0.
  assign u_a = offset_u_q;
  assign u_b = {{3{cos_x_q[28]}}, cos_x_q};
  assign u_c = ~{{3{sin_y_q[28]}}, sin_y_q};
  assign u_sum1 = u_a ^ u_b ^ u_c;
  assign u_carry1 = {(u_a[30:0] & u_b[30:0]) | (u_a[30:0] & u_c[30:0]) | (u_b[30:0] & u_c[30:0]), 1'b1};
  assign u_sum2 = u_sum1 ^ u_carry1 ^ step_u_q;
  assign u_carry2 = {(u_sum1[30:0] & u_carry1[30:0]) | (u_sum1[30:0] & step_u_q[30:0]) | (u_carry1[30:0] & step_u_q[30:0]), 1'b0};

  assign v_a = offset_v_q;
  assign v_b = {{3{sin_x_q[28]}}, sin_x_q};
  assign v_c = {{3{cos_y_q[28]}}, cos_y_q};
  assign v_sum1 = v_a ^ v_b ^ v_c;
  assign v_carry1 = {(v_a[30:0] & v_b[30:0]) | (v_a[30:0] & v_c[30:0]) | (v_b[30:0] & v_c[30:0]), 1'b0};
  assign v_sum2 = v_sum1 ^ v_carry1 ^ step_v_q;
  assign v_carry2 = {(v_sum1[30:0] & v_carry1[30:0]) | (v_sum1[30:0] & step_v_q[30:0]) | (v_carry1[30:0] & step_v_q[30:0]), 1'b0};

  tdi_clock_gate u_coord_gate (
    .clk         (clk),
    .enable      (valid1_q),
    .test_enable (test_enable),
    .gated_clk   (coord_clk)
  );

  assign u_full = u_sum2 + u_carry2;
  assign v_full = v_sum2 + v_carry2;

  // Keep only the integer part and the eight fraction bits that the weights use
  always_ff @(posedge coord_clk) begin
    u_q <= u_full[31:8];
    v_q <= v_full[31:8];
    pixel2_q <= pixel1_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header1_q <= 1'b0;
      valid1_q <= 1'b0;
      end1_q <= 1'b0;
      valid2_q <= 1'b0;
      end2_q <= 1'b0;
    end else begin
      header1_q <= header_valid;
      valid1_q <= pixel_valid;
      end1_q <= token_end;
      valid2_q <= valid1_q;
      end2_q <= end1_q;
    end
  end

  assign out_valid = valid2_q;
  assign out_u = u_q;
  assign out_v = v_q;
  assign out_pixel = pixel2_q;
  assign out_end = end2_q;
  assign busy = header1_q || valid1_q || valid2_q || end1_q || end2_q;

endmodule
