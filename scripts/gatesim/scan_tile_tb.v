`timescale 1ns/1ps

// Scan shift of the tile's chain at 100 MHz, one pattern bit a cycle
module scan_tile_tb;
  parameter integer MAX_CYCLES = 65536;

  reg clk;
  reg rst_n;
  reg scan_en;
  reg scan_in;
  wire scan_out;

  reg pattern [0:MAX_CYCLES-1];
`include "scan_files.vh"

  mld_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .fd_valid(1'b0),
    .fd_addr(7'd0),
    .fd_data(36'd0),
    .fd_start(1'b0),
    .fd_seq(7'd0),
    .fd_bank(1'b0),
    .fd_mark(1'b0),
    .fd_free(),
    .mx_valid(1'b0),
    .mx_dump(1'b0),
    .mx_bank(1'b0),
    .mx_row(3'd0),
    .mx_data(42'd0),
    .rs_valid(),
    .rs_seq(),
    .rs_mark(),
    .rs_data(),
    .lc_valid(),
    .lc_row(),
    .lc_data(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    open_files;

    clk = 1'b0;
    rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = 1'b0;

    // drive after the falling edge, capture just before the rising edge
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #4;
      $fdisplay(capture, "%b", scan_out);
      #1;
      clk = 1'b1;
      #5;
      clk = 1'b0;
    end
    $fclose(capture);
    $finish;
  end
endmodule
