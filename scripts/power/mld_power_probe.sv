`timescale 1ps/1ps
// Testbench wrapper that records the ports of the top and of every tile up to the end of one window
module mld_power_probe;

  import mld_pkg::*;

  mld_tb bench ();

  string dump_file;
  real start_ns;
  real end_ns;

  // The bench runs unchanged. With +dump_end_ns the run stops there, and
  // with +dump_file as well the dump opens at +dump_start_ns, so the file
  // holds exactly the window.
  initial begin
    if ($value$plusargs("dump_end_ns=%f", end_ns)) begin
      start_ns = 0.0;
      void'($value$plusargs("dump_start_ns=%f", start_ns));
      if (end_ns <= start_ns) begin
        $display("POWER PROBE FAIL: empty window %0.1f to %0.1f ns", start_ns, end_ns);
        $finish;
      end
      #(start_ns * 1000.0);
      if ($value$plusargs("dump_file=%s", dump_file)) begin
        $dumpfile(dump_file);
        $dumpvars(0, bench.dut);
      end
      #((end_ns - start_ns) * 1000.0);
      $display("POWER PROBE window %0.1f to %0.1f ns", start_ns, end_ns);
      $finish;
    end
  end

  // Port record of every tile
  //
  // With +ports_prefix each tile's inputs and outputs are written at the
  // start and at every falling clk edge, one line each: the time in ps,
  // then the inputs and the outputs in hex, in the order of the replay
  // testbench. The tile inputs come from registers at the top, so they are
  // steady at the falling edge.
  string ports_prefix;
  logic recording;

  initial begin
    recording = $value$plusargs("ports_prefix=%s", ports_prefix);
  end

  for (genvar t = 0; t < TILES; t++) begin : record
    int file;
    logic [104:0] inputs;
    logic [183:0] outputs;

    assign inputs = {bench.dut.tiles[t].tile.rst_n, bench.dut.tiles[t].tile.fd_valid,
                     bench.dut.tiles[t].tile.fd_addr, bench.dut.tiles[t].tile.fd_data,
                     bench.dut.tiles[t].tile.fd_start, bench.dut.tiles[t].tile.fd_seq,
                     bench.dut.tiles[t].tile.fd_bank, bench.dut.tiles[t].tile.fd_mark,
                     bench.dut.tiles[t].tile.mx_valid, bench.dut.tiles[t].tile.mx_dump,
                     bench.dut.tiles[t].tile.mx_bank, bench.dut.tiles[t].tile.mx_row,
                     bench.dut.tiles[t].tile.mx_data, bench.dut.tiles[t].tile.scan_en,
                     bench.dut.tiles[t].tile.scan_in};
    assign outputs = {bench.dut.tiles[t].tile.fd_free, bench.dut.tiles[t].tile.rs_valid,
                      bench.dut.tiles[t].tile.rs_seq, bench.dut.tiles[t].tile.rs_mark,
                      bench.dut.tiles[t].tile.rs_data, bench.dut.tiles[t].tile.lc_valid,
                      bench.dut.tiles[t].tile.lc_row, bench.dut.tiles[t].tile.lc_data,
                      bench.dut.tiles[t].tile.scan_out};

    initial begin
      file = 0;
      #0;
      if (recording) begin
        file = $fopen($sformatf("%s%0d.ports", ports_prefix, t), "w");
        if (file == 0) begin
          $display("POWER PROBE FAIL: cannot write %s%0d.ports", ports_prefix, t);
          $finish;
        end
        $fwrite(file, "%0d %h %h\n", $time, inputs, outputs);
      end
    end

    always @(negedge bench.clk) begin
      if (file != 0) begin
        $fwrite(file, "%0d %h %h\n", $time, inputs, outputs);
      end
    end
  end

  // Port record of the top
  //
  // With +top_ports the top's inputs (clocks first) and outputs are written
  // whenever any of them changes, one line each: the time in ps, then the
  // inputs and the outputs in hex, in the order of the top's replay
  // testbench. A time step can give several lines, of which the last holds
  // the settled values.
  int top_file;
  string top_ports;
  logic [273:0] top_inputs;
  logic [73:0] top_outputs;

  assign top_inputs = {bench.dut.clk, bench.dut.reg_clk, bench.dut.rst_n, bench.dut.reg_rst_n, bench.dut.smp_valid,
                       bench.dut.smp_data, bench.dut.reg_req, bench.dut.reg_write, bench.dut.reg_addr,
                       bench.dut.reg_wdata, bench.dut.scan_en, bench.dut.scan_in};
  assign top_outputs = {bench.dut.dec_valid, bench.dut.dec_data, bench.dut.reg_ack, bench.dut.reg_rdata,
                        bench.dut.scan_out};

  initial begin
    top_file = 0;
    #0;
    if ($value$plusargs("top_ports=%s", top_ports)) begin
      top_file = $fopen(top_ports, "w");
      if (top_file == 0) begin
        $display("POWER PROBE FAIL: cannot write %s", top_ports);
        $finish;
      end
      $fwrite(top_file, "%0d %h %h\n", $time, top_inputs, top_outputs);
    end
  end

  always @(top_inputs or top_outputs) begin
    if (top_file != 0) begin
      $fwrite(top_file, "%0d %h %h\n", $time, top_inputs, top_outputs);
    end
  end

endmodule
