// Feeder: cuts the sample stream into 16-vector blocks and stages them for the tiles.
// The even valid cycles of a burst accept a block and finish the previous one's tail,
// and the odd ones load the open block's middle and hold the next warm-up pair.
// Blocks go round-robin over TILE_EN, are counted into epochs, and the open block is
// padded to its tail when the burst ends. The staging loads are registered, so every
// bank loads one cycle after the decision, and no staging clock gate sees the accept logic.
module mld_feeder
  import mld_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // samples
  input  logic smp_valid,
  input  logic [LANES*VECTOR_W-1:0] smp_data,

  // settings and combiner
  input  logic enable,
  input  logic load_busy,
  input  logic [TILES-1:0] tile_enable,
  input  logic [3:0] epoch_length,
  input  logic [5:0] idle_gap,
  input  logic epoch_restart,
  input  logic [1:0] bank_ready_set,

  // events, registered
  output logic block_accepted,
  output logic [SEQ_W-1:0] accepted_seq,
  output logic block_dropped,
  output logic overrun,
  output logic bank_late,
  output logic half_valid,
  output logic [SEQ_W-1:0] half_seq,
  output logic [SEQ_W-1:0] next_seq,
  output logic busy,

  // tile write ports
  output logic [TILES-1:0] fd_valid,
  output logic [TILES-1:0][WORD_ADDR_W-1:0] fd_addr,
  output logic [TILES-1:0][VECTOR_W-1:0] fd_data,
  output logic [TILES-1:0] fd_start,
  output logic [TILES-1:0][SEQ_W-1:0] fd_seq,
  output logic [TILES-1:0] fd_bank,
  output logic [TILES-1:0] fd_mark,
  input  logic [TILES-1:0][SLOTS-1:0] fd_free
);

  localparam int TILE_W = 3;
  localparam int EPOCH_W = 12;

  logic take;
  logic valid;
  logic [LANES*VECTOR_W-1:0] lanes;
  logic [LANES*VECTOR_W-1:0] load_lanes;
  logic burst_open;
  logic odd;
  logic [5:0] gap;
  logic [5:0] gap_next;
  logic even_cycle;
  logic odd_cycle;
  logic burst_end;
  logic [TILE_W-1:0] last_tile;
  logic [TILE_W-1:0] following;
  logic [TILE_W-1:0] candidate;
  logic candidate_valid;
  logic [TILES-1:0] ready;
  logic tile_ready;
  logic bank_ok;
  logic accept;
  logic open_valid;
  logic open_half;
  logic [TILE_W-1:0] open_tile;
  logic [SEQ_W-1:0] open_seq;
  logic open_bank;
  logic open_mark;
  logic held_valid;
  logic warmup_valid;
  logic [2*VECTOR_W-1:0] held;
  logic [2*VECTOR_W-1:0] warmup;
  logic [SEQ_W-1:0] seq;
  logic [EPOCH_W-1:0] epoch_count;
  logic [EPOCH_W-1:0] epoch_mask;
  logic [3:0] epoch_shift;
  logic epoch_bank;
  logic [1:0] bank_ready;
  logic mark;
  logic [1:0] bank_used;
  logic input_clk;
  logic load_clk;
  logic held_clk;
  logic open_clk;

  // input register
  // The gate opens on smp_valid alone to keep the north strip's enable and load_busy
  // off its enable path. The valid flag below still qualifies every use of the lanes.
  assign take = smp_valid & enable & !load_busy;

  mld_clock_gate input_gate (
    .clk(clk),
    .enable(smp_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    lanes <= smp_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= take;
    end
  end

  // burst tracking
  assign odd_cycle = valid & burst_open & odd;
  assign even_cycle = valid & !odd_cycle;
  assign gap_next = gap + 6'd1;
  assign burst_end = burst_open & !valid & (gap_next >= idle_gap);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_open <= 1'b0;
      odd <= 1'b0;
      gap <= '0;
    end else if (valid) begin
      burst_open <= 1'b1;
      odd <= even_cycle;
      gap <= '0;
    end else if (burst_end) begin
      burst_open <= 1'b0;
    end else if (burst_open) begin
      gap <= gap_next;
    end
  end

  // round-robin choice, one cycle ahead of the next even cycle
  always_comb begin
    following = last_tile;
    for (int k = TILES; k >= 1; k--) begin
      if (tile_enable[TILE_W'(last_tile + TILE_W'(k))]) begin
        following = TILE_W'(last_tile + TILE_W'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_tile <= TILE_W'(TILES - 1);
      candidate <= '0;
      candidate_valid <= 1'b0;
    end else begin
      candidate <= following;
      candidate_valid <= |tile_enable;
      if (even_cycle & candidate_valid) begin
        last_tile <= candidate;
      end
    end
  end

  // acceptance
  assign tile_ready = ready[candidate];
  assign bank_ok = bank_ready[epoch_bank];
  assign accept = even_cycle & candidate_valid & tile_ready & bank_ok;

  // load register, the lanes one cycle behind for the staging banks
  mld_clock_gate load_gate (
    .clk(clk),
    .enable(valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_lanes <= lanes;
  end

  // open block, waiting for its middle and tail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      open_half <= 1'b0;
    end else if (even_cycle) begin
      open_valid <= accept;
      open_half <= 1'b0;
    end else if (odd_cycle) begin
      open_half <= 1'b1;
    end else if (burst_end) begin
      open_valid <= 1'b0;
    end
  end

  // Every even cycle loads the choice, so the gate needs no accept. The fields are
  // used only while open_valid is set, and they are also the head's registered fields.
  mld_clock_gate open_gate (
    .clk(clk),
    .enable(even_cycle | !rst_n),
    .test_enable(scan_en),
    .gated_clk(open_clk)
  );

  always_ff @(posedge open_clk) begin
    open_tile <= candidate;
    open_seq <= seq;
    open_bank <= epoch_bank;
    open_mark <= mark;
  end

  // warm-up pair of the next block
  mld_clock_gate held_gate (
    .clk(clk),
    .enable(odd_cycle | !rst_n),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= lanes[LANES*VECTOR_W-1:(LANES-2)*VECTOR_W];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      warmup_valid <= 1'b0;
    end else begin
      warmup_valid <= held_valid;
      if (odd_cycle) begin
        held_valid <= 1'b1;
      end else if (even_cycle | burst_end) begin
        held_valid <= 1'b0;
      end
    end
  end

  // The head loads the cycle after an even cycle, when held has not moved. The first
  // block of a burst has zero warm-up vectors.
  assign warmup = warmup_valid ? held : '0;

  // sequence numbers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq <= '0;
    end else if (accept) begin
      seq <= seq + 7'd1;
    end
  end

  assign next_seq = seq;

  // epochs, length latched at each epoch's first block
  assign epoch_mask = EPOCH_W'({EPOCH_W{1'b1}} >> (4'd12 - epoch_shift));
  assign mark = epoch_count == epoch_mask;
  assign bank_used = (accept & mark) ? 2'(1) << epoch_bank : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_count <= '0;
      epoch_shift <= 4'd7;
      epoch_bank <= 1'b0;
    end else if (epoch_restart) begin
      epoch_count <= '0;
      epoch_bank <= 1'b0;
    end else if (accept) begin
      if (epoch_count == '0) begin
        epoch_shift <= epoch_length;
      end
      if (mark) begin
        epoch_count <= '0;
        epoch_bank <= !epoch_bank;
      end else begin
        epoch_count <= epoch_count + 12'd1;
      end
    end
  end

  // A bank is busy from its epoch's last block until the combiner has rewritten it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ready <= 2'b11;
    end else begin
      bank_ready <= (bank_ready | bank_ready_set) & ~bank_used;
    end
  end

  // staging banks, each behind its own registered load strobes
  for (genvar t = 0; t < TILES; t++) begin : staging
    logic chosen;
    logic open_here;
    logic load_head;
    logic load_middle;
    logic load_tail;
    logic pad;

    assign chosen = candidate == TILE_W'(t);
    assign open_here = open_valid & (open_tile == TILE_W'(t));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        load_head <= 1'b0;
        load_middle <= 1'b0;
        load_tail <= 1'b0;
        pad <= 1'b0;
      end else begin
        load_head <= accept & chosen;
        load_middle <= odd_cycle & open_here;
        load_tail <= even_cycle & open_here;
        pad <= burst_end & open_here;
      end
    end

    mld_feeder_staging stage (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .lanes(load_lanes),
      .warmup(warmup),
      .load_head(load_head),
      .load_middle(load_middle),
      .load_tail(load_tail),
      .pad(pad),
      .block_seq(open_seq),
      .block_bank(open_bank),
      .block_mark(open_mark),
      .ready(ready[t]),
      .fd_valid(fd_valid[t]),
      .fd_addr(fd_addr[t]),
      .fd_data(fd_data[t]),
      .fd_start(fd_start[t]),
      .fd_seq(fd_seq[t]),
      .fd_bank(fd_bank[t]),
      .fd_mark(fd_mark[t]),
      .fd_free(fd_free[t])
    );
  end

  // events to the registers and the sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_accepted <= 1'b0;
      block_dropped <= 1'b0;
      overrun <= 1'b0;
      bank_late <= 1'b0;
      half_valid <= 1'b0;
    end else begin
      block_accepted <= accept;
      block_dropped <= even_cycle & !accept;
      overrun <= even_cycle & !(candidate_valid & tile_ready);
      bank_late <= even_cycle & !bank_ok;
      half_valid <= burst_end & open_valid & !open_half;
    end
  end

  // Both numbers come from the open block's register. It holds the accepted number in the
  // cycle after an accept, and it cannot move in the cycle after a burst end.
  assign accepted_seq = open_seq;
  assign half_seq = open_seq;

  // An open burst counts as in flight, so a load never splits one.
  assign busy = valid | burst_open;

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
      assert (!(epoch_restart & (open_valid | held_valid | burst_open)));
      assert ((bank_ready_set & bank_used) == 2'd0);
    end
  end

endmodule
