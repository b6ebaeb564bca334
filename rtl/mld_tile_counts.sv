// LMS sign counts and the bank dump.
// At a decided step every counter of the block's bank moves by the sign of
// the error of the best codeword's parent times the sign of the raw sample.
// R8 picks the error signs and registers them, and the counters move in the
// cycle after, which lies outside the recursion. One adder per counter serves
// both banks, and a bank's counters are clocked only when that bank is
// counted into. A dump does not write the counters: it marks each row it
// sends as cleared, a cleared row reads as zero, and the next update of the
// bank writes every row from that zero.
module mld_tile_counts
  import mld_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic step_valid,
  input  logic step_bank,
  input  logic [SURVIVORS-1:0][WIRES-1:0][LEVELS-1:0] level_nonzero,
  input  logic [SURVIVORS-1:0][WIRES-1:0][LEVELS-1:0] level_negative,
  input  logic [SYMBOL_W-1:0] best_codeword,
  input  logic [PARENT_W-1:0] best_parent,
  input  logic [WIRES-1:0] sample_nonzero,
  input  logic [WIRES-1:0] sample_negative,
  input  logic dump_start,
  input  logic dump_request_bank,
  output logic update_valid,
  output logic dump_busy,
  output logic lc_valid,
  output logic [ROW_INDEX_W-1:0] lc_row,
  output logic [COUNT_ROW_W-1:0] lc_data
);

  localparam logic [ROW_INDEX_W-1:0] LAST_ROW = ROW_INDEX_W'(WIRES - 1);
  localparam logic signed [COUNT_W-1:0] COUNT_MAX = {1'b0, {(COUNT_W - 1){1'b1}}};
  localparam logic signed [COUNT_W-1:0] COUNT_MIN = {1'b1, {(COUNT_W - 1){1'b0}}};

  logic [1:0][WIRES-1:0][COUNT_ROW_W-1:0] count;
  logic [1:0][WIRES-1:0] cleared;
  logic [WIRES-1:0][COUNT_ROW_W-1:0] sum;

  logic dump_bank;
  logic [ROW_INDEX_W-1:0] dump_row;
  logic sending;
  logic sending_bank;
  logic [ROW_INDEX_W-1:0] sending_row;

  assign sending = dump_start | dump_busy;
  assign sending_bank = dump_busy ? dump_bank : dump_request_bank;
  assign sending_row = dump_busy ? dump_row : '0;

  // R8 error sign per wire, from the parent's signs at the best codeword's
  // level
  logic [WIRES-1:0] error_nonzero_d;
  logic [WIRES-1:0] error_negative_d;
  logic [WIRES-1:0] error_nonzero;
  logic [WIRES-1:0] error_negative;
  logic [WIRES-1:0] product_nonzero;
  logic [WIRES-1:0] product_negative;
  logic update_bank;

  for (genvar i = 0; i < WIRES; i++) begin : error
    logic [1:0] index;
    logic [SURVIVORS-1:0] nonzero;
    logic [SURVIVORS-1:0] negative;

    assign index = level_index(best_codeword, i);

    for (genvar s = 0; s < SURVIVORS; s++) begin : survivor
      assign nonzero[s] = level_nonzero[s][i][index];
      assign negative[s] = level_negative[s][i][index];
    end

    logic parent_nonzero;
    logic parent_negative;

    always_comb begin
      parent_nonzero = 1'b0;
      parent_negative = 1'b0;
      for (int s = 0; s < SURVIVORS; s++) begin
        if (best_parent == PARENT_W'(s)) begin
          parent_nonzero = nonzero[s];
          parent_negative = negative[s];
        end
      end
    end

    assign error_nonzero_d[i] = parent_nonzero;
    assign error_negative_d[i] = parent_negative;
  end

  // No step is counted while the reset is held, so the counters load zero.
  always_ff @(posedge clk) begin
    update_valid <= rst_n & step_valid;
    update_bank <= step_bank;
    error_nonzero <= error_nonzero_d & {WIRES{rst_n & step_valid}};
    error_negative <= error_negative_d;
    product_nonzero <= sample_nonzero;
    product_negative <= sample_negative;
  end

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

  // one adder per counter, fed from the vector's bank
  for (genvar i = 0; i < WIRES; i++) begin : row
    logic [COUNT_ROW_W-1:0] current_row;
    logic use_bank_zero;
    logic use_bank_one;

    assign use_bank_zero = ~update_bank & ~cleared[0][i];
    assign use_bank_one = update_bank & ~cleared[1][i];
    assign current_row = ({COUNT_ROW_W{use_bank_zero}} & count[0][i]) | ({COUNT_ROW_W{use_bank_one}} & count[1][i]);

    for (genvar j = 0; j < WIRES; j++) begin : column
      logic up;
      logic down;
      logic [COUNT_W-1:0] current;

      assign up = error_nonzero[i] & product_nonzero[j] & ~(error_negative[i] ^ product_negative[j]);
      assign down = error_nonzero[i] & product_nonzero[j] & (error_negative[i] ^ product_negative[j]);
      assign current = current_row[j*COUNT_W +: COUNT_W];
      // The carries of +1 and -1 depend on the count alone, so the late error
      // sign only picks between them at the end.
      logic [COUNT_W-1:0] ones_below;
      logic [COUNT_W-1:0] zeros_below;
      assign ones_below[0] = 1'b1;
      assign zeros_below[0] = 1'b1;
      for (genvar k = 1; k < COUNT_W; k++) begin : carry
        assign ones_below[k] = ones_below[k-1] & current[k-1];
        assign zeros_below[k] = zeros_below[k-1] & ~current[k-1];
      end
      assign sum[i][j*COUNT_W +: COUNT_W] = current ^ (({COUNT_W{up}} & ones_below) | ({COUNT_W{down}} & zeros_below));

      always_ff @(posedge clk) begin
        if (reset_done && rst_n && update_valid) begin
          assert (!(up && signed'(current) == COUNT_MAX) && !(down && signed'(current) == COUNT_MIN));
        end
      end
    end
  end

  // counter banks, clocked only by their own updates
  for (genvar b = 0; b < 2; b++) begin : bank
    logic bank_clk;
    logic [WIRES-1:0][COUNT_ROW_W-1:0] counters;

    mld_clock_gate gate (
      .clk(clk),
      .enable((update_valid & (update_bank == 1'(b))) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      counters <= sum;
    end

    assign count[b] = counters;
  end

  // Cleared rows, set by the dump and by the reset and released by the next
  // update of the bank. A row being sent reads as zero once cleared.
  logic [2*WIRES-1:0][COUNT_ROW_W-1:0] sent_part;

  for (genvar b = 0; b < 2; b++) begin : bank_row
    for (genvar i = 0; i < WIRES; i++) begin : row_state
      logic selected;
      assign selected = sending & (sending_bank == 1'(b)) & (sending_row == ROW_INDEX_W'(i));

      always_ff @(posedge clk) begin
        if (!rst_n || selected) begin
          cleared[b][i] <= 1'b1;
        end else if (update_valid && update_bank == 1'(b)) begin
          cleared[b][i] <= 1'b0;
        end
      end

      assign sent_part[b*WIRES+i] = (selected & ~cleared[b][i]) ? count[b][i] : '0;
    end
  end

  // dump sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_busy <= 1'b0;
      dump_row <= '0;
      dump_bank <= 1'b0;
    end else if (dump_start) begin
      dump_busy <= 1'b1;
      dump_row <= ROW_INDEX_W'(1);
      dump_bank <= dump_request_bank;
    end else if (dump_busy) begin
      dump_row <= dump_row + 1'b1;
      dump_busy <= dump_row != LAST_ROW;
    end
  end

  logic [COUNT_ROW_W-1:0] sent_row;

  always_comb begin
    sent_row = '0;
    for (int k = 0; k < 2 * WIRES; k++) begin
      sent_row = sent_row | sent_part[k];
    end
  end

  logic lc_clk;

  mld_clock_gate lc_gate (
    .clk(clk),
    .enable(sending | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(lc_clk)
  );

  always_ff @(posedge lc_clk) begin
    lc_row <= sending_row;
    lc_data <= sent_row;
  end

  always_ff @(posedge clk) begin
    lc_valid <= rst_n & sending;
  end

  // a bank is never counted into while it is dumped, and dumps never overlap
  always_ff @(posedge clk) begin
    if (reset_done && rst_n) begin
      assert (!(update_valid && sending && update_bank == sending_bank));
      assert (!(dump_start && dump_busy));
    end
  end

endmodule
