// Survivor state store and stage R8.
// Each slot keeps, for every survivor, its previous codeword, its normalized
// path metric (survivor 0 is always at 0 and is not stored) and its path of
// decisions by register exchange. The recursion reads the previous codewords
// in R1 and R7 and the metrics in R2 (registered for R3), and R8 reads the
// paths of the parents
// and writes the whole slot in one cycle. No other step of a slot can fall
// between its R1 and its R8, so no read needs a bypass.
module mld_tile_survivors
  import mld_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [SLOT_W-1:0] phase,
  output logic [SURVIVORS-1:0][SYMBOL_W-1:0] cancel_previous,
  output logic [SURVIVORS-1:0][PATH_METRIC_W-1:0] branch_metric,
  output logic [SURVIVORS-1:0][SYMBOL_W-1:0] error_previous,
  input  logic [STEP_W-1:0] coming_step,
  input  logic update_valid,
  input  logic [STEP_W-1:0] update_step,
  input  logic [SEQ_W-1:0] update_seq,
  input  logic update_mark,
  input  logic [SURVIVORS-1:0][CANDIDATE_W-1:0] best_metric,
  input  logic [SURVIVORS-1:0][SYMBOL_W-1:0] best_codeword,
  input  logic [SURVIVORS-1:0][PARENT_W-1:0] best_parent,
  output logic result_valid,
  output logic [SEQ_W-1:0] result_seq,
  output logic result_mark,
  output logic [RESULT_W-1:0] result_data
);

  localparam logic [STEP_W-1:0] FIRST_DECIDED = STEP_W'(2);
  localparam logic [STEP_W-1:0] LAST_STEP = STEP_W'(BLOCK_STEPS - 1);

  // slot in each stage, counted back from the slot in F0
  logic [SLOT_W-1:0] cancel_slot;
  logic [SLOT_W-1:0] error_slot;
  logic [SLOT_W-1:0] update_slot;

  assign cancel_slot = phase - SLOT_W'(4);
  assign error_slot = phase - SLOT_W'(10);
  assign update_slot = phase - SLOT_W'(11);

  logic [SLOTS-1:0][SURVIVORS-1:0][SYMBOL_W-1:0] previous;
  logic [SLOTS-1:0][SURVIVORS-1:0][RESULT_W-1:0] path;

  logic [SURVIVORS-1:0][SYMBOL_W-1:0] previous_d;
  logic [SURVIVORS-1:0][RESULT_W-1:0] path_d;
  logic [SURVIVORS-1:0][RESULT_W-1:0] update_paths;
  logic [SLOTS-1:0] slot_clk;

  // The step in R7 is decoded a cycle ahead, so R8 starts from registers
  // when it places the decision.
  logic first_step;
  logic [DECIDED-1:0] insert;

  always_ff @(posedge clk) begin
    first_step <= coming_step == '0;
    for (int p = 0; p < DECIDED; p++) begin
      insert[p] <= coming_step == STEP_W'(p) + FIRST_DECIDED;
    end
  end

  assign update_paths = path[update_slot];
  assign cancel_previous = previous[cancel_slot];
  assign error_previous = previous[error_slot];

  // R8 new state, forced to zero while the reset is held
  for (genvar k = 0; k < SURVIVORS; k++) begin : survivor
    logic [PARENT_W-1:0] parent;
    logic [SYMBOL_W-1:0] codeword;
    logic [RESULT_W-1:0] parent_path;
    logic [RESULT_W-1:0] extended_path;

    assign parent = best_parent[k];
    assign codeword = best_codeword[k];

    always_comb begin
      parent_path = '0;
      for (int s = 0; s < SURVIVORS; s++) begin
        if (parent == PARENT_W'(s)) begin
          parent_path = update_paths[s];
        end
      end
      if (first_step) begin
        parent_path = '0;
      end
    end

    always_comb begin
      extended_path = parent_path;
      for (int p = 0; p < DECIDED; p++) begin
        if (insert[p]) begin
          extended_path[p*SYMBOL_W +: SYMBOL_W] = codeword;
        end
      end
    end

    assign previous_d[k] = rst_n ? codeword : '0;
    assign path_d[k] = rst_n ? extended_path : '0;
  end

  // per-slot store, clocked only by its own update
  for (genvar s = 0; s < SLOTS; s++) begin : slot
    mld_clock_gate gate (
      .clk(clk),
      .enable((update_valid & (update_slot == SLOT_W'(s))) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(slot_clk[s])
    );

    logic [SURVIVORS-1:0][SYMBOL_W-1:0] slot_previous;
    logic [SURVIVORS-1:0][RESULT_W-1:0] slot_path;

    always_ff @(posedge slot_clk[s]) begin
      slot_previous <= previous_d;
      slot_path <= path_d;
    end

    assign previous[s] = slot_previous;
    assign path[s] = slot_path;
  end

  // metrics relative to survivor 0, limited to 12 bits
  if (SURVIVORS > 1) begin : metrics
    logic [SLOT_W-1:0] metric_slot;
    logic [SURVIVORS-1:1][PATH_METRIC_W-1:0] metric_read;
    logic [SLOTS-1:0][SURVIVORS-1:1][PATH_METRIC_W-1:0] metric;
    logic [SURVIVORS-1:1][PATH_METRIC_W-1:0] metric_d;

    for (genvar k = 1; k < SURVIVORS; k++) begin : survivor
      logic [CANDIDATE_W-1:0] excess;
      assign excess = best_metric[k] - best_metric[0];
      assign metric_d[k] = !rst_n ? '0 : (excess[CANDIDATE_W-1] ? '1 : excess[PATH_METRIC_W-1:0]);
    end

    for (genvar s = 0; s < SLOTS; s++) begin : slot
      logic [SURVIVORS-1:1][PATH_METRIC_W-1:0] slot_metric;
      always_ff @(posedge slot_clk[s]) begin
        slot_metric <= metric_d;
      end
      assign metric[s] = slot_metric;
    end

    // read a stage early, so R3 starts from a register
    assign metric_slot = phase - SLOT_W'(5);

    always_ff @(posedge clk) begin
      metric_read <= metric[metric_slot];
    end

    assign branch_metric = {metric_read, PATH_METRIC_W'(0)};
  end else begin : single
    logic [CANDIDATE_W-1:0] unused_metric;
    assign unused_metric = best_metric[0];
    assign branch_metric = '0;
  end

  // result after step 15
  logic result_load;
  logic result_clk;

  assign result_load = update_valid & (update_step == LAST_STEP);

  mld_clock_gate result_gate (
    .clk(clk),
    .enable(result_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= path_d[0];
    result_seq <= rst_n ? update_seq : '0;
    result_mark <= rst_n & update_mark;
  end

  always_ff @(posedge clk) begin
    result_valid <= rst_n & result_load;
  end

  // survivors stay sorted, so the excess over survivor 0 is never negative
  // Assertions wait for a reset of 16 cycles, because flops start in any state.
  bit [3:0] reset_age = '0;
  bit reset_done = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      reset_age <= '0;
    end else if (reset_age != 4'd15) begin
      reset_age <= reset_age + 1'b1;
    end else begin
      reset_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_done && rst_n && update_valid) begin
      for (int k = 1; k < SURVIVORS; k++) begin
        assert (best_metric[k] >= best_metric[0]);
      end
    end
  end

endmodule
