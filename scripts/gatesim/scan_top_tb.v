`timescale 1ns/1ps

// Scan shift of all ten top-level chains at once, 100 MHz on both clocks
module scan_top_tb;
  parameter integer MAX_CYCLES = 65536;

  reg clk;
  reg reg_clk;
  reg rst_n;
  reg reg_rst_n;
  reg scan_en;
  reg [9:0] scan_in;
  wire [9:0] scan_out;

  reg [9:0] pattern [0:MAX_CYCLES-1];
`include "scan_files.vh"

  mld_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(1'b0),
    .smp_data(216'd0),
    .dec_valid(),
    .dec_data(),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(32'd0),
    .reg_ack(),
    .reg_rdata(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    open_files;

    clk = 1'b0;
    reg_clk = 1'b0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = 10'd0;

    // The chains never cross between the clocks, so both run in phase.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #4;
      $fdisplay(capture, "%b", scan_out);
      #1;
      clk = 1'b1;
      reg_clk = 1'b1;
      #5;
      clk = 1'b0;
      reg_clk = 1'b0;
    end
    $fclose(capture);
    $finish;
  end
endmodule
