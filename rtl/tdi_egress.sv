// Result stream egress

module tdi_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        beat_valid,
  input  logic [31:0] beat_data,
  input  logic        beat_last,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  output logic        stall,
  output logic        tile_done,
  output logic        busy
);

  logic        out_valid_q;
  logic        out_free;
  logic        out_load;
  logic        out_clk;
  logic [31:0] out_data_q;
  logic        out_last_q;
  logic        skid_valid_q;
  logic        skid_load;
  logic        skid_clk;
  logic [31:0] skid_data_q;
  logic        skid_last_q;
  logic        tile_done_q;

  // The sink's ready drives these load enables unregistered, so no beat is repeated or dropped
  assign out_free = !out_valid_q || m_axis_tready;
  assign out_load = out_free && (skid_valid_q || beat_valid);
  assign skid_load = beat_valid && !out_free;

  // Output register at the pins
  tdi_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= skid_valid_q ? skid_data_q : beat_data;
  end

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_last_q <= 1'b0;
    end else begin
      out_last_q <= skid_valid_q ? skid_last_q : beat_last;
    end
  end

  // Skid entry, whose valid bit stalls the drain
  tdi_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q <= beat_data;
  end

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_last_q <= 1'b0;
    end else begin
      skid_last_q <= beat_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      tile_done_q <= 1'b0;
    end else begin
      out_valid_q <= !out_free || skid_valid_q || beat_valid;
      skid_valid_q <= skid_valid_q ? !out_free : skid_load;
      tile_done_q <= out_valid_q && m_axis_tready && out_last_q;
    end
  end

  assign m_axis_tdata = out_data_q;
  assign m_axis_tvalid = out_valid_q;
  assign m_axis_tlast = out_last_q;
  assign stall = skid_valid_q;
  assign tile_done = tile_done_q;
  assign busy = out_valid_q || skid_valid_q || tile_done_q;

endmodule
