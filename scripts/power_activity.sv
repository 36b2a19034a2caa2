// Switching activity dump

module tdi_activity;

  string file;
  real stop_ns;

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

endmodule

bind tdi tdi_activity u_activity ();
