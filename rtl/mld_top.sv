// Homespun-MLD top level: feeder, sequencer, LMS combiner, register port and eight tiles
module mld_top
  import mld_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic smp_valid,
  input  logic [LANES*VECTOR_W-1:0] smp_data,
  output logic dec_valid,
  output logic [LANES*SYMBOL_W-1:0] dec_data,

  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  input  logic scan_en,
  input  logic [9:0] scan_in,
  output logic [9:0] scan_out
);

  logic unit_rst_n;

  // register port
  logic request;
  logic request_write;
  logic [7:0] request_addr;
  logic [7:0] request_wdata;
  logic ack_level;
  logic [31:0] read_data;
  logic [31:0] read_value;
  logic access;

  // settings
  logic enable;
  logic adapt;
  logic load_request;
  logic [TILES-1:0] tile_enable;
  logic [3:0] epoch_length;
  logic [5:0] idle_gap;
  logic [3:0] lms_step;
  logic [COEF_W-1:0] post_shadow;
  logic [WIRES*ROW_W-1:0] coef_shadow;
  logic [WIRES*ROW_W-1:0] master;
  logic [COEF_W-1:0] master_post;

  // unit handshakes
  logic load_busy;
  logic load_refused;
  logic epoch_restart;
  logic [1:0] bank_ready_set;
  logic block_accepted;
  logic [SEQ_W-1:0] accepted_seq;
  logic block_dropped;
  logic overrun;
  logic bank_late;
  logic half_valid;
  logic [SEQ_W-1:0] half_seq;
  logic [SEQ_W-1:0] next_seq;
  logic feeder_busy;
  logic sequencer_busy;
  logic in_flight;
  logic epoch_done;

  // tile buses
  logic [TILES-1:0] fd_valid;
  logic [TILES-1:0][WORD_ADDR_W-1:0] fd_addr;
  logic [TILES-1:0][VECTOR_W-1:0] fd_data;
  logic [TILES-1:0] fd_start;
  logic [TILES-1:0][SEQ_W-1:0] fd_seq;
  logic [TILES-1:0] fd_bank;
  logic [TILES-1:0] fd_mark;
  logic [TILES-1:0][SLOTS-1:0] fd_free;
  logic mx_valid;
  logic mx_dump;
  logic mx_bank;
  logic [2:0] mx_row;
  logic [ROW_W-1:0] mx_data;
  logic [TILES-1:0] rs_valid;
  logic [TILES-1:0][SEQ_W-1:0] rs_seq;
  logic [TILES-1:0] rs_mark;
  logic [TILES-1:0][RESULT_W-1:0] rs_data;
  logic [TILES-1:0] lc_valid;
  logic [TILES-1:0][2:0] lc_row;
  logic [TILES-1:0][COUNT_ROW_W-1:0] lc_data;

  // No register has a field above bit 7, and chains 8 and 9 are stitched after synthesis.
  logic unused_inputs;
  assign unused_inputs = ^{reg_wdata[31:8], scan_in[9:8]};

  // resets
  mld_reset_pipeline reset (
    .clk(clk),
    .rst_n(rst_n),
    .pipelined_rst_n(unit_rst_n)
  );

  // register port
  mld_regport_reg_side port (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata[7:0]),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request(request),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .ack_level(ack_level),
    .read_data(read_data),
    .compute_ready(unit_rst_n)
  );

  mld_regport_clk_side port_clk_side (
    .clk(clk),
    .rst_n(unit_rst_n),
    .scan_en(scan_en),
    .request(request),
    .read_value(read_value),
    .access(access),
    .ack_level(ack_level),
    .read_data(read_data)
  );

  mld_registers registers (
    .clk(clk),
    .rst_n(unit_rst_n),
    .scan_en(scan_en),
    .access(access),
    .access_write(request_write),
    .access_addr(request_addr),
    .access_wdata(request_wdata),
    .read_value(read_value),
    .enable(enable),
    .adapt(adapt),
    .load_request(load_request),
    .tile_enable(tile_enable),
    .epoch_length(epoch_length),
    .idle_gap(idle_gap),
    .lms_step(lms_step),
    .post_shadow(post_shadow),
    .coef_shadow(coef_shadow),
    .overrun(overrun),
    .bank_late(bank_late),
    .load_refused(load_refused),
    .load_busy(load_busy),
    .in_flight(in_flight),
    .block_accepted(block_accepted),
    .block_dropped(block_dropped),
    .master(master),
    .master_post(master_post)
  );

  // south strip
  mld_feeder feeder (
    .clk(clk),
    .rst_n(unit_rst_n),
    .scan_en(scan_en),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .enable(enable),
    .load_busy(load_busy),
    .tile_enable(tile_enable),
    .epoch_length(epoch_length),
    .idle_gap(idle_gap),
    .epoch_restart(epoch_restart),
    .bank_ready_set(bank_ready_set),
    .block_accepted(block_accepted),
    .accepted_seq(accepted_seq),
    .block_dropped(block_dropped),
    .overrun(overrun),
    .bank_late(bank_late),
    .half_valid(half_valid),
    .half_seq(half_seq),
    .next_seq(next_seq),
    .busy(feeder_busy),
    .fd_valid(fd_valid),
    .fd_addr(fd_addr),
    .fd_data(fd_data),
    .fd_start(fd_start),
    .fd_seq(fd_seq),
    .fd_bank(fd_bank),
    .fd_mark(fd_mark),
    .fd_free(fd_free)
  );

  // north strip
  mld_sequencer sequencer (
    .clk(clk),
    .rst_n(unit_rst_n),
    .scan_en(scan_en),
    .rs_valid(rs_valid),
    .rs_seq(rs_seq),
    .rs_mark(rs_mark),
    .rs_data(rs_data),
    .block_accepted(block_accepted),
    .accepted_seq(accepted_seq),
    .half_valid(half_valid),
    .half_seq(half_seq),
    .next_seq(next_seq),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .epoch_done(epoch_done),
    .busy(sequencer_busy)
  );

  assign in_flight = feeder_busy | sequencer_busy;

  mld_combiner combiner (
    .clk(clk),
    .rst_n(unit_rst_n),
    .scan_en(scan_en),
    .load_request(load_request),
    .enable(enable),
    .adapt(adapt),
    .lms_step(lms_step),
    .coef_shadow(coef_shadow),
    .post_shadow(post_shadow),
    .load_busy(load_busy),
    .load_refused(load_refused),
    .master(master),
    .master_post(master_post),
    .in_flight(in_flight),
    .epoch_done(epoch_done),
    .epoch_restart(epoch_restart),
    .bank_ready_set(bank_ready_set),
    .lc_valid(lc_valid),
    .lc_row(lc_row),
    .lc_data(lc_data),
    .mx_valid(mx_valid),
    .mx_dump(mx_dump),
    .mx_bank(mx_bank),
    .mx_row(mx_row),
    .mx_data(mx_data)
  );

  // tiles 0 to 3 south, 4 to 7 north
  for (genvar t = 0; t < TILES; t++) begin : tiles
    mld_tile tile (
      .clk(clk),
      .rst_n(unit_rst_n),
      .fd_valid(fd_valid[t]),
      .fd_addr(fd_addr[t]),
      .fd_data(fd_data[t]),
      .fd_start(fd_start[t]),
      .fd_seq(fd_seq[t]),
      .fd_bank(fd_bank[t]),
      .fd_mark(fd_mark[t]),
      .fd_free(fd_free[t]),
      .mx_valid(mx_valid),
      .mx_dump(mx_dump),
      .mx_bank(mx_bank),
      .mx_row(mx_row),
      .mx_data(mx_data),
      .rs_valid(rs_valid[t]),
      .rs_seq(rs_seq[t]),
      .rs_mark(rs_mark[t]),
      .rs_data(rs_data[t]),
      .lc_valid(lc_valid[t]),
      .lc_row(lc_row[t]),
      .lc_data(lc_data[t]),
      .scan_en(scan_en),
      .scan_in(scan_in[t]),
      .scan_out(scan_out[t])
    );
  end

  assign scan_out[9:8] = '0;

endmodule
