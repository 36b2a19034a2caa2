// Splat engine

module tdi_splat (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [3:0]   lane_enable,
  input  logic [31:0]  lane_addr,
  input  logic [35:0]  lane_weight,
  input  logic [11:0]  pixel,
  input  logic [13:0]  pixel3,
  input  logic         end_in,
  input  logic         maint_mode,
  input  logic [7:0]   maint_addr,
  input  logic [3:0]   maint_read,
  input  logic [3:0]   maint_write,
  input  logic [3:0]   maint_capture,
  output logic [127:0] sum_data,
  output logic [63:0]  weight_data,
  output logic         stack_end,
  output logic         overflow,
  output logic         busy
);

  logic        end1_q;
  logic        end2_q;
  logic [3:0]  lane_overflow;
  logic [3:0]  lane_busy;

  // Track the stack end to the accumulate stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end1_q <= 1'b0;
      end2_q <= 1'b0;
    end else begin
      end1_q <= end_in;
      end2_q <= end1_q;
    end
  end

  // Lanes by row and column parity
  tdi_splat_lane u_lane_r0c0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .read_enable   (lane_enable[0]),
    .read_addr     (lane_addr[7:0]),
    .read_weight   (lane_weight[8:0]),
    .pixel         (pixel),
    .pixel3        (pixel3),
    .maint_mode    (maint_mode),
    .maint_addr    (maint_addr),
    .maint_read    (maint_read[0]),
    .maint_write   (maint_write[0]),
    .maint_capture (maint_capture[0]),
    .sum_data      (sum_data[31:0]),
    .weight_data   (weight_data[15:0]),
    .overflow      (lane_overflow[0]),
    .busy          (lane_busy[0])
  );

  tdi_splat_lane u_lane_r0c1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .read_enable   (lane_enable[1]),
    .read_addr     (lane_addr[15:8]),
    .read_weight   (lane_weight[17:9]),
    .pixel         (pixel),
    .pixel3        (pixel3),
    .maint_mode    (maint_mode),
    .maint_addr    (maint_addr),
    .maint_read    (maint_read[1]),
    .maint_write   (maint_write[1]),
    .maint_capture (maint_capture[1]),
    .sum_data      (sum_data[63:32]),
    .weight_data   (weight_data[31:16]),
    .overflow      (lane_overflow[1]),
    .busy          (lane_busy[1])
  );

  tdi_splat_lane u_lane_r1c0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .read_enable   (lane_enable[2]),
    .read_addr     (lane_addr[23:16]),
    .read_weight   (lane_weight[26:18]),
    .pixel         (pixel),
    .pixel3        (pixel3),
    .maint_mode    (maint_mode),
    .maint_addr    (maint_addr),
    .maint_read    (maint_read[2]),
    .maint_write   (maint_write[2]),
    .maint_capture (maint_capture[2]),
    .sum_data      (sum_data[95:64]),
    .weight_data   (weight_data[47:32]),
    .overflow      (lane_overflow[2]),
    .busy          (lane_busy[2])
  );

  tdi_splat_lane u_lane_r1c1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .read_enable   (lane_enable[3]),
    .read_addr     (lane_addr[31:24]),
    .read_weight   (lane_weight[35:27]),
    .pixel         (pixel),
    .pixel3        (pixel3),
    .maint_mode    (maint_mode),
    .maint_addr    (maint_addr),
    .maint_read    (maint_read[3]),
    .maint_write   (maint_write[3]),
    .maint_capture (maint_capture[3]),
    .sum_data      (sum_data[127:96]),
    .weight_data   (weight_data[63:48]),
    .overflow      (lane_overflow[3]),
    .busy          (lane_busy[3])
  );

  assign stack_end = end2_q;
  assign overflow = |lane_overflow;
  assign busy = end1_q || end2_q || (|lane_busy);

endmodule
