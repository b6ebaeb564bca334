`timescale 1ns/1ps
// Testbench wrapper that dumps the design's activity over one window
module mld_power_probe;

  mld_tb bench ();

  string dump_file;
  real start_ns;
  real end_ns;

  // The bench runs unchanged. With +dump_file the dump opens at
  // +dump_start_ns and the run stops at +dump_end_ns, so the file holds
  // exactly the window.
  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      start_ns = 0.0;
      end_ns = 0.0;
      void'($value$plusargs("dump_start_ns=%f", start_ns));
      void'($value$plusargs("dump_end_ns=%f", end_ns));
      if (end_ns <= start_ns) begin
        $display("POWER PROBE FAIL: empty window %0.1f to %0.1f ns", start_ns, end_ns);
        $finish;
      end
      #(start_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(end_ns - start_ns);
      $display("POWER PROBE window %0.1f to %0.1f ns", start_ns, end_ns);
      $finish;
    end
  end

endmodule
