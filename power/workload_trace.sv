// Trace of the sign-off workload

`timescale 1ns/1ps

module workload_trace;
  baltrum_acq_tb tb ();

  // trace the block from the start of the run
  initial begin
    string saif_file;
    if ($value$plusargs("saif=%s", saif_file)) begin
      $dumpfile(saif_file);
      $dumpvars(0, tb.dut);
    end
  end
endmodule
