// Slot control and stage F0.
// Every slot holds two entries, the block being read (current) and the block
// being written behind it (next), each with its own write count. In cycle t
// slot t mod 8 is visited, and its current block issues the read of its next
// step once the feeder has written that word. The read of step 15 retires the
// current entry and promotes the next one in the same cycle.
module mld_tile_control
  import mld_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [SLOT_W-1:0] phase,
  input  logic write_valid,
  input  logic [WORD_ADDR_W-1:0] write_address,
  input  logic write_start,
  input  logic [SEQ_W-1:0] write_seq,
  input  logic write_bank,
  input  logic write_mark,
  output logic read_enable,
  output logic [WORD_ADDR_W-1:0] read_address,
  output logic [STEP_W-1:0] read_step,
  output logic [SEQ_W-1:0] read_seq,
  output logic read_bank,
  output logic read_mark,
  output logic busy,
  output logic [SLOTS-1:0] free
);

  localparam logic [STEP_W-1:0] LAST_STEP = STEP_W'(BLOCK_STEPS - 1);
  localparam logic [WRITE_COUNT_W-1:0] FULL_COUNT = WRITE_COUNT_W'(BLOCK_STEPS);

  logic [SLOTS-1:0] current_valid;
  logic [SLOTS-1:0][STEP_W-1:0] current_step;
  logic [SLOTS-1:0][SEQ_W-1:0] current_seq;
  logic [SLOTS-1:0] current_bank;
  logic [SLOTS-1:0] current_mark;
  logic [SLOTS-1:0] free_d;

  logic [STEP_W-1:0] write_step;
  logic [SLOT_W-1:0] write_slot;

  assign write_slot = write_address[WORD_ADDR_W-1:STEP_W];
  assign write_step = write_address[STEP_W-1:0];

  // F0 read of the visited slot, each slot judging its own step
  logic [SLOTS-1:0] slot_issue;

  assign read_step = current_step[phase];
  assign read_enable = |slot_issue;
  assign read_address = {phase, read_step};
  assign read_seq = current_seq[phase];
  assign read_bank = current_bank[phase];
  assign read_mark = current_mark[phase];

  assign busy = |current_valid;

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

  for (genvar s = 0; s < SLOTS; s++) begin : slot
    logic visit;
    logic issue;
    logic last_read;
    logic write;
    logic slot_clk;

    logic current_valid_d;
    logic [WRITE_COUNT_W-1:0] current_count_d;
    logic [STEP_W-1:0] current_step_d;
    logic [SEQ_W-1:0] current_seq_d;
    logic current_bank_d;
    logic current_mark_d;
    logic next_valid_d;
    logic [WRITE_COUNT_W-1:0] next_count_d;
    logic [SEQ_W-1:0] next_seq_d;
    logic next_bank_d;
    logic next_mark_d;

    logic current_valid_q;
    logic [WRITE_COUNT_W-1:0] current_count_q;
    logic [STEP_W-1:0] current_step_q;
    logic [SEQ_W-1:0] current_seq_q;
    logic current_bank_q;
    logic current_mark_q;
    logic next_valid_q;
    logic [WRITE_COUNT_W-1:0] next_count_q;
    logic [SEQ_W-1:0] next_seq_q;
    logic next_bank_q;
    logic next_mark_q;

    assign visit = phase == SLOT_W'(s);
    assign issue = visit & current_valid_q & (current_count_q > {1'b0, current_step_q});
    assign slot_issue[s] = issue;
    assign last_read = issue & (current_step_q == LAST_STEP);
    assign write = write_valid & (write_slot == SLOT_W'(s));

    mld_clock_gate gate (
      .clk(clk),
      .enable((visit & current_valid_q) | write | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_comb begin
      current_valid_d = current_valid_q;
      current_count_d = current_count_q;
      current_step_d = current_step_q;
      current_seq_d = current_seq_q;
      current_bank_d = current_bank_q;
      current_mark_d = current_mark_q;
      next_valid_d = next_valid_q;
      next_count_d = next_count_q;
      next_seq_d = next_seq_q;
      next_bank_d = next_bank_q;
      next_mark_d = next_mark_q;

      // read, the step wraps to 0 after the last one
      if (issue) begin
        current_step_d = current_step_q + 1'b1;
      end

      // promotion
      if (last_read) begin
        current_valid_d = next_valid_q;
        current_count_d = next_count_q;
        current_seq_d = next_seq_q;
        current_bank_d = next_bank_q;
        current_mark_d = next_mark_q;
        next_valid_d = 1'b0;
        next_count_d = '0;
      end

      // write, a new block goes to the current entry when that is free
      if (write && write_start) begin
        if (current_valid_d) begin
          next_valid_d = 1'b1;
          next_count_d = WRITE_COUNT_W'(1);
          next_seq_d = write_seq;
          next_bank_d = write_bank;
          next_mark_d = write_mark;
        end else begin
          current_valid_d = 1'b1;
          current_count_d = WRITE_COUNT_W'(1);
          current_seq_d = write_seq;
          current_bank_d = write_bank;
          current_mark_d = write_mark;
        end
      end else if (write) begin
        if (next_valid_d) begin
          next_count_d = next_count_d + 1'b1;
        end else begin
          current_count_d = current_count_d + 1'b1;
        end
      end

      if (!rst_n) begin
        current_valid_d = 1'b0;
        current_count_d = '0;
        current_step_d = '0;
        next_valid_d = 1'b0;
        next_count_d = '0;
      end
    end

    always_ff @(posedge slot_clk) begin
      current_valid_q <= current_valid_d;
      current_count_q <= current_count_d;
      current_step_q <= current_step_d;
      current_seq_q <= current_seq_d;
      current_bank_q <= current_bank_d;
      current_mark_q <= current_mark_d;
      next_valid_q <= next_valid_d;
      next_count_q <= next_count_d;
      next_seq_q <= next_seq_d;
      next_bank_q <= next_bank_d;
      next_mark_q <= next_mark_d;
    end

    assign current_valid[s] = current_valid_q;
    assign current_step[s] = current_step_q;
    assign current_seq[s] = current_seq_q;
    assign current_bank[s] = current_bank_q;
    assign current_mark[s] = current_mark_q;

    assign free_d[s] = ~next_valid_d;

    // feeder protocol and store hazards
    always_ff @(posedge clk) begin
      if (reset_done && rst_n) begin
        if (write && write_start) begin
          assert (write_step == '0);
          assert (!(current_valid_q && next_valid_q && !last_read));
        end
        if (write && !write_start) begin
          assert (next_valid_q ? (write_step == next_count_q[STEP_W-1:0]) : (current_valid_q && write_step == current_count_q[STEP_W-1:0]));
          assert ((next_valid_q ? next_count_q : current_count_q) < FULL_COUNT);
        end
        // A word of a newer block may only replace one the current block has read.
        if (write && current_valid_q && (write_start || next_valid_q)) begin
          assert (write_step < current_step_q);
        end
        assert (current_valid_q || (current_step_q == '0 && !next_valid_q));
      end
    end
  end

  always_ff @(posedge clk) begin
    free <= free_d;
  end

endmodule
