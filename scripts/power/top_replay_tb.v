`timescale 1ps/1ps

// Replay of the top's recorded ports on its gate-level netlist, the tiles
// standing in as their recorded ports, with a value-change dump over the
// power window
module top_replay_tb;
  parameter integer MAX_EVENTS = 65536;
  parameter integer MAX_CYCLES = 8192;
  parameter integer TILES = 8;
  parameter integer ARM_CYCLES = 16;
  parameter integer REPORT_LIMIT = 10;

  reg [273:0] drive;
  wire [73:0] observed;
  reg [411:0] events [0:MAX_EVENTS-1];
  reg [288:0] tile_record [0:TILES*MAX_CYCLES-1];

  mld_top dut (
    .clk(drive[273]),
    .reg_clk(drive[272]),
    .rst_n(drive[271]),
    .reg_rst_n(drive[270]),
    .smp_valid(drive[269]),
    .smp_data(drive[268:53]),
    .reg_req(drive[52]),
    .reg_write(drive[51]),
    .reg_addr(drive[50:43]),
    .reg_wdata(drive[42:11]),
    .scan_en(drive[10]),
    .scan_in(drive[9:0]),
    .dec_valid(observed[73]),
    .dec_data(observed[72:43]),
    .reg_ack(observed[42]),
    .reg_rdata(observed[41:10]),
    .scan_out(observed[9:0])
  );

  // Data outputs are judged only while their qualifier is high, and
  // scan_out not at all, because the RTL ties it low.
  function [73:0] judged_top;
    input [73:0] expected;
    begin
      judged_top = {1'b1, {30{expected[73]}}, 1'b1, {32{expected[42]}}, 10'd0};
    end
  endfunction

  // At a tile's inputs scan_in is left out, because the netlist's chain
  // enters the tile there.
  localparam [104:0] JUDGED_TILE = {104'hff_ffff_ffff_ffff_ffff_ffff_ffff, 1'b0};

  reg [8*1024-1:0] events_file;
  reg [8*1024-1:0] tiles_prefix;
  reg [8*1024-1:0] dump_file;
  integer event_count;
  integer cycles;
  integer dump_from;
  integer period;
  integer index;
  integer tile;
  integer cycle;
  reg [63:0] stamp;
  integer low_cycles;
  integer low_reg_cycles;
  reg reg_clk_before;
  reg armed;
  integer first_compared;
  integer compared;
  integer mismatches;
  integer tile_compared;
  integer tile_mismatches;
  reg [73:0] expected;
  reg [104:0] tile_expected;

  // The tile instances keep the names of the RTL's generate loop.
  wire [104:0] tile_inputs [0:TILES-1];
  assign tile_inputs[0] = dut.\tiles[0].tile .inputs;
  assign tile_inputs[1] = dut.\tiles[1].tile .inputs;
  assign tile_inputs[2] = dut.\tiles[2].tile .inputs;
  assign tile_inputs[3] = dut.\tiles[3].tile .inputs;
  assign tile_inputs[4] = dut.\tiles[4].tile .inputs;
  assign tile_inputs[5] = dut.\tiles[5].tile .inputs;
  assign tile_inputs[6] = dut.\tiles[6].tile .inputs;
  assign tile_inputs[7] = dut.\tiles[7].tile .inputs;

  task apply_tile_outputs;
    begin
      dut.\tiles[0].tile .outputs = tile_record[0 * MAX_CYCLES + cycle][183:0];
      dut.\tiles[1].tile .outputs = tile_record[1 * MAX_CYCLES + cycle][183:0];
      dut.\tiles[2].tile .outputs = tile_record[2 * MAX_CYCLES + cycle][183:0];
      dut.\tiles[3].tile .outputs = tile_record[3 * MAX_CYCLES + cycle][183:0];
      dut.\tiles[4].tile .outputs = tile_record[4 * MAX_CYCLES + cycle][183:0];
      dut.\tiles[5].tile .outputs = tile_record[5 * MAX_CYCLES + cycle][183:0];
      dut.\tiles[6].tile .outputs = tile_record[6 * MAX_CYCLES + cycle][183:0];
      dut.\tiles[7].tile .outputs = tile_record[7 * MAX_CYCLES + cycle][183:0];
    end
  endtask

  task judge_top;
    begin
      if (armed) begin
        if (first_compared < 0) first_compared = cycle;
        compared = compared + 1;
        if (((observed ^ expected) & judged_top(expected)) != 74'd0) begin
          mismatches = mismatches + 1;
          if (mismatches <= REPORT_LIMIT)
            $display("REPLAY MISMATCH top time %0d expected %h observed %h judged %h", $time, expected, observed,
                     judged_top(expected));
        end
      end
    end
  endtask

  // Inputs of every tile at a falling clk edge, then its outputs for the
  // cycle that the next rising edge takes
  task judge_tiles;
    begin
      for (tile = 0; tile < TILES; tile = tile + 1) begin
        tile_expected = tile_record[tile * MAX_CYCLES + cycle][288:184];
        if (armed) begin
          tile_compared = tile_compared + 1;
          if (((tile_inputs[tile] ^ tile_expected) & JUDGED_TILE) != 105'd0) begin
            tile_mismatches = tile_mismatches + 1;
            if (tile_mismatches <= REPORT_LIMIT)
              $display("REPLAY MISMATCH tile %0d cycle %0d expected %h observed %h", tile, cycle, tile_expected,
                       tile_inputs[tile]);
          end
        end
      end
      apply_tile_outputs;
    end
  endtask

  initial begin
    if (!$value$plusargs("events=%s", events_file) || !$value$plusargs("event_count=%d", event_count)
        || !$value$plusargs("tiles=%s", tiles_prefix) || !$value$plusargs("dump=%s", dump_file)
        || !$value$plusargs("cycles=%d", cycles) || !$value$plusargs("dump_from=%d", dump_from)
        || !$value$plusargs("period=%d", period) || event_count > MAX_EVENTS || cycles >= MAX_CYCLES
        || dump_from >= cycles) begin
      $display("REPLAY FAIL: +events, +event_count, +tiles, +dump, +cycles, +dump_from and +period are required");
      $display("REPLAY FAIL: at most %0d events and %0d cycles, with the dump starting before the end",
               MAX_EVENTS, MAX_CYCLES - 1);
      $finish;
    end
    $readmemh(events_file, events, 0, event_count - 1);
    for (tile = 0; tile < TILES; tile = tile + 1)
      $readmemh($sformatf("%0s%0d.memh", tiles_prefix, tile), tile_record, tile * MAX_CYCLES,
                tile * MAX_CYCLES + cycles);

    armed = 1'b0;
    low_cycles = 0;
    low_reg_cycles = 0;
    first_compared = -1;
    compared = 0;
    mismatches = 0;
    tile_compared = 0;
    tile_mismatches = 0;
    cycle = 0;
    tile = 0;
    drive = events[0][347:74];
    expected = events[0][73:0];
    reg_clk_before = drive[272];
    judge_tiles;

    // Each event is applied at its own time, after the outputs of the one
    // before have been judged. At every falling clk edge the tiles' inputs
    // are judged and their outputs replaced before the inputs change.
    for (index = 1; index < event_count; index = index + 1) begin
      stamp = events[index][411:348];
      if (stamp > cycles * period) index = event_count;
      else begin
        #(stamp - $time);
        judge_top;
        if (stamp % period == 0) begin
          cycle = stamp / period;
          judge_tiles;
          low_cycles = drive[271] ? 0 : low_cycles + 1;
        end
        drive = events[index][347:74];
        expected = events[index][73:0];
        if (drive[272] && !reg_clk_before) low_reg_cycles = drive[270] ? 0 : low_reg_cycles + 1;
        reg_clk_before = drive[272];
        if (low_cycles >= ARM_CYCLES && low_reg_cycles >= 2) armed = 1'b1;
        if (stamp == dump_from * period) begin
          $dumpfile(dump_file);
          $dumpvars(0, dut);
        end
      end
    end

    $display("REPLAY cycles %0d dump_from %0d first_compared %0d compared %0d mismatches %0d",
             cycles, dump_from, first_compared, compared + tile_compared, mismatches + tile_mismatches);
    $display("REPLAY top compared %0d mismatches %0d tiles compared %0d mismatches %0d",
             compared, mismatches, tile_compared, tile_mismatches);
    $finish;
  end
endmodule

// Stand-in for a tile: its outputs come from the record, its inputs are
// gathered for the comparison
module mld_tile (
  input clk,
  input rst_n,
  input fd_valid,
  input [6:0] fd_addr,
  input [35:0] fd_data,
  input fd_start,
  input [6:0] fd_seq,
  input fd_bank,
  input fd_mark,
  output [7:0] fd_free,
  input mx_valid,
  input mx_dump,
  input mx_bank,
  input [2:0] mx_row,
  input [41:0] mx_data,
  output rs_valid,
  output [6:0] rs_seq,
  output rs_mark,
  output [59:0] rs_data,
  output lc_valid,
  output [2:0] lc_row,
  output [101:0] lc_data,
  input scan_en,
  input scan_in,
  output scan_out
);
  reg [183:0] outputs;
  wire [104:0] inputs = {rst_n, fd_valid, fd_addr, fd_data, fd_start, fd_seq, fd_bank, fd_mark, mx_valid, mx_dump,
                         mx_bank, mx_row, mx_data, scan_en, scan_in};

  assign {fd_free, rs_valid, rs_seq, rs_mark, rs_data, lc_valid, lc_row, lc_data, scan_out} = outputs;
endmodule
