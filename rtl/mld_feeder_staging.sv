// Staging bank of one tile, drained into the tile SRAM one word per cycle in step order.
// Every word is loaded from a fixed input lane, so the bank has no input mux. The head
// (steps 0 to 7) loads in the cycle after the accepting valid cycle, the middle (8 to 13)
// after the next valid cycle and the tail (14, 15) after the one following it.
// The feeder registers the strobes and their data, and the drain flag is a register too,
// so every clock gate here is enabled straight from flops.
module mld_feeder_staging
  import mld_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // loads from the feeder
  input  logic [LANES*VECTOR_W-1:0] lanes,
  input  logic [2*VECTOR_W-1:0] warmup,
  input  logic load_head,
  input  logic load_middle,
  input  logic load_tail,
  input  logic pad,
  input  logic [SEQ_W-1:0] block_seq,
  input  logic block_bank,
  input  logic block_mark,
  output logic ready,

  // tile write port
  output logic fd_valid,
  output logic [WORD_ADDR_W-1:0] fd_addr,
  output logic [VECTOR_W-1:0] fd_data,
  output logic fd_start,
  output logic [SEQ_W-1:0] fd_seq,
  output logic fd_bank,
  output logic fd_mark,
  input  logic [SLOTS-1:0] fd_free
);

  logic [7:0][VECTOR_W-1:0] head;
  logic [5:0][VECTOR_W-1:0] middle;
  logic [1:0][VECTOR_W-1:0] tail;
  logic [BLOCK_STEPS-1:0][VECTOR_W-1:0] words;
  logic [SEQ_W-1:0] seq;
  logic bank;
  logic mark;
  logic [BLOCK_STEPS-1:0] full;
  logic [BLOCK_STEPS-1:0] full_next;
  logic [BLOCK_STEPS-1:0] loaded;
  logic [BLOCK_STEPS-1:0] drained;
  logic [STEP_W-1:0] step;
  logic [STEP_W-1:0] step_next;
  logic padding;
  logic padding_next;
  logic [SLOT_W-1:0] next_slot;
  logic [SLOT_W-1:0] drain_slot;
  logic [SLOTS-1:0] free;
  logic word_full;
  logic drain;
  logic drain_next;
  logic last_word;
  logic active;
  logic head_clk;
  logic middle_clk;
  logic tail_clk;
  logic state_clk;
  logic drain_clk;

  // word stores
  mld_clock_gate head_gate (
    .clk(clk),
    .enable(load_head | !rst_n),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head[1:0] <= warmup;
    head[7:2] <= lanes;
    seq <= block_seq;
    bank <= block_bank;
    mark <= block_mark;
  end

  mld_clock_gate middle_gate (
    .clk(clk),
    .enable(load_middle | !rst_n),
    .test_enable(scan_en),
    .gated_clk(middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    middle <= lanes;
  end

  mld_clock_gate tail_gate (
    .clk(clk),
    .enable(load_tail | !rst_n),
    .test_enable(scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail <= lanes[2*VECTOR_W-1:0];
  end

  assign words = {tail, middle, head};

  // drain, zero words past the loaded ones once the burst has ended
  // The drain flag is registered as full[step] | padding of the next state, because it
  // enables two clock gates and must not come through the 16:1 select.
  assign word_full = full[step];
  assign last_word = step == STEP_W'(BLOCK_STEPS - 1);
  assign loaded = {{2{load_tail}}, {6{load_middle}}, {8{load_head}}};
  assign drained = drain ? BLOCK_STEPS'(1) << step : '0;
  assign active = load_head | load_middle | load_tail | pad | drain;

  assign full_next = loaded | (full & ~drained);
  assign padding_next = pad | (padding & !(drain & last_word));
  assign step_next = drain ? step + 4'd1 : step;
  assign drain_next = full_next[step_next] | padding_next;

  mld_clock_gate state_gate (
    .clk(clk),
    .enable(active | !rst_n),
    .test_enable(scan_en),
    .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      full <= '0;
      step <= '0;
      padding <= 1'b0;
      drain <= 1'b0;
      next_slot <= '0;
      drain_slot <= '0;
    end else begin
      full <= full_next;
      padding <= padding_next;
      drain <= drain_next;
      step <= step_next;
      if (load_head) begin
        next_slot <= next_slot + 3'd1;
      end
      if (drain & last_word) begin
        drain_slot <= drain_slot + 3'd1;
      end
    end
  end

  // tile write register
  mld_clock_gate drain_gate (
    .clk(clk),
    .enable(drain | !rst_n),
    .test_enable(scan_en),
    .gated_clk(drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    fd_addr <= {drain_slot, step};
    fd_data <= word_full ? words[step] : '0;
    fd_start <= step == 4'd0;
    fd_seq <= seq;
    fd_bank <= bank;
    fd_mark <= mark;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fd_valid <= 1'b0;
    end else begin
      fd_valid <= drain;
    end
  end

  // slot state from the tile, registered at this end
  // We leave these flops ungated, because a gate here would take its enable from a
  // compare with the tile's port at the far end of the strip.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '0;
    end else begin
      free <= fd_free;
    end
  end

  // A new head may load once the previous block has drained steps 0 to 13.
  // Its last two words then drain before this block's tail can arrive.
  // The feeder decides a cycle before the head strobe arrives here, so the rule is applied
  // to the state after this cycle's drain and loads. Blocks are then taken and dropped in
  // the same cycles as if the bank loaded straight from the decision.
  assign ready = !full_next[0] & ((step_next == 4'd0) | (step_next >= 4'd14)) & free[next_slot];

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

  always @(posedge clk) begin
    if (reset_done && rst_n) begin
      assert ((loaded & full & ~drained) == '0);
      assert (!(load_head & (full[0] | ((step != 4'd0) & (step < 4'd14)))));
      assert (!(pad & padding));
      assert (drain == (full[step] | padding));
    end
  end

endmodule
