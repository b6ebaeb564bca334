`timescale 1ps/100fs

// Four-state reset of the tile alone from an unknown start
module reset_tile_tb;
  localparam real CLK_HALF = 444.4;
  // The top's 32-cycle minimum less its synchronizer (2) and reset pipeline (3)
  localparam integer RST_CYCLES = 27;
  localparam integer RUN_CYCLES = 64;

  reg clk;
  reg rst_n;
  wire [7:0] fd_free;
  wire rs_valid;
  wire [6:0] rs_seq;
  wire rs_mark;
  wire [59:0] rs_data;
  wire lc_valid;
  wire [2:0] lc_row;
  wire [101:0] lc_data;
  wire scan_out;
  wire [183:0] all_outputs = {fd_free, rs_valid, rs_seq, rs_mark, rs_data, lc_valid, lc_row, lc_data, scan_out};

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
    .fd_free(fd_free),
    .mx_valid(1'b0),
    .mx_dump(1'b0),
    .mx_bank(1'b0),
    .mx_row(3'd0),
    .mx_data(42'd0),
    .rs_valid(rs_valid),
    .rs_seq(rs_seq),
    .rs_mark(rs_mark),
    .rs_data(rs_data),
    .lc_valid(lc_valid),
    .lc_row(lc_row),
    .lc_data(lc_data),
    .scan_en(1'b0),
    .scan_in(1'b0),
    .scan_out(scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  integer clk_edges = 0;
  integer rs_valid_faults = 0;
  integer lc_valid_faults = 0;
  integer fd_free_faults = 0;
  integer checks = 0;
  integer rs_unknown = 0;
  integer lc_unknown = 0;
  integer scan_out_unknown = 0;
  integer rs_valid_settled = 0;
  integer lc_valid_settled = 0;
  integer fd_free_settled = 0;
  reg released = 1'b0;

  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
  end

`include "reset_start.vh"

  // checks at the falling edges, where the outputs are settled
  always @(negedge clk) begin
    if (rs_valid !== 1'b0 && rs_valid !== 1'b1) begin
      rs_valid_settled = clk_edges;
    end
    if (lc_valid !== 1'b0 && lc_valid !== 1'b1) begin
      lc_valid_settled = clk_edges;
    end
    if (^fd_free === 1'bx) begin
      fd_free_settled = clk_edges;
    end
    if (released) begin
      checks = checks + 1;
      if (rs_valid !== 1'b0) begin
        rs_valid_faults = rs_valid_faults + 1;
        if (rs_valid_faults <= 5) begin
          $display("FAULT rs_valid is %b at %0.1f ns", rs_valid, $realtime / 1000.0);
        end
      end
      if (lc_valid !== 1'b0) begin
        lc_valid_faults = lc_valid_faults + 1;
        if (lc_valid_faults <= 5) begin
          $display("FAULT lc_valid is %b at %0.1f ns", lc_valid, $realtime / 1000.0);
        end
      end
      if (^fd_free === 1'bx) begin
        fd_free_faults = fd_free_faults + 1;
        if (fd_free_faults <= 5) begin
          $display("FAULT fd_free is %b at %0.1f ns", fd_free, $realtime / 1000.0);
        end
      end
      if (^{rs_seq, rs_mark, rs_data} === 1'bx) begin
        rs_unknown = rs_unknown + 1;
      end
      if (^{lc_row, lc_data} === 1'bx) begin
        lc_unknown = lc_unknown + 1;
      end
      if (scan_out === 1'bx || scan_out === 1'bz) begin
        scan_out_unknown = scan_out_unknown + 1;
      end
    end
  end

  initial begin
    rst_n = 1'b0;
    wait (clk_edges >= RST_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    released = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk);
    #1.0;
    $display("RESET rst_n low for %0d clk cycles", RST_CYCLES);
    $display("CHECK rs_valid %0d %0d", checks, rs_valid_faults);
    $display("CHECK lc_valid %0d %0d", checks, lc_valid_faults);
    $display("CHECK fd_free %0d %0d", checks, fd_free_faults);
    $display("VALUE fd_free %b", fd_free);
    $display("START unknown %0d of 184", start_unknown);
    $display("SETTLED rs_valid %0d", rs_valid_settled);
    $display("SETTLED lc_valid %0d", lc_valid_settled);
    $display("SETTLED fd_free %0d", fd_free_settled);
    $display("UNKNOWN rs_seq/rs_mark/rs_data %0d", rs_unknown);
    $display("UNKNOWN lc_row/lc_data %0d", lc_unknown);
    $display("UNKNOWN scan_out %0d %b", scan_out_unknown, scan_out);
    $display("DONE");
    $finish;
  end
endmodule
