// Bilinear weights and bank addresses

module tdi_weight (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic [31:8] in_u,
  input  logic [31:8] in_v,
  input  logic [11:0] in_pixel,
  input  logic        in_end,
  output logic [3:0]  lane_enable,
  output logic [31:0] lane_addr,
  output logic [35:0] lane_weight,
  output logic [11:0] pixel,
  output logic [13:0] pixel3,
  output logic        stack_end,
  output logic        busy
);

  logic [15:0] column;
  logic [15:0] row;
  logic [7:0]  column_frac;
  logic [7:0]  row_frac;
  logic        column_here;
  logic        column_next;
  logic        row_here;
  logic        row_next;
  logic [3:0]  enable_d;
  logic        split_clk;
  logic [11:0] product_low_q;
  logic [11:0] product_high_q;
  logic [7:0]  column_frac1_q;
  logic [7:0]  row_frac1_q;
  logic [8:0]  rest1_q;
  logic [4:0]  column1_q;
  logic [4:0]  row1_q;
  logic [11:0] pixel1_q;
  logic [3:0]  enable1_q;
  logic        end1_q;

  logic        join_load;
  logic        join_clk;
  logic [15:0] product_q;
  logic [7:0]  column_frac_q;
  logic [7:0]  row_frac_q;
  logic [8:0]  rest_q;
  logic [4:0]  column_q;
  logic [4:0]  row_q;
  logic [11:0] pixel2_q;
  logic [3:0]  enable2_q;
  logic        end2_q;

  logic [7:0]  product_high;
  logic        round_bit;
  logic        round_down;
  logic [8:0]  weight00;
  logic [8:0]  weight10;
  logic [8:0]  weight01;
  logic [8:0]  weight11;
  logic        pixel_load;
  logic        pixel_clk;
  logic [11:0] pixel_q;
  logic [13:0] pixel3_q;
  logic [3:0]  lane_enable_q;
  logic        stack_end_q;

  // Integer and fraction parts
  assign column = in_u[31:16];
  assign column_frac = in_u[15:8];
  assign row = in_v[31:16];
  assign row_frac = in_v[15:8];

  // Decide which neighbors fall inside the tile, for the integer position and the one after it
  assign column_here = column[15:5] == 11'd0;
  assign column_next = (column[15:5] == 11'd0 && column[4:0] != 5'd31) || column == 16'hffff;
  assign row_here = row[15:5] == 11'd0;
  assign row_next = (row[15:5] == 11'd0 && row[4:0] != 5'd31) || row == 16'hffff;

  for (genvar lane = 0; lane < 4; lane++) begin : g_enable
    localparam logic ROW_PARITY = (lane / 2) == 1;
    localparam logic COLUMN_PARITY = (lane % 2) == 1;

    logic column_inside;
    logic row_inside;

    assign column_inside = (column[0] == COLUMN_PARITY) ? column_here : column_next;
    assign row_inside = (row[0] == ROW_PARITY) ? row_here : row_next;
    assign enable_d[lane] = in_valid && column_inside && row_inside;
  end

  // Start the one product fx * fy that all four weights derive from, in two halves of fy,
  // and form 256 - fx - fy
  tdi_clock_gate u_split_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (split_clk)
  );

  always_ff @(posedge split_clk) begin
    product_low_q <= column_frac * row_frac[3:0];
    product_high_q <= column_frac * row_frac[7:4];
    column_frac1_q <= column_frac;
    row_frac1_q <= row_frac;
    rest1_q <= 9'd256 - {1'b0, column_frac} - {1'b0, row_frac};
    column1_q <= column[4:0];
    row1_q <= row[4:0];
    pixel1_q <= in_pixel;
  end

  // Join the halves of the product
  assign join_load = (|enable1_q);

  tdi_clock_gate u_join_gate (
    .clk         (clk),
    .enable      (join_load),
    .test_enable (test_enable),
    .gated_clk   (join_clk)
  );

  always_ff @(posedge join_clk) begin
    product_q <= {4'd0, product_low_q} + {product_high_q, 4'd0};
    column_frac_q <= column_frac1_q;
    row_frac_q <= row_frac1_q;
    rest_q <= rest1_q;
    column_q <= column1_q;
    row_q <= row1_q;
    pixel2_q <= pixel1_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable1_q <= 4'd0;
      end1_q <= 1'b0;
      enable2_q <= 4'd0;
      end2_q <= 1'b0;
    end else begin
      enable1_q <= enable_d;
      end1_q <= in_end;
      enable2_q <= enable1_q;
      end2_q <= end1_q;
    end
  end

  // Round the four weights half up, modulo 512. With P = fx * fy:
  // w11 = (P + 128) >> 8, w00 = 256 - fx - fy + w11, and w10 = fx - floor((P + 127) / 256)
  // (w01 with fy), which differs from fx - w11 only when P mod 256 is exactly 128.
  assign product_high = product_q[15:8];
  assign round_bit = product_q[7];
  assign round_down = product_q[7] && (product_q[6:0] != 7'd0);
  assign weight11 = {1'b0, product_high} + {8'd0, round_bit};
  assign weight00 = rest_q + {1'b0, product_high} + {8'd0, round_bit};
  assign weight10 = {1'b0, column_frac_q} + {1'b1, ~product_high} + {8'd0, !round_down};
  assign weight01 = {1'b0, row_frac_q} + {1'b1, ~product_high} + {8'd0, !round_down};

  // Give each bank the neighbor whose column and row have its parity
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    localparam logic ROW_PARITY = (lane / 2) == 1;
    localparam logic COLUMN_PARITY = (lane % 2) == 1;

    logic        use_next_column;
    logic        use_next_row;
    logic [4:0]  lane_column;
    logic [4:0]  lane_row;
    logic        lane_clk;
    logic [7:0]  addr_q;
    logic [8:0]  weight_q;
    logic [8:0]  weight_d;

    assign use_next_column = column_q[0] != COLUMN_PARITY;
    assign use_next_row = row_q[0] != ROW_PARITY;
    assign lane_column = column_q + {4'd0, use_next_column};
    assign lane_row = row_q + {4'd0, use_next_row};

    always_comb begin
      case ({use_next_row, use_next_column})
        2'b00: weight_d = weight00;
        2'b01: weight_d = weight10;
        2'b10: weight_d = weight01;
        default: weight_d = weight11;
      endcase
    end

    tdi_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (enable2_q[lane]),
      .test_enable (test_enable),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      addr_q <= {lane_row[4:1], lane_column[4:1]};
      weight_q <= weight_d;
    end

    assign lane_addr[lane*8 +: 8] = addr_q;
    assign lane_weight[lane*9 +: 9] = weight_q;
  end

  // Pixel and three times the pixel for the radix-4 products
  assign pixel_load = |enable2_q;

  tdi_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (pixel_load),
    .test_enable (test_enable),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixel_q <= pixel2_q;
    pixel3_q <= {2'd0, pixel2_q} + {1'b0, pixel2_q, 1'b0};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable_q <= 4'd0;
      stack_end_q <= 1'b0;
    end else begin
      lane_enable_q <= enable2_q;
      stack_end_q <= end2_q;
    end
  end

  assign lane_enable = lane_enable_q;
  assign pixel = pixel_q;
  assign pixel3 = pixel3_q;
  assign stack_end = stack_end_q;
  assign busy = (|enable1_q) || end1_q || (|enable2_q) || end2_q || (|lane_enable_q) || stack_end_q;

endmodule
