// Best survivors of the 32 codewords, stages R5 to R7.
// R5 ranks each group of four codewords, R6 merges four groups at a time
// and R7 merges the last two lists, so every stage waits for one comparison
// only. Each node keeps its best SURVIVORS entries, ordered by metric and then
// codeword, and the tag of an entry collects the codeword bits above the
// parent index.
module mld_tile_select
  import mld_pkg::*;
(
  input  logic clk,
  input  logic [CODEWORDS-1:0][CANDIDATE_W-1:0] metric,
  input  logic [CODEWORDS-1:0][PARENT_W-1:0] parent,
  output logic [SURVIVORS-1:0][CANDIDATE_W-1:0] best_metric,
  output logic [SURVIVORS-1:0][SYMBOL_W-1:0] best_codeword,
  output logic [SURVIVORS-1:0][PARENT_W-1:0] best_parent
);

  localparam int GROUPS = CODEWORDS / 4;
  localparam int PAIRS = GROUPS / 4;
  localparam int GROUP_LENGTH = (SURVIVORS < 4) ? SURVIVORS : 4;
  localparam int GROUP_TAG_W = PARENT_W + 2;
  localparam int PAIR_TAG_W = PARENT_W + 4;

  // R5 best of each group of four codewords
  logic [GROUPS-1:0][GROUP_LENGTH-1:0][CANDIDATE_W-1:0] group_metric;
  logic [GROUPS-1:0][GROUP_LENGTH-1:0][GROUP_TAG_W-1:0] group_tag;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic [GROUP_LENGTH-1:0][CANDIDATE_W-1:0] merged_metric;
    logic [GROUP_LENGTH-1:0][GROUP_TAG_W-1:0] merged_tag;

    mld_tile_merge #(
      .WAYS(4),
      .LENGTH(1),
      .RESULT_LENGTH(GROUP_LENGTH),
      .TAG_W(PARENT_W)
    ) merge (
      .list_metric(metric[4*g +: 4]),
      .list_tag(parent[4*g +: 4]),
      .metric(merged_metric),
      .tag(merged_tag)
    );

    always_ff @(posedge clk) begin
      group_metric[g] <= merged_metric;
      group_tag[g] <= merged_tag;
    end
  end

  // R6 best of each half
  logic [PAIRS-1:0][SURVIVORS-1:0][CANDIDATE_W-1:0] half_metric;
  logic [PAIRS-1:0][SURVIVORS-1:0][PAIR_TAG_W-1:0] half_tag;

  for (genvar h = 0; h < PAIRS; h++) begin : half
    logic [SURVIVORS-1:0][CANDIDATE_W-1:0] merged_metric;
    logic [SURVIVORS-1:0][PAIR_TAG_W-1:0] merged_tag;

    mld_tile_merge #(
      .WAYS(4),
      .LENGTH(GROUP_LENGTH),
      .RESULT_LENGTH(SURVIVORS),
      .TAG_W(GROUP_TAG_W)
    ) merge (
      .list_metric(group_metric[4*h +: 4]),
      .list_tag(group_tag[4*h +: 4]),
      .metric(merged_metric),
      .tag(merged_tag)
    );

    always_ff @(posedge clk) begin
      half_metric[h] <= merged_metric;
      half_tag[h] <= merged_tag;
    end
  end

  // R7 best of all
  logic [SURVIVORS-1:0][CANDIDATE_W-1:0] final_metric;
  logic [SURVIVORS-1:0][PARENT_W+SYMBOL_W-1:0] final_tag;
  logic [SURVIVORS-1:0][PARENT_W+SYMBOL_W-1:0] best_tag;

  mld_tile_merge #(
    .WAYS(2),
    .LENGTH(SURVIVORS),
    .RESULT_LENGTH(SURVIVORS),
    .TAG_W(PAIR_TAG_W)
  ) merge (
    .list_metric(half_metric),
    .list_tag(half_tag),
    .metric(final_metric),
    .tag(final_tag)
  );

  always_ff @(posedge clk) begin
    best_metric <= final_metric;
    best_tag <= final_tag;
  end

  for (genvar k = 0; k < SURVIVORS; k++) begin : best
    assign best_codeword[k] = best_tag[k][PARENT_W +: SYMBOL_W];
    assign best_parent[k] = best_tag[k][PARENT_W-1:0];
  end

endmodule
