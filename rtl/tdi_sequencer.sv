// Root clock gate and stream ready

module tdi_sequencer (
  input  logic clk,
  input  logic rst_n,
  input  logic s_axis_tvalid,
  input  logic accept_ready,
  input  logic request,
  input  logic busy,
  output logic s_axis_tready,
  output logic gate_enable
);

  logic       tvalid_q;
  logic [3:0] linger_q;
  logic       tready_q;
  logic       run_q;

  // Free-running registers. A state that is busy before an edge keeps the gate open for the edge after it.
  // Ready stays up to the 17th edge after the last offered beat, so that a beat after a short gap is taken at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tvalid_q <= 1'b0;
      linger_q <= 4'd0;
      tready_q <= 1'b0;
      run_q <= 1'b1;
    end else begin
      tvalid_q <= s_axis_tvalid;
      linger_q <= tvalid_q ? 4'd15 : linger_q - {3'd0, linger_q != 4'd0};
      tready_q <= accept_ready && (tvalid_q || (linger_q != 4'd0));
      run_q <= busy || tready_q || request;
    end
  end

  // Two levels from the flops to the root gate
  assign gate_enable = run_q || tvalid_q || tready_q || request;
  assign s_axis_tready = tready_q;

endmodule
