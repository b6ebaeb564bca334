`timescale 1ps/100fs

// Four-state reset of the top level from an unknown start, minimum reset lengths
module reset_top_tb;
  localparam real CLK_HALF = 444.4;
  localparam real REG_CLK_HALF = 2500.0;
  localparam integer RST_CYCLES = 32;
  localparam integer RST_REG_CYCLES = 4;
  localparam integer REG_RST_CYCLES = 4;
  localparam real ACK_LOW_BY = 22000.0;
  localparam integer IDLE_CYCLES = 64;
  localparam integer ACCESS_TIMEOUT = 40;
  localparam integer READS = 9;

  reg clk;
  reg reg_clk;
  reg rst_n;
  reg reg_rst_n;
  reg smp_valid;
  reg [215:0] smp_data;
  reg reg_req;
  reg reg_write;
  reg [7:0] reg_addr;
  reg [31:0] reg_wdata;
  reg scan_en;
  reg [9:0] scan_in;
  wire dec_valid;
  wire [29:0] dec_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [9:0] scan_out;
  wire [73:0] all_outputs = {dec_valid, dec_data, reg_ack, reg_rdata, scan_out};

  mld_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks, reg_clk offset so that the edges do not line up
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #1700.0;
    forever #(REG_CLK_HALF) reg_clk = ~reg_clk;
  end

  // idle inputs, both resets low from the start
  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_data = 216'd0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'd0;
    reg_wdata = 32'd0;
    scan_en = 1'b0;
    scan_in = 10'd0;
  end

  integer clk_edges = 0;
  integer reg_clk_edges = 0;
  integer reg_clk_edges_in_rst = 0;
  real rst_release = -1.0;
  real reg_rst_release = -1.0;

  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
  end

  always @(posedge reg_clk) begin
    reg_clk_edges = reg_clk_edges + 1;
    if (!rst_n) begin
      reg_clk_edges_in_rst = reg_clk_edges_in_rst + 1;
    end
  end

  // release each reset after its minimum length, away from the rising edges
  initial begin
    wait (clk_edges >= RST_CYCLES && reg_clk_edges_in_rst >= RST_REG_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    rst_release = $realtime;
  end

  initial begin
    wait (reg_clk_edges >= REG_RST_CYCLES);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_rst_release = $realtime;
  end

  // checks at the falling edges, where the outputs are settled
  integer dec_valid_checks = 0;
  integer dec_valid_faults = 0;
  integer dec_data_unknown = 0;
  integer reg_ack_checks = 0;
  integer reg_ack_faults = 0;
  integer reg_rdata_checks = 0;
  integer reg_rdata_faults = 0;
  integer reg_rdata_unknown_idle = 0;
  integer scan_out_unknown = 0;
  reg requesting = 1'b0;
  integer dec_valid_settled = 0;
  integer reg_ack_settled = 0;

`include "reset_start.vh"

  always @(negedge clk) begin
    if (dec_valid !== 1'b0 && dec_valid !== 1'b1) begin
      dec_valid_settled = clk_edges;
    end
    if (rst_release >= 0.0) begin
      dec_valid_checks = dec_valid_checks + 1;
      if (dec_valid !== 1'b0) begin
        dec_valid_faults = dec_valid_faults + 1;
        if (dec_valid_faults <= 5) begin
          $display("FAULT dec_valid is %b at %0.1f ns", dec_valid, $realtime / 1000.0);
        end
      end else if (^dec_data === 1'bx) begin
        dec_data_unknown = dec_data_unknown + 1;
      end
      if (^scan_out === 1'bx) begin
        scan_out_unknown = scan_out_unknown + 1;
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
      reg_ack_settled = reg_clk_edges;
    end
    if ($realtime >= ACK_LOW_BY) begin
      reg_ack_checks = reg_ack_checks + 1;
      if (reg_ack !== 1'b0 && (reg_ack !== 1'b1 || !requesting)) begin
        reg_ack_faults = reg_ack_faults + 1;
        if (reg_ack_faults <= 5) begin
          $display("FAULT reg_ack is %b at %0.1f ns", reg_ack, $realtime / 1000.0);
        end
      end
      if (reg_ack === 1'b1) begin
        reg_rdata_checks = reg_rdata_checks + 1;
        if (^reg_rdata === 1'bx) begin
          reg_rdata_faults = reg_rdata_faults + 1;
          $display("FAULT reg_rdata is %h with reg_ack high at %0.1f ns", reg_rdata, $realtime / 1000.0);
        end
      end else if (^reg_rdata === 1'bx) begin
        reg_rdata_unknown_idle = reg_rdata_unknown_idle + 1;
      end
    end
  end

  // register reads after both resets, each a full four-phase handshake
  reg [7:0] read_address [0:READS-1];
  reg [31:0] read_expected [0:READS-1];
  integer index;
  integer wait_cycles;
  integer read_faults = 0;

  initial begin
    read_address[0] = 8'h00;
    read_expected[0] = 32'h0000_0000;
    read_address[1] = 8'h01;
    read_expected[1] = 32'h0000_00ff;
    read_address[2] = 8'h02;
    read_expected[2] = 32'h0000_0007;
    read_address[3] = 8'h03;
    read_expected[3] = 32'h0000_0008;
    read_address[4] = 8'h05;
    read_expected[4] = 32'h0000_000a;
    read_address[5] = 8'h06;
    read_expected[5] = 32'h0000_0000;
    read_address[6] = 8'h07;
    read_expected[6] = 32'h0000_0000;
    read_address[7] = 8'h40;
    read_expected[7] = 32'h0000_0020;
    read_address[8] = 8'h41;
    read_expected[8] = 32'h0000_0000;

    wait (rst_release >= 0.0 && reg_rst_release >= 0.0);
    repeat (IDLE_CYCLES) @(negedge clk);

    for (index = 0; index < READS; index = index + 1) begin
      @(negedge reg_clk);
      reg_addr = read_address[index];
      reg_write = 1'b0;
      reg_req = 1'b1;
      requesting = 1'b1;
      wait_cycles = 0;
      while (reg_ack !== 1'b1 && wait_cycles < ACCESS_TIMEOUT) begin
        @(negedge reg_clk);
        wait_cycles = wait_cycles + 1;
      end
      if (reg_ack !== 1'b1) begin
        read_faults = read_faults + 1;
        $display("FAULT no acknowledge for a read of %h", read_address[index]);
      end else begin
        $display("READ %h %h expected %h", read_address[index], reg_rdata, read_expected[index]);
        if (reg_rdata !== read_expected[index]) begin
          read_faults = read_faults + 1;
        end
      end
      reg_req = 1'b0;
      wait_cycles = 0;
      while (reg_ack !== 1'b0 && wait_cycles < ACCESS_TIMEOUT) begin
        @(negedge reg_clk);
        wait_cycles = wait_cycles + 1;
      end
      requesting = 1'b0;
      if (reg_ack !== 1'b0) begin
        read_faults = read_faults + 1;
        $display("FAULT acknowledge of %h stays %b", read_address[index], reg_ack);
      end
    end

    repeat (IDLE_CYCLES) @(negedge clk);
    $display("RESET rst_n low for %0d clk and %0d reg_clk cycles, released at %0.1f ns",
             RST_CYCLES, reg_clk_edges_in_rst, rst_release / 1000.0);
    $display("RESET reg_rst_n low for %0d reg_clk cycles, released at %0.1f ns",
             REG_RST_CYCLES, reg_rst_release / 1000.0);
    $display("START unknown %0d of 74", start_unknown);
    $display("SETTLED dec_valid %0d clk", dec_valid_settled);
    $display("SETTLED reg_ack %0d reg_clk", reg_ack_settled);
    $display("CHECK dec_valid %0d %0d", dec_valid_checks, dec_valid_faults);
    $display("CHECK reg_ack %0d %0d", reg_ack_checks, reg_ack_faults);
    $display("CHECK reg_rdata %0d %0d", reg_rdata_checks, reg_rdata_faults);
    $display("CHECK reads %0d %0d", READS, read_faults);
    $display("UNKNOWN dec_data %0d", dec_data_unknown);
    $display("UNKNOWN reg_rdata %0d", reg_rdata_unknown_idle);
    $display("UNKNOWN scan_out %0d %b", scan_out_unknown, scan_out);
    $display("DONE");
    $finish;
  end
endmodule
