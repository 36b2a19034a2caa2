// Register port, configuration clock side

module tdi_reg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        compute_rst_n,
  input  logic        test_mode,
  input  logic        test_enable,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        hold_we,
  output logic [11:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic        pin_clk;
  logic        req_q;
  logic        we_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic        ack_sync;
  logic        compute_reset_caught_n;
  logic        compute_alive;
  logic        ack_seen;
  logic        capture;
  logic        hold_clk;
  logic        hold_we_q;
  logic [11:0] hold_addr_q;
  logic [31:0] hold_wdata_q;
  logic        request_q;
  logic        complete;
  logic        reg_ack_q;
  logic        rdata_load;
  logic        rdata_clk;
  logic [31:0] reg_rdata_q;

  // Pin registers. The request seen in the cycle of reg_ack still belongs to the finished transfer.
  tdi_clock_gate u_pin_gate (
    .clk         (cfg_clk),
    .enable      (reg_req),
    .test_enable (test_enable),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    we_q <= reg_we;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req && !reg_ack_q;
    end
  end

  // Acknowledge level from the compute domain
  tdi_sync u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (acknowledge),
    .q     (ack_sync)
  );

  // Compute reset seen on this clock. The catch stage is cleared by rst_n itself, so that a pulse
  // with no cfg_clk edge inside it still withdraws the request, and the synchronizer after it keeps
  // both edges of compute_alive on cfg_clk.
  tdi_reset_sync u_compute_reset_catch (
    .clk        (cfg_clk),
    .rst_n      (compute_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (compute_reset_caught_n)
  );

  tdi_sync u_compute_reset_bridge (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (compute_reset_caught_n),
    .q     (compute_alive)
  );

  assign ack_seen = ack_sync && compute_alive;

  // Capture a new request only when the previous handshake is at rest and the compute side is up
  assign capture = req_q && !request_q && !reg_ack_q && !ack_seen && compute_alive;

  tdi_clock_gate u_hold_gate (
    .clk         (cfg_clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_we_q <= we_q;
    hold_addr_q <= addr_q;
    hold_wdata_q <= wdata_q;
  end

  // Request level and acknowledge. A compute reset withdraws a request that it has not acknowledged,
  // and the request is raised again once the compute side is up, which then serves it anew.
  assign complete = request_q && ack_seen;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      request_q <= 1'b0;
      reg_ack_q <= 1'b0;
    end else begin
      request_q <= capture || (request_q && !ack_seen && compute_alive);
      reg_ack_q <= complete;
    end
  end

  // Read data, held between reads
  assign rdata_load = complete && !hold_we_q;

  tdi_clock_gate u_rdata_gate (
    .clk         (cfg_clk),
    .enable      (rdata_load),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata_q <= read_data;
  end

  assign reg_ack = reg_ack_q;
  assign reg_rdata = reg_rdata_q;
  assign request = request_q;
  assign hold_we = hold_we_q;
  assign hold_addr = hold_addr_q;
  assign hold_wdata = hold_wdata_q;

endmodule
