// Top-level testbench run with its switching activity counted over one window
module idle_power_bench;

  sgm_tb u_bench ();

  // Window and activity file
  // The simulator's SAIF writer counts from $dumpvars to the end of the run
  // and ignores $dumpoff, so the run stops at the window's end.
  real from_ns;
  real to_ns;
  string file_name;
  initial begin
    if (!$value$plusargs("activity_from_ns=%f", from_ns)) from_ns = -1.0;
    if (!$value$plusargs("activity_to_ns=%f", to_ns)) to_ns = -1.0;
    if (!$value$plusargs("activity_file=%s", file_name)) file_name = "";
    if (from_ns >= 0.0 && to_ns > from_ns && file_name != "") begin
      #(from_ns);
      $dumpfile(file_name);
      $dumpvars(0, u_bench.dut);
      #(to_ns - from_ns);
      $display("ACTIVITY WINDOW %0.1f %0.1f", from_ns, to_ns);
      $finish;
    end
  end

endmodule
