package mld_pkg;

  // Survivors per block, 1 to 4. Trial synthesis put 1 nearest the
  // planned tile size (37,000 cells against 53,000 at 2).
  parameter int SURVIVORS = 1;

  // datapath widths
  parameter int SAMPLE_W = 6;
  parameter int COEF_W = 7;
  parameter int FILTER_W = 7;
  parameter int CANCEL_W = 8;
  parameter int BRANCH_W = 11;
  parameter int PATH_METRIC_W = 12;
  parameter int CANDIDATE_W = 13;
  parameter int COUNT_W = 17;

  // block geometry
  parameter int WIRES = 6;
  parameter int LANES = 6;
  parameter int CODEWORDS = 32;
  parameter int SYMBOL_W = 5;
  parameter int BLOCK_STEPS = 16;
  parameter int DECIDED = 12;
  parameter int SLOTS = 8;
  parameter int TILES = 8;
  parameter int SEQ_W = 7;
  parameter int VECTOR_W = WIRES * SAMPLE_W;
  parameter int ROW_W = WIRES * COEF_W;
  parameter int RESULT_W = DECIDED * SYMBOL_W;
  parameter int COUNT_ROW_W = WIRES * COUNT_W;

  // tile datapath
  parameter int SLOT_W = 3;
  parameter int STEP_W = 4;
  parameter int WORD_ADDR_W = SLOT_W + STEP_W;
  parameter int ROW_INDEX_W = 3;
  parameter int FILTER_SUM_W = 15;
  parameter int POST_TERM_W = 6;
  parameter int TERM_W = 8;
  parameter int LEVELS = 4;
  parameter int PARENT_W = (SURVIVORS > 2) ? 2 : 1;
  parameter int WRITE_COUNT_W = STEP_W + 1;

  // wire level (-3, -1, 1 or 3) of codeword symbol on wire
  function automatic logic signed [2:0] level(input logic [4:0] symbol, input int wire_index);
    logic signed [2:0] s0;
    logic signed [2:0] s1;
    logic signed [2:0] s2;
    logic signed [2:0] s3;
    logic signed [2:0] s4;
    s0 = symbol[0] ? -3'sd1 : 3'sd1;
    s1 = symbol[1] ? -3'sd1 : 3'sd1;
    s2 = symbol[2] ? -3'sd1 : 3'sd1;
    s3 = symbol[3] ? -3'sd1 : 3'sd1;
    s4 = symbol[4] ? -3'sd1 : 3'sd1;
    case (wire_index)
      0: level = s0 + s2 + s3;
      1: level = -s0 - s2 + s3;
      2: level = s0 + s1 - s3;
      3: level = -s0 - s1 - s3;
      4: level = s1 + s2 + s4;
      default: level = -s1 - s2 - s4;
    endcase
  endfunction

  // position of a level in the order -3, -1, 1, 3
  function automatic logic [1:0] level_index(input logic [4:0] symbol, input int wire_index);
    case (level(symbol, wire_index))
      -3'sd3: level_index = 2'd0;
      -3'sd1: level_index = 2'd1;
      3'sd1: level_index = 2'd2;
      default: level_index = 2'd3;
    endcase
  endfunction

endpackage
