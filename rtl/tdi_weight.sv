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
  output logic        stack_end,
  output logic        busy
);

  logic [15:0] column;
  logic [15:0] column_next;
  logic [8:0]  column_frac;
  logic [8:0]  column_rest;
  logic [15:0] row;
  logic [15:0] row_next;
  logic [8:0]  row_frac;
  logic [8:0]  row_rest;
  logic [3:0]  enable_d;
  logic        pixel_load;
  logic        pixel_clk;
  logic [3:0]  lane_enable_q;
  logic        stack_end_q;

  // Integer and fraction parts
  assign column = in_u[31:16];
  assign column_next = column + 16'd1;
  assign column_frac = {1'b0, in_u[15:8]};
  assign column_rest = 9'd256 - column_frac;
  assign row = in_v[31:16];
  assign row_next = row + 16'd1;
  assign row_frac = {1'b0, in_v[15:8]};
  assign row_rest = 9'd256 - row_frac;

  // Give each bank the neighbor whose column and row have its parity
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    localparam logic ROW_PARITY = (lane / 2) == 1;
    localparam logic COLUMN_PARITY = (lane % 2) == 1;

    logic        use_next_column;
    logic        use_next_row;
    logic [15:0] lane_column;
    logic [15:0] lane_row;
    logic [8:0]  column_weight;
    logic [8:0]  row_weight;
    logic [17:0] product;
    logic [17:0] rounded;
    logic        in_tile;
    logic        lane_clk;
    logic [7:0]  addr_q;
    logic [8:0]  weight_q;

    assign use_next_column = column[0] != COLUMN_PARITY;
    assign use_next_row = row[0] != ROW_PARITY;
    assign lane_column = use_next_column ? column_next : column;
    assign lane_row = use_next_row ? row_next : row;
    assign column_weight = use_next_column ? column_frac : column_rest;
    assign row_weight = use_next_row ? row_frac : row_rest;

    // Round half up to 8 fraction bits
    assign product = column_weight * row_weight;
    assign rounded = product + 18'd128;

    assign in_tile = (lane_column[15:5] == 11'd0) && (lane_row[15:5] == 11'd0);
    assign enable_d[lane] = in_valid && in_tile;

    tdi_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (enable_d[lane]),
      .test_enable (test_enable),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      addr_q <= {lane_row[4:1], lane_column[4:1]};
      weight_q <= rounded[16:8];
    end

    assign lane_addr[lane*8 +: 8] = addr_q;
    assign lane_weight[lane*9 +: 9] = weight_q;
  end

  // Pixel for the products
  assign pixel_load = |enable_d;

  tdi_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (pixel_load),
    .test_enable (test_enable),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixel <= in_pixel;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable_q <= 4'd0;
      stack_end_q <= 1'b0;
    end else begin
      lane_enable_q <= enable_d;
      stack_end_q <= in_end;
    end
  end

  assign lane_enable = lane_enable_q;
  assign stack_end = stack_end_q;
  assign busy = (|lane_enable_q) || stack_end_q;

endmodule
