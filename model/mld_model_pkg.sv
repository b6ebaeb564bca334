// Bit-exact reference model of the detector, stepped once per clk cycle by the testbench
package mld_model_pkg;

  import mld_pkg::SURVIVORS;

  // register map
  localparam int ADDR_CTRL = 8'h00;
  localparam int ADDR_TILE_EN = 8'h01;
  localparam int ADDR_EPOCH_LEN = 8'h02;
  localparam int ADDR_IDLE_GAP = 8'h03;
  localparam int ADDR_POSTCURSOR = 8'h04;
  localparam int ADDR_LMS_STEP = 8'h05;
  localparam int ADDR_STATUS = 8'h06;
  localparam int ADDR_BLOCK_COUNT = 8'h07;
  localparam int ADDR_DROP_COUNT = 8'h08;
  localparam int ADDR_COEF = 8'h10;
  localparam int ADDR_MASTER = 8'h40;
  localparam int ADDR_MASTER_POST = 8'h64;

  localparam int METRIC_MAX = 4095;

  // level of wire w for symbol d, from the sign table of the line code
  function automatic int wire_level(int symbol, int wire_index);
    int s0;
    int s1;
    int s2;
    int s3;
    int s4;
    s0 = symbol[0] ? -1 : 1;
    s1 = symbol[1] ? -1 : 1;
    s2 = symbol[2] ? -1 : 1;
    s3 = symbol[3] ? -1 : 1;
    s4 = symbol[4] ? -1 : 1;
    case (wire_index)
      0: return s0 + s2 + s3;
      1: return -s0 - s2 + s3;
      2: return s0 + s1 - s3;
      3: return -s0 - s1 - s3;
      4: return s1 + s2 + s4;
      default: return -s1 - s2 - s4;
    endcase
  endfunction

  function automatic int sat7(int value);
    if (value > 63) return 63;
    if (value < -64) return -64;
    return value;
  endfunction

  function automatic int sign_of(int value);
    if (value > 0) return 1;
    if (value < 0) return -1;
    return 0;
  endfunction

  function automatic int abs_of(int value);
    return value < 0 ? -value : value;
  endfunction

  // post-cursor term of a wire at level L
  function automatic int postcursor_term(int level, int post);
    return sign_of(level) * ((abs_of(level) * post + 4) >>> 3);
  endfunction

  function automatic int sext7(logic [31:0] data);
    return int'($signed(data[6:0]));
  endfunction

  typedef int matrix_t[6][6];

  typedef struct {
    logic [29:0] decisions;
    int block;
    int half;
    longint sample_cycle;
    bit last_of_block;
    bit mark;
    int epoch;
  } group_t;

  // One accepted block while its vectors arrive
  class model_block;
    int number;
    int epoch;
    int bank;
    bit mark;
    int vectors[16][6];
    bit second_half;
    longint sample_cycle[2];

    function new();
      foreach (vectors[i, w]) vectors[i][w] = 0;
      second_half = 0;
      sample_cycle[0] = 0;
      sample_cycle[1] = 0;
    endfunction
  endclass

  // Decision of one block against one bank. The sign counts of its decided
  // steps are added to counts.
  function automatic void decode_block(input int vectors[16][6], input matrix_t coef, input int post,
                                       output int decisions[12], inout matrix_t counts);
    int metric[SURVIVORS];
    int previous[SURVIVORS];
    int path[SURVIVORS][12];
    int new_metric[SURVIVORS];
    int new_previous[SURVIVORS];
    int new_path[SURVIVORS][12];
    int y[6];
    int z[SURVIVORS][6];
    int term[4][6];
    int cost[SURVIVORS][6][4];
    int best[32];
    int parent[32];
    bit taken[32];
    int chosen[SURVIVORS];
    int level_index[32][6];
    int product;
    int m;
    int candidate;
    int pick;
    int err;

    foreach (level_index[c, w]) level_index[c][w] = (wire_level(c, w) + 3) / 2;

    // step 0 state
    foreach (metric[s]) begin
      metric[s] = (s == 0) ? 0 : METRIC_MAX;
      previous[s] = 0;
      foreach (path[s][k]) path[s][k] = 0;
    end

    for (int step = 0; step < 16; step++) begin

      // matrix filter
      foreach (y[i]) begin
        product = 0;
        for (int j = 0; j < 6; j++) product += coef[i][j] * vectors[step][j];
        y[i] = sat7((product + 16) >>> 5);
      end

      // post-cursor cancellation, none at step 0
      for (int lv = 0; lv < 4; lv++) begin
        for (int w = 0; w < 6; w++) term[lv][w] = postcursor_term(2 * lv - 3, post);
      end
      foreach (z[s, w]) begin
        if (step == 0) z[s][w] = y[w];
        else z[s][w] = y[w] - term[level_index[previous[s]][w]][w];
      end

      // per-wire distance terms for the four levels
      foreach (cost[s, w, lv]) begin
        m = abs_of(z[s][w] - 8 * (2 * lv - 3));
        if (m > 63) m = 63;
        cost[s][w][lv] = (m * m) >> 4;
      end

      // parent per codeword, lowest survivor on a tie
      for (int c = 0; c < 32; c++) begin
        best[c] = 0;
        parent[c] = 0;
        for (int s = 0; s < SURVIVORS; s++) begin
          candidate = metric[s];
          for (int w = 0; w < 6; w++) candidate += cost[s][w][level_index[c][w]];
          if (s == 0 || candidate < best[c]) begin
            best[c] = candidate;
            parent[c] = s;
          end
        end
        taken[c] = 0;
      end

      // best codewords, lower codeword on a tie
      for (int k = 0; k < SURVIVORS; k++) begin
        pick = -1;
        for (int c = 0; c < 32; c++) begin
          if (!taken[c] && (pick < 0 || best[c] < best[pick])) pick = c;
        end
        taken[pick] = 1;
        chosen[k] = pick;
      end

      // sign-sign counts from the best codeword and its parent
      if (step >= 2 && step <= 13) begin
        for (int i = 0; i < 6; i++) begin
          err = z[parent[chosen[0]]][i] - 8 * wire_level(chosen[0], i);
          for (int j = 0; j < 6; j++) counts[i][j] += sign_of(err) * sign_of(vectors[step][j]);
        end
      end

      // survivor update
      for (int k = 0; k < SURVIVORS; k++) begin
        new_metric[k] = best[chosen[k]] - best[chosen[0]];
        if (new_metric[k] > METRIC_MAX) new_metric[k] = METRIC_MAX;
        new_previous[k] = chosen[k];
        for (int p = 0; p < 12; p++) new_path[k][p] = path[parent[chosen[k]]][p];
        if (step >= 2 && step <= 13) new_path[k][step - 2] = chosen[k];
      end
      metric = new_metric;
      previous = new_previous;
      path = new_path;
    end

    for (int k = 0; k < 12; k++) decisions[k] = path[0][k];
  endfunction

  // Stream, epochs, coefficients and the clk-domain register file
  class mld_model;

    // registers
    bit enable;
    bit adapt;
    int tile_en;
    int epoch_len;
    int idle_gap;
    int postcursor;
    int lms_step;
    int shadow[6][6];
    bit overrun;
    bit bank_late;
    bit load_refused;
    int unsigned block_count;
    int unsigned drop_count;

    // coefficients and counts
    matrix_t master;
    int master_post;
    matrix_t bank_coef[2];
    int bank_post[2];
    matrix_t counts[2];
    matrix_t last_sums;
    int updates_done;

    // epoch count
    int epoch;
    int epoch_block;
    int epoch_size;

    // burst state
    bit burst_open;
    int gap;
    int burst_cycles;
    int held[2][6];
    model_block current;
    bit current_live;
    longint epoch_start_cycle;

    // blocks offered to the tiles, accepted or dropped
    int unsigned offered_blocks;

    group_t expected[$];

    function new();
      reset();
    endfunction

    function void reset();
      enable = 0;
      adapt = 0;
      tile_en = 8'hFF;
      epoch_len = 7;
      idle_gap = 8;
      postcursor = 0;
      lms_step = 10;
      foreach (shadow[i, j]) shadow[i][j] = (i == j) ? 32 : 0;
      overrun = 0;
      bank_late = 0;
      load_refused = 0;
      block_count = 0;
      drop_count = 0;
      offered_blocks = 0;
      foreach (master[i, j]) master[i][j] = (i == j) ? 32 : 0;
      master_post = 0;
      bank_coef[0] = master;
      bank_coef[1] = master;
      bank_post[0] = 0;
      bank_post[1] = 0;
      clear_counts();
      updates_done = 0;
      foreach (last_sums[i, j]) last_sums[i][j] = 0;
      restart_epochs();
      burst_open = 0;
      gap = 0;
      burst_cycles = 0;
      foreach (held[v, w]) held[v][w] = 0;
      current = null;
      current_live = 0;
      epoch_start_cycle = -1;
      expected.delete();
    endfunction

    function void clear_counts();
      foreach (counts[b, i, j]) counts[b][i][j] = 0;
    endfunction

    function void restart_epochs();
      epoch = 0;
      epoch_block = 0;
      epoch_size = 0;
    endfunction

    // accepted coefficient load
    function void load();
      master = shadow;
      master_post = postcursor;
      bank_coef[0] = shadow;
      bank_coef[1] = shadow;
      bank_post[0] = postcursor;
      bank_post[1] = postcursor;
      clear_counts();
      restart_epochs();
    endfunction

    function void refuse_load();
      load_refused = 1;
    endfunction

    // register write as performed in the clk domain; CTRL.LOAD is left to load()
    function void write_register(int addr, logic [31:0] data);
      int value;
      if (addr == ADDR_CTRL) begin
        enable = data[0];
        adapt = data[1];
      end
      else if (addr == ADDR_TILE_EN) begin
        tile_en = int'(data[7:0]);
      end
      else if (addr == ADDR_EPOCH_LEN) begin
        value = int'(data[3:0]);
        epoch_len = value < 7 ? 7 : (value > 12 ? 12 : value);
      end
      else if (addr == ADDR_IDLE_GAP) begin
        value = int'(data[5:0]);
        idle_gap = value < 2 ? 2 : (value > 32 ? 32 : value);
      end
      else if (addr == ADDR_POSTCURSOR) begin
        postcursor = sext7(data);
      end
      else if (addr == ADDR_LMS_STEP) begin
        lms_step = int'(data[3:0]);
      end
      else if (addr == ADDR_STATUS) begin
        if (data[0]) overrun = 0;
        if (data[1]) bank_late = 0;
        if (data[2]) load_refused = 0;
      end
      else if (addr >= ADDR_COEF && addr < ADDR_COEF + 36) begin
        shadow[(addr - ADDR_COEF) / 6][(addr - ADDR_COEF) % 6] = sext7(data);
      end
    endfunction

    // expected read data; STATUS live bits assume a settled, idle detector
    function logic [31:0] read_register(int addr);
      if (addr == ADDR_CTRL) return {30'd0, adapt, enable};
      if (addr == ADDR_TILE_EN) return 32'(tile_en);
      if (addr == ADDR_EPOCH_LEN) return 32'(epoch_len);
      if (addr == ADDR_IDLE_GAP) return 32'(idle_gap);
      if (addr == ADDR_POSTCURSOR) return 32'(postcursor);
      if (addr == ADDR_LMS_STEP) return 32'(lms_step);
      if (addr == ADDR_STATUS) return {22'd0, in_flight(), 1'b0, 5'd0, load_refused, bank_late, overrun};
      if (addr == ADDR_BLOCK_COUNT) return block_count;
      if (addr == ADDR_DROP_COUNT) return drop_count;
      if (addr >= ADDR_COEF && addr < ADDR_COEF + 36) return 32'(shadow[(addr - ADDR_COEF) / 6][(addr - ADDR_COEF) % 6]);
      if (addr >= ADDR_MASTER && addr < ADDR_MASTER + 36) return 32'(master[(addr - ADDR_MASTER) / 6][(addr - ADDR_MASTER) % 6]);
      if (addr == ADDR_MASTER_POST) return 32'(master_post);
      return 32'd0;
    endfunction

    function bit in_flight();
      return burst_open || current_live || expected.size() != 0;
    endfunction

    // One clk cycle. smp_valid counts only while ENABLE is set; the testbench
    // never offers samples while a load runs.
    function void cycle(bit smp_valid, logic [215:0] smp_data, longint cycle_number);
      int vector[6][6];
      if (smp_valid && enable) begin
        foreach (vector[v, w]) vector[v][w] = int'($signed(smp_data[36 * v + 6 * w +: 6]));
        valid_cycle(vector, cycle_number);
      end
      else if (burst_open) begin
        gap++;
        if (gap >= idle_gap) close_burst();
      end
    endfunction

    function void valid_cycle(int vector[6][6], longint cycle_number);
      if (!burst_open) begin
        burst_open = 1;
        burst_cycles = 0;
        foreach (held[v, w]) held[v][w] = 0;
      end
      gap = 0;

      if (burst_cycles % 2 == 0) begin

        // tail of the open block
        if (current_live) begin
          current.vectors[14] = vector[0];
          current.vectors[15] = vector[1];
          finish_block();
        end

        // next block, accepted with its first decided vector
        offered_blocks++;
        if (tile_en == 0) begin
          drop_count++;
          overrun = 1;
        end
        else begin
          accept_block(cycle_number);
          current.vectors[0] = held[0];
          current.vectors[1] = held[1];
          for (int v = 0; v < 6; v++) current.vectors[2 + v] = vector[v];
          current.sample_cycle[0] = cycle_number;
        end
      end
      else begin
        if (current_live) begin
          for (int v = 0; v < 6; v++) current.vectors[8 + v] = vector[v];
          current.second_half = 1;
          current.sample_cycle[1] = cycle_number;
        end
        held[0] = vector[4];
        held[1] = vector[5];
      end
      burst_cycles++;
    endfunction

    function void accept_block(longint cycle_number);
      current = new();
      current_live = 1;
      current.number = int'(block_count);
      block_count++;
      if (epoch_block == 0) begin
        epoch_size = 1 << epoch_len;
        epoch_start_cycle = cycle_number;
      end
      current.epoch = epoch;
      current.bank = epoch % 2;
      current.mark = (epoch_block == epoch_size - 1);
      if (current.mark) begin
        epoch++;
        epoch_block = 0;
      end
      else begin
        epoch_block++;
      end
    endfunction

    // burst end pads the open block with zero vectors
    function void close_burst();
      burst_open = 0;
      if (current_live) finish_block();
    endfunction

    function void finish_block();
      int decisions[12];
      matrix_t block_counts;
      group_t group;

      block_counts = counts[current.bank];
      decode_block(current.vectors, bank_coef[current.bank], bank_post[current.bank], decisions, block_counts);
      counts[current.bank] = block_counts;

      for (int half = 0; half < 2; half++) begin
        if (half == 0 || current.second_half) begin
          group.decisions = '0;
          for (int k = 0; k < 6; k++) group.decisions[5 * k +: 5] = 5'(decisions[6 * half + k]);
          group.block = current.number;
          group.half = half;
          group.sample_cycle = current.sample_cycle[half];
          group.last_of_block = (half == 1 || !current.second_half);
          group.mark = current.mark;
          group.epoch = current.epoch;
          expected.push_back(group);
        end
      end

      if (current.mark) epoch_update(current.bank);
      current = null;
      current_live = 0;
    endfunction

    // combiner update once the marked block of an epoch has left
    function void epoch_update(int bank);
      int total;
      int delta;
      last_sums = counts[bank];
      if (adapt) begin
        foreach (master[i, j]) begin
          total = counts[bank][i][j];
          delta = sign_of(total) * (abs_of(total) >> lms_step);
          master[i][j] = sat7(master[i][j] - delta);
        end
      end
      for (int i = 0; i < 6; i++) begin
        for (int j = 0; j < 6; j++) counts[bank][i][j] = 0;
      end
      bank_coef[bank] = master;
      bank_post[bank] = master_post;
      updates_done++;
    endfunction

  endclass

endpackage
