// Switching activity of the design over one bench run
module spindle_activity;
  string file_name;

  // The dump covers the whole run from time zero, since the simulator's
  // SAIF counts time high and low from there even where the dump starts
  // later.
  initial begin
    if ($value$plusargs("activity=%s", file_name)) begin
      $dumpfile(file_name);
      $dumpvars(0, spindle_tb.dut);
    end
  end
endmodule

bind spindle_tb spindle_activity activity();
