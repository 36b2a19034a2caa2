// Switching activity dump and clock counts

module tdi_activity (
  input logic clk
);

  string file;
  real stop_ns;
  longint unsigned cycles;

  // The simulator's SAIF always covers the run from its start, so a window is taken as
  // the difference of two runs that stop at its ends.
  initial begin
    if ($value$plusargs("activity_file=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0);
    end
    if ($value$plusargs("activity_stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("ACTIVITY stop_ns %0.3f", $realtime);
      $finish;
    end
  end

  // count the free-running clock
  always @(posedge clk)
    cycles++;

  final
    $display("CLOCKS clk %0d", cycles);

endmodule

// Edges of the root gate's output. Every clock gate cell gets a copy, and only the one inside
// u_root_gate reports, because the netlist flattens the hierarchy into escaped names.
module tdi_gate_count (
  input logic GCLK
);

  longint unsigned edges;
  bit root;

  initial
    root = inside_root_gate($sformatf("%m"));

  always @(posedge GCLK)
    if (root)
      edges++;

  final
    if (root)
      $display("CLOCKS root_gate %0d", edges);

  function automatic bit inside_root_gate(string path);
    for (int index = 0; index + 11 <= path.len(); index++)
      if (path.substr(index, index + 10) == "u_root_gate")
        return 1'b1;
    return 1'b0;
  endfunction

endmodule

// clocked and accessing edges of one bank
module tdi_bank_count (
  input logic A_CLK,
  input logic A_MEN,
  input logic B_CLK,
  input logic B_MEN
);

  longint unsigned read_edges;
  longint unsigned write_edges;
  longint unsigned reads;
  longint unsigned writes;

  always @(posedge A_CLK) begin
    read_edges++;
    if (A_MEN)
      reads++;
  end

  always @(posedge B_CLK) begin
    write_edges++;
    if (B_MEN)
      writes++;
  end

  final
    $display("CLOCKS bank %m read_clock %0d read_access %0d write_clock %0d write_access %0d",
             read_edges, reads, write_edges, writes);

endmodule

bind tdi tdi_activity u_activity (.clk(clk));
bind sg13g2_slgcp_1 tdi_gate_count u_gate_count (.GCLK(GCLK));
bind RM_IHPSG13_2P_256x32_c2_bm_bist tdi_bank_count u_bank_count (.A_CLK(A_CLK), .A_MEN(A_MEN), .B_CLK(B_CLK), .B_MEN(B_MEN));
bind RM_IHPSG13_2P_256x16_c2_bm_bist tdi_bank_count u_bank_count (.A_CLK(A_CLK), .A_MEN(A_MEN), .B_CLK(B_CLK), .B_MEN(B_MEN));
