// ===========================================================================
// workload_power_tb.sv -- activity of the sustained workload run
// ===========================================================================

`timescale 1ns/1ps

module workload_power_tb;

  monoceros_gc_tb bench ();

  // The whole run is recorded, from time zero to the bench's $finish.
  string activity_file;

  initial begin
    if (!$value$plusargs("activity=%s", activity_file)) activity_file = "workload.saif";
    $dumpfile(activity_file);
    $dumpvars(0, bench.dut);
  end

endmodule
