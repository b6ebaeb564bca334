// Candidates and parent per codeword, stage R4.
// Each survivor's candidate metric is its inner sum plus its outer sum. All
// pairs of survivors are compared at once, and the survivor that goes ahead
// of every other one becomes the parent.
module mld_tile_parent
  import mld_pkg::*;
(
  input  logic clk,
  input  logic [SURVIVORS-1:0][15:0][BRANCH_W-2:0] inner_sum,
  input  logic [SURVIVORS-1:0][LEVELS-1:0][CANDIDATE_W-1:0] outer_sum,
  output logic [CODEWORDS-1:0][CANDIDATE_W-1:0] metric,
  output logic [CODEWORDS-1:0][PARENT_W-1:0] parent
);

  for (genvar c = 0; c < CODEWORDS; c++) begin : codeword
    localparam logic [SYMBOL_W-1:0] SYMBOL = SYMBOL_W'(c);
    localparam logic [1:0] OUTER_INDEX = level_index(SYMBOL, 4);

    logic [SURVIVORS-1:0][CANDIDATE_W-1:0] candidate;
    logic [SURVIVORS-1:0] wins;
    logic [CANDIDATE_W-1:0] best_metric;
    logic [PARENT_W-1:0] best_parent;

    for (genvar s = 0; s < SURVIVORS; s++) begin : survivor
      assign candidate[s] = CANDIDATE_W'(inner_sum[s][SYMBOL[3:0]]) + outer_sum[s][OUTER_INDEX];
    end

    // ahead[a][b]: survivor a goes ahead of survivor b, one comparison per
    // pair, and the lower index wins a tie
    logic [SURVIVORS-1:0][SURVIVORS-1:0] ahead;

    for (genvar a = 0; a < SURVIVORS; a++) begin : row
      for (genvar b = 0; b < SURVIVORS; b++) begin : column
        if (a < b) begin : compared
          assign ahead[a][b] = candidate[a] <= candidate[b];
        end else if (a > b) begin : mirrored
          assign ahead[a][b] = ~ahead[b][a];
        end else begin : itself
          assign ahead[a][b] = 1'b1;
        end
      end
    end

    logic [SURVIVORS-1:0][CANDIDATE_W-1:0] masked_metric;
    logic [SURVIVORS-1:0][PARENT_W-1:0] masked_parent;

    for (genvar s = 0; s < SURVIVORS; s++) begin : winner
      assign wins[s] = &ahead[s];
      assign masked_metric[s] = wins[s] ? candidate[s] : '0;
      assign masked_parent[s] = wins[s] ? PARENT_W'(s) : '0;
    end

    always_comb begin
      best_metric = '0;
      best_parent = '0;
      for (int s = 0; s < SURVIVORS; s++) begin
        best_metric = best_metric | masked_metric[s];
        best_parent = best_parent | masked_parent[s];
      end
    end

    always_ff @(posedge clk) begin
      metric[c] <= best_metric;
      parent[c] <= best_parent;
    end
  end

endmodule
