// Deveron-TDI accumulator top

module tdi #(
  parameter int SLOTS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  logic         core_rst_n;
  logic         cfg_core_rst_n;
  logic         core_clk;
  logic         gate_enable;
  logic         request_sync;
  logic         accept_ready;
  logic         unit_busy;
  logic         pipe_busy;
  logic         status_busy;

  logic         request;
  logic         hold_we;
  logic [11:0]  hold_addr;
  logic [31:0]  hold_wdata;
  logic         acknowledge;
  logic [31:0]  read_data;

  logic [31:0]  slot_ox;
  logic [31:0]  slot_oy;
  logic [17:0]  slot_cos;
  logic [17:0]  slot_sin;
  logic         enable;
  logic         clear_command;
  logic         regs_busy;

  logic         clear_start;
  logic [4:0]   slot_select;
  logic [31:0]  frame_ox;
  logic [31:0]  frame_oy;
  logic [17:0]  frame_cos;
  logic [17:0]  frame_sin;
  logic [19:0]  frame_cos3;
  logic [19:0]  frame_sin3;
  logic         token_pixel;
  logic [11:0]  token_value;
  logic         token_row_first;
  logic         token_frame_first;
  logic         token_end;
  logic         token_header;
  logic [10:0]  token_origin_x;
  logic [10:0]  token_origin_y;
  logic         token_opens;
  logic         stack_open;
  logic         awaiting_drain;
  logic         drain_status;
  logic         clear_scheduled;
  logic         clear_status;
  logic         resync;
  logic         framing_error;
  logic         restart_error;
  logic         orphan_error;
  logic         slot_error;
  logic         ingress_busy;

  logic         coord_valid;
  logic [31:8]  coord_u;
  logic [31:8]  coord_v;
  logic [11:0]  coord_pixel;
  logic         coord_end;
  logic         coord_busy;

  logic [3:0]   lane_enable;
  logic [31:0]  lane_addr;
  logic [35:0]  lane_weight;
  logic [11:0]  weight_pixel;
  logic [13:0]  weight_pixel3;
  logic         weight_end;
  logic         weight_busy;

  logic [127:0] sum_data;
  logic [63:0]  weight_data;
  logic         stack_end;
  logic         overflow;
  logic         splat_busy;

  logic         maint_mode;
  logic [7:0]   maint_addr;
  logic [3:0]   maint_read;
  logic [3:0]   maint_write;
  logic [3:0]   maint_capture;
  logic         handoff;
  logic         clear_busy;
  logic         drain_running;
  logic         beat_valid;
  logic [31:0]  beat_data;
  logic         beat_last;
  logic         drain_busy;

  logic         stall;
  logic         tile_done;
  logic         egress_busy;

  // Reset bridges
  tdi_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  tdi_reset_sync u_cfg_reset_sync (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (cfg_core_rst_n)
  );

  // Free-running branch
  tdi_sync u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  tdi_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .accept_ready  (accept_ready),
    .request       (request_sync),
    .busy          (unit_busy),
    .s_axis_tready (s_axis_tready),
    .gate_enable   (gate_enable)
  );

  tdi_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // Register port and register file
  tdi_reg_port u_reg_port (
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_core_rst_n),
    .compute_rst_n (rst_n),
    .test_mode     (test_mode),
    .test_enable   (scan_en),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request       (request),
    .hold_we       (hold_we),
    .hold_addr     (hold_addr),
    .hold_wdata    (hold_wdata),
    .acknowledge   (acknowledge),
    .read_data     (read_data)
  );

  tdi_regs #(
    .SLOTS (SLOTS)
  ) u_regs (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .request       (request_sync),
    .hold_we       (hold_we),
    .hold_addr     (hold_addr),
    .hold_wdata    (hold_wdata),
    .acknowledge   (acknowledge),
    .read_data     (read_data),
    .slot_select   (slot_select),
    .slot_ox       (slot_ox),
    .slot_oy       (slot_oy),
    .slot_cos      (slot_cos),
    .slot_sin      (slot_sin),
    .enable        (enable),
    .clear_command (clear_command),
    .pipe_busy     (status_busy),
    .stack_open    (stack_open),
    .clear_busy    (clear_status),
    .drain_running (drain_status),
    .resync        (resync),
    .framing_error (framing_error),
    .restart_error (restart_error),
    .orphan_error  (orphan_error),
    .slot_error    (slot_error),
    .overflow      (overflow),
    .tile_done     (tile_done),
    .busy          (regs_busy)
  );

  // Pixel pipeline
  tdi_ingress #(
    .SLOTS (SLOTS)
  ) u_ingress (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .accept_ready  (accept_ready),
    .enable        (enable),
    .clear_command (clear_command),
    .handoff       (handoff),
    .clear_busy    (clear_busy),
    .drain_running (drain_running),
    .pipe_busy     (pipe_busy),
    .clear_start   (clear_start),
    .slot_select   (slot_select),
    .slot_ox       (slot_ox),
    .slot_oy       (slot_oy),
    .slot_cos      (slot_cos),
    .slot_sin      (slot_sin),
    .frame_ox      (frame_ox),
    .frame_oy      (frame_oy),
    .frame_cos     (frame_cos),
    .frame_sin     (frame_sin),
    .frame_cos3    (frame_cos3),
    .frame_sin3    (frame_sin3),
    .pixel_valid   (token_pixel),
    .pixel         (token_value),
    .row_first     (token_row_first),
    .frame_first   (token_frame_first),
    .token_end     (token_end),
    .header_valid  (token_header),
    .origin_x      (token_origin_x),
    .origin_y      (token_origin_y),
    .opens_stack   (token_opens),
    .stack_open    (stack_open),
    .awaiting_drain(awaiting_drain),
    .clear_scheduled(clear_scheduled),
    .resync        (resync),
    .framing_error (framing_error),
    .restart_error (restart_error),
    .orphan_error  (orphan_error),
    .slot_error    (slot_error),
    .busy          (ingress_busy)
  );

  tdi_coord u_coord (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .pixel_valid  (token_pixel),
    .pixel        (token_value),
    .row_first    (token_row_first),
    .frame_first  (token_frame_first),
    .token_end    (token_end),
    .header_valid (token_header),
    .origin_x     (token_origin_x),
    .origin_y     (token_origin_y),
    .opens_stack  (token_opens),
    .frame_ox     (frame_ox),
    .frame_oy     (frame_oy),
    .frame_cos    (frame_cos),
    .frame_sin    (frame_sin),
    .frame_cos3   (frame_cos3),
    .frame_sin3   (frame_sin3),
    .out_valid    (coord_valid),
    .out_u        (coord_u),
    .out_v        (coord_v),
    .out_pixel    (coord_pixel),
    .out_end      (coord_end),
    .busy         (coord_busy)
  );

  tdi_weight u_weight (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .in_valid    (coord_valid),
    .in_u        (coord_u),
    .in_v        (coord_v),
    .in_pixel    (coord_pixel),
    .in_end      (coord_end),
    .lane_enable (lane_enable),
    .lane_addr   (lane_addr),
    .lane_weight (lane_weight),
    .pixel       (weight_pixel),
    .pixel3      (weight_pixel3),
    .stack_end   (weight_end),
    .busy        (weight_busy)
  );

  tdi_splat u_splat (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .lane_enable   (lane_enable),
    .lane_addr     (lane_addr),
    .lane_weight   (lane_weight),
    .pixel         (weight_pixel),
    .pixel3        (weight_pixel3),
    .end_in        (weight_end),
    .maint_mode    (maint_mode),
    .maint_addr    (maint_addr),
    .maint_read    (maint_read),
    .maint_write   (maint_write),
    .maint_capture (maint_capture),
    .sum_data      (sum_data),
    .weight_data   (weight_data),
    .stack_end     (stack_end),
    .overflow      (overflow),
    .busy          (splat_busy)
  );

  // Drain and result stream
  tdi_drain u_drain (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .stack_end     (stack_end),
    .clear_start   (clear_start),
    .stall         (stall),
    .tile_done     (tile_done),
    .sum_data      (sum_data),
    .weight_data   (weight_data),
    .maint_mode    (maint_mode),
    .maint_addr    (maint_addr),
    .maint_read    (maint_read),
    .maint_write   (maint_write),
    .maint_capture (maint_capture),
    .handoff       (handoff),
    .clear_busy    (clear_busy),
    .running       (drain_running),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .busy          (drain_busy)
  );

  tdi_egress u_egress (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .stall         (stall),
    .tile_done     (tile_done),
    .busy          (egress_busy)
  );

  // Activity that keeps the root gate open
  assign pipe_busy = coord_busy || weight_busy || splat_busy;
  assign drain_status = awaiting_drain || drain_running;
  assign clear_status = clear_scheduled || clear_busy;
  assign status_busy = ingress_busy || pipe_busy || drain_busy || egress_busy;
  assign unit_busy = status_busy || regs_busy;

  // Tie the scan outputs until stitching
  assign scan_out = 6'd0;

endmodule
