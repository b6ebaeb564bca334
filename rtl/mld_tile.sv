// Detector tile: vector store, matrix filter and reduced-state sequence
// detector for eight interleaved blocks, with LMS sign counts.
// A vector issued in F0 passes the filter (F1 to F3) and then the survivor
// recursion (R1 to R8), which takes exactly the eight cycles between two
// visits of its slot. The block's sequence number, bank, epoch mark and step
// travel with the vector, and R8 of step 15 returns the block's decisions.
// The LMS counts move one cycle after R8, outside the recursion.
module mld_tile
  import mld_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic fd_valid,
  input  logic [WORD_ADDR_W-1:0] fd_addr,
  input  logic [VECTOR_W-1:0] fd_data,
  input  logic fd_start,
  input  logic [SEQ_W-1:0] fd_seq,
  input  logic fd_bank,
  input  logic fd_mark,
  output logic [SLOTS-1:0] fd_free,
  input  logic mx_valid,
  input  logic mx_dump,
  input  logic mx_bank,
  input  logic [ROW_INDEX_W-1:0] mx_row,
  input  logic [ROW_W-1:0] mx_data,
  output logic rs_valid,
  output logic [SEQ_W-1:0] rs_seq,
  output logic rs_mark,
  output logic [RESULT_W-1:0] rs_data,
  output logic lc_valid,
  output logic [ROW_INDEX_W-1:0] lc_row,
  output logic [COUNT_ROW_W-1:0] lc_data,
  input  logic scan_en,
  input  logic scan_in,
  output logic scan_out
);

  // tags of the vector in each stage, F1 (index 1) to R8 (index 11)
  localparam int STAGES = 11;
  localparam int F1 = 1;
  localparam int F2 = 2;
  localparam int F3 = 3;
  localparam int R1 = 4;
  localparam int R2 = 5;
  localparam int R3 = 6;
  localparam int R7 = 10;
  localparam int R8 = 11;
  localparam logic [STEP_W-1:0] FIRST_DECIDED = STEP_W'(2);
  localparam logic [STEP_W-1:0] LAST_DECIDED = STEP_W'(DECIDED + 1);

  // scan chain is stitched after synthesis
  logic unused_scan_in;
  assign unused_scan_in = scan_in;
  assign scan_out = 1'b0;

  // reset and slot phase, on the free-running clock
  logic rst_n_q;
  logic [SLOT_W-1:0] phase;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    phase <= rst_n_q ? phase + 1'b1 : '0;
  end

  // feeder edge registers, gated by their own valid
  logic fd_clk;
  logic fd_valid_q;
  logic [WORD_ADDR_W-1:0] fd_addr_q;
  logic [VECTOR_W-1:0] fd_data_q;
  logic fd_start_q;
  logic [SEQ_W-1:0] fd_seq_q;
  logic fd_bank_q;
  logic fd_mark_q;

  mld_clock_gate fd_gate (
    .clk(clk),
    .enable(fd_valid | ~rst_n_q),
    .test_enable(scan_en),
    .gated_clk(fd_clk)
  );

  always_ff @(posedge clk) begin
    fd_valid_q <= rst_n_q & fd_valid;
  end

  always_ff @(posedge fd_clk) begin
    fd_addr_q <= fd_addr;
    fd_data_q <= fd_data;
    fd_start_q <= fd_start;
    fd_seq_q <= fd_seq;
    fd_bank_q <= fd_bank;
    fd_mark_q <= fd_mark;
  end

  // bank command edge registers, gated by their own valid
  logic mx_clk;
  logic mx_valid_q;
  logic mx_dump_q;
  logic mx_bank_q;
  logic [ROW_INDEX_W-1:0] mx_row_q;
  logic [ROW_W-1:0] mx_data_q;

  mld_clock_gate mx_gate (
    .clk(clk),
    .enable(mx_valid | ~rst_n_q),
    .test_enable(scan_en),
    .gated_clk(mx_clk)
  );

  always_ff @(posedge clk) begin
    mx_valid_q <= rst_n_q & mx_valid;
  end

  always_ff @(posedge mx_clk) begin
    mx_dump_q <= mx_dump;
    mx_bank_q <= mx_bank;
    mx_row_q <= mx_row;
    mx_data_q <= mx_data;
  end

  // coefficient banks, on the edge branch
  logic [1:0][WIRES-1:0][ROW_W-1:0] coefficient_rows;
  logic [1:0][POST_TERM_W-1:0] post_term_one;
  logic [1:0][POST_TERM_W-1:0] post_term_three;

  mld_tile_banks banks (
    .clk(clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .command_valid(mx_valid_q),
    .command_dump(mx_dump_q),
    .command_bank(mx_bank_q),
    .command_row(mx_row_q),
    .command_data(mx_data_q),
    .coefficient_rows(coefficient_rows),
    .post_term_one(post_term_one),
    .post_term_three(post_term_three)
  );

  // Root gate of the datapath. A registered edge valid opens it, so a new
  // block or a bank command always reaches an idle tile, and it stays open
  // until every stage, the count update, the result and the dump have
  // drained.
  logic datapath_clk;
  logic root_enable;
  logic slots_busy;
  logic dump_busy;
  logic count_busy;
  logic [STAGES:F1] stage_valid;

  assign root_enable = ~rst_n_q | fd_valid_q | mx_valid_q | slots_busy | (|stage_valid) | count_busy | rs_valid | dump_busy | lc_valid;

  mld_clock_gate root_gate (
    .clk(clk),
    .enable(root_enable),
    .test_enable(scan_en),
    .gated_clk(datapath_clk)
  );

  // F0 slot control
  logic read_enable;
  logic [WORD_ADDR_W-1:0] read_address;
  logic [STEP_W-1:0] read_step;
  logic [SEQ_W-1:0] read_seq;
  logic read_bank;
  logic read_mark;

  mld_tile_control control (
    .clk(datapath_clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .phase(phase),
    .write_valid(fd_valid_q),
    .write_address(fd_addr_q),
    .write_start(fd_start_q),
    .write_seq(fd_seq_q),
    .write_bank(fd_bank_q),
    .write_mark(fd_mark_q),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_step(read_step),
    .read_seq(read_seq),
    .read_bank(read_bank),
    .read_mark(read_mark),
    .busy(slots_busy),
    .free(fd_free)
  );

  // vector store
  logic [VECTOR_W-1:0] read_data;

  mld_sram store (
    .clk(datapath_clk),
    .scan_en(scan_en),
    .write_enable(fd_valid_q),
    .write_address(fd_addr_q),
    .write_data(fd_data_q),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data)
  );

  // block tags travelling with the vector
  logic [STAGES:F1][STEP_W-1:0] stage_step;
  logic [STAGES:F1] stage_bank;
  logic [STAGES:F1][SEQ_W-1:0] stage_seq;
  logic [STAGES:F1] stage_mark;
  logic [WIRES-1:0] sample_nonzero;
  logic [WIRES-1:0] sample_negative;
  logic [STAGES:F3][WIRES-1:0] stage_nonzero;
  logic [STAGES:F3][WIRES-1:0] stage_negative;
  logic [WIRES-1:0][FILTER_W-1:0] filtered;
  logic [R7:R2][WIRES-1:0][FILTER_W-1:0] stage_filtered;

  always_ff @(posedge datapath_clk) begin
    stage_valid[F1] <= rst_n_q & read_enable;
    stage_step[F1] <= read_step;
    stage_bank[F1] <= read_bank;
    stage_seq[F1] <= read_seq;
    stage_mark[F1] <= read_mark;
    for (int k = F2; k <= STAGES; k++) begin
      stage_valid[k] <= rst_n_q & stage_valid[k-1];
      stage_step[k] <= stage_step[k-1];
      stage_bank[k] <= stage_bank[k-1];
      stage_seq[k] <= stage_seq[k-1];
      stage_mark[k] <= stage_mark[k-1];
    end
    stage_nonzero[F3] <= sample_nonzero;
    stage_negative[F3] <= sample_negative;
    for (int k = R1; k <= STAGES; k++) begin
      stage_nonzero[k] <= stage_nonzero[k-1];
      stage_negative[k] <= stage_negative[k-1];
    end
    stage_filtered[R2] <= filtered;
    for (int k = R3; k <= R7; k++) begin
      stage_filtered[k] <= stage_filtered[k-1];
    end
  end

  // F1 to F3 matrix filter
  mld_tile_filter filter (
    .clk(datapath_clk),
    .read_data(read_data),
    .digit_bank(stage_bank[F1]),
    .coefficient_rows(coefficient_rows),
    .sample_nonzero(sample_nonzero),
    .sample_negative(sample_negative),
    .filtered(filtered)
  );

  // R1 post-cursor cancellation
  logic [SURVIVORS-1:0][SYMBOL_W-1:0] cancel_previous;
  logic [SURVIVORS-1:0][WIRES-1:0][CANCEL_W-1:0] cancelled_d;
  logic [SURVIVORS-1:0][WIRES-1:0][CANCEL_W-1:0] cancelled;

  mld_tile_cancel cancel (
    .first_step(stage_step[R1] == '0),
    .filtered(filtered),
    .post_term_one(post_term_one[stage_bank[R1]]),
    .post_term_three(post_term_three[stage_bank[R1]]),
    .previous(cancel_previous),
    .cancelled(cancelled_d)
  );

  always_ff @(posedge datapath_clk) begin
    cancelled <= cancelled_d;
  end

  // R2 and R3 branch terms
  logic [SURVIVORS-1:0][PATH_METRIC_W-1:0] branch_metric;
  logic [SURVIVORS-1:0][15:0][BRANCH_W-2:0] inner_sum;
  logic [SURVIVORS-1:0][LEVELS-1:0][CANDIDATE_W-1:0] outer_sum;

  mld_tile_branch branch (
    .clk(datapath_clk),
    .first_step(stage_step[R3] == '0),
    .cancelled(cancelled),
    .metric(branch_metric),
    .inner_sum(inner_sum),
    .outer_sum(outer_sum)
  );

  // R4 candidates and parents
  logic [CODEWORDS-1:0][CANDIDATE_W-1:0] codeword_metric;
  logic [CODEWORDS-1:0][PARENT_W-1:0] codeword_parent;

  mld_tile_parent candidates (
    .clk(datapath_clk),
    .inner_sum(inner_sum),
    .outer_sum(outer_sum),
    .metric(codeword_metric),
    .parent(codeword_parent)
  );

  // R5 to R7 best survivors
  logic [SURVIVORS-1:0][CANDIDATE_W-1:0] best_metric;
  logic [SURVIVORS-1:0][SYMBOL_W-1:0] best_codeword;
  logic [SURVIVORS-1:0][PARENT_W-1:0] best_parent;

  mld_tile_select select (
    .clk(datapath_clk),
    .metric(codeword_metric),
    .parent(codeword_parent),
    .best_metric(best_metric),
    .best_codeword(best_codeword),
    .best_parent(best_parent)
  );

  // R7 LMS error signs
  logic [SURVIVORS-1:0][SYMBOL_W-1:0] error_previous;
  logic [SURVIVORS-1:0][WIRES-1:0][LEVELS-1:0] level_nonzero;
  logic [SURVIVORS-1:0][WIRES-1:0][LEVELS-1:0] level_negative;

  mld_tile_error error (
    .clk(datapath_clk),
    .first_step(stage_step[R7] == '0),
    .filtered(stage_filtered[R7]),
    .post_term_one(post_term_one[stage_bank[R7]]),
    .post_term_three(post_term_three[stage_bank[R7]]),
    .previous(error_previous),
    .error_nonzero(level_nonzero),
    .error_negative(level_negative)
  );

  // R8 survivor state and result
  mld_tile_survivors survivors (
    .clk(datapath_clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .phase(phase),
    .cancel_previous(cancel_previous),
    .branch_metric(branch_metric),
    .error_previous(error_previous),
    .coming_step(stage_step[R7]),
    .update_valid(stage_valid[R8]),
    .update_step(stage_step[R8]),
    .update_seq(stage_seq[R8]),
    .update_mark(stage_mark[R8]),
    .best_metric(best_metric),
    .best_codeword(best_codeword),
    .best_parent(best_parent),
    .result_valid(rs_valid),
    .result_seq(rs_seq),
    .result_mark(rs_mark),
    .result_data(rs_data)
  );

  // R8 LMS counts and dump
  logic count_step;

  assign count_step = stage_valid[R8] & (stage_step[R8] >= FIRST_DECIDED) & (stage_step[R8] <= LAST_DECIDED);

  mld_tile_counts counts (
    .clk(datapath_clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .step_valid(count_step),
    .step_bank(stage_bank[R8]),
    .level_nonzero(level_nonzero),
    .level_negative(level_negative),
    .best_codeword(best_codeword[0]),
    .best_parent(best_parent[0]),
    .sample_nonzero(stage_nonzero[R8]),
    .sample_negative(stage_negative[R8]),
    .dump_start(mx_valid_q & mx_dump_q),
    .dump_request_bank(mx_bank_q),
    .update_valid(count_busy),
    .dump_busy(dump_busy),
    .lc_valid(lc_valid),
    .lc_row(lc_row),
    .lc_data(lc_data)
  );

  // Assertions wait for a reset of 16 cycles, because flops start in any state.
  bit [3:0] reset_age = '0;
  bit reset_done = 1'b0;

  always @(posedge clk) begin
    if (rst_n_q) begin
      reset_age <= '0;
    end else if (reset_age != 4'd15) begin
      reset_age <= reset_age + 1'b1;
    end else begin
      reset_done <= 1'b1;
    end
  end

  // A bank is only rewritten while no vector in flight uses it.
  always_ff @(posedge clk) begin
    if (reset_done && rst_n_q && mx_valid_q && !mx_dump_q) begin
      for (int k = F1; k <= STAGES; k++) begin
        assert (!(stage_valid[k] && stage_bank[k] == mx_bank_q));
      end
    end
  end

  // Each slot's steps reach R8 in order, and a result carries the sequence
  // number that its block was started with. These registers feed only the
  // assertions.
  logic [SLOT_W-1:0] update_slot;
  logic [SLOTS-1:0][STEP_W-1:0] expected_step;
  logic [2*SLOTS-1:0][SEQ_W-1:0] started_seq;
  logic [SLOT_W-1:0] start_slot;
  logic [SLOTS-1:0] start_index;
  logic [SLOTS-1:0] result_index;
  logic result_load;

  assign update_slot = phase - SLOT_W'(11);
  assign start_slot = fd_addr_q[WORD_ADDR_W-1:STEP_W];
  assign result_load = stage_valid[R8] && stage_step[R8] == STEP_W'(BLOCK_STEPS - 1);

  always_ff @(posedge datapath_clk) begin
    if (!rst_n_q) begin
      expected_step <= '0;
      start_index <= '0;
      result_index <= '0;
    end else begin
      if (fd_valid_q && fd_start_q) begin
        started_seq[{start_slot, start_index[start_slot]}] <= fd_seq_q;
        start_index[start_slot] <= ~start_index[start_slot];
      end
      if (stage_valid[R8]) begin
        assert (!reset_done || stage_step[R8] == expected_step[update_slot]);
        expected_step[update_slot] <= stage_step[R8] + 1'b1;
      end
      if (result_load) begin
        assert (!reset_done || stage_seq[R8] == started_seq[{update_slot, result_index[update_slot]}]);
        result_index[update_slot] <= ~result_index[update_slot];
      end
    end
  end

endmodule
