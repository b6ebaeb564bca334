// Branch terms, stages R2 and R3.
// R2 forms the per-wire term e for each of the four levels and every
// survivor. R3 adds them up in three groups that each depend on part of the
// codeword only: wires 0 and 1 on d0, d2 and d3, wires 2 and 3 on d0, d1 and
// d3, and wires 4 and 5, which always carry opposite levels, on the level of
// wire 4. The first two groups are summed for all 16 values of d3 to d0, and
// the path metric is added to the third, so R4 needs one addition per codeword.
module mld_tile_branch
  import mld_pkg::*;
(
  input  logic clk,
  input  logic first_step,
  input  logic [SURVIVORS-1:0][WIRES-1:0][CANCEL_W-1:0] cancelled,
  input  logic [SURVIVORS-1:0][PATH_METRIC_W-1:0] metric,
  output logic [SURVIVORS-1:0][15:0][BRANCH_W-2:0] inner_sum,
  output logic [SURVIVORS-1:0][LEVELS-1:0][CANDIDATE_W-1:0] outer_sum
);

  localparam int PAIR_W = TERM_W + 1;
  localparam int MAGNITUDE_LIMIT = 63;

  logic [SURVIVORS-1:0][WIRES-1:0][LEVELS-1:0][TERM_W-1:0] term;

  for (genvar s = 0; s < SURVIVORS; s++) begin : survivor

    // R2 per-wire terms
    for (genvar w = 0; w < WIRES; w++) begin : wire_term
      for (genvar l = 0; l < LEVELS; l++) begin : level_term
        localparam logic [CANCEL_W-1:0] REFERENCE = CANCEL_W'(16 * l - 24);
        logic [CANCEL_W-1:0] distance;
        logic [CANCEL_W-1:0] magnitude;
        logic [5:0] clipped;
        logic [11:0] square;
        logic [3:0] unused_square_fraction;

        assign distance = cancelled[s][w] - REFERENCE;
        assign magnitude = distance[CANCEL_W-1] ? -distance : distance;
        assign clipped = (magnitude > CANCEL_W'(MAGNITUDE_LIMIT)) ? 6'(MAGNITUDE_LIMIT) : magnitude[5:0];
        assign square = 12'(clipped) * 12'(clipped);
        assign unused_square_fraction = square[3:0];

        always_ff @(posedge clk) begin
          term[s][w][l] <= square[11:4];
        end
      end
    end

    // R3 group sums
    logic [7:0][PAIR_W-1:0] front_pair;
    logic [7:0][PAIR_W-1:0] middle_pair;
    logic [PATH_METRIC_W-1:0] start_metric;

    for (genvar x = 0; x < 8; x++) begin : pair
      localparam logic [2:0] BITS = 3'(x);
      // front pair indexed by d3 d2 d0, middle pair by d3 d1 d0
      localparam logic [SYMBOL_W-1:0] FRONT_SYMBOL = {1'b0, BITS[2], BITS[1], 1'b0, BITS[0]};
      localparam logic [SYMBOL_W-1:0] MIDDLE_SYMBOL = {1'b0, BITS[2], 1'b0, BITS[1], BITS[0]};
      assign front_pair[x] = PAIR_W'(term[s][0][level_index(FRONT_SYMBOL, 0)]) + PAIR_W'(term[s][1][level_index(FRONT_SYMBOL, 1)]);
      assign middle_pair[x] = PAIR_W'(term[s][2][level_index(MIDDLE_SYMBOL, 2)]) + PAIR_W'(term[s][3][level_index(MIDDLE_SYMBOL, 3)]);
    end

    for (genvar c = 0; c < 16; c++) begin : inner
      localparam logic [3:0] CODE = 4'(c);
      always_ff @(posedge clk) begin
        inner_sum[s][c] <= (BRANCH_W - 1)'(front_pair[{CODE[3], CODE[2], CODE[0]}]) + (BRANCH_W - 1)'(middle_pair[{CODE[3], CODE[1], CODE[0]}]);
      end
    end

    // Step 0 starts from survivor 0 alone, the others at the largest metric.
    if (s == 0) begin : best_start
      assign start_metric = first_step ? '0 : metric[s];
    end else begin : other_start
      assign start_metric = first_step ? '1 : metric[s];
    end

    for (genvar l = 0; l < LEVELS; l++) begin : outer
      always_ff @(posedge clk) begin
        outer_sum[s][l] <= CANDIDATE_W'(start_metric) + CANDIDATE_W'(term[s][4][l]) + CANDIDATE_W'(term[s][5][LEVELS-1-l]);
      end
    end
  end

endmodule
