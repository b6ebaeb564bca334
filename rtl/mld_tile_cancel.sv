// Post-cursor cancellation for every survivor, one registered stage
module mld_tile_cancel
  import mld_pkg::*;
(
  input  logic clk,
  input  logic first_step,
  input  logic [WIRES-1:0][FILTER_W-1:0] filtered,
  input  logic [POST_TERM_W-1:0] post_term_one,
  input  logic [POST_TERM_W-1:0] post_term_three,
  input  logic [SURVIVORS-1:0][SYMBOL_W-1:0] previous,
  output logic [SURVIVORS-1:0][WIRES-1:0][CANCEL_W-1:0] cancelled
);

  for (genvar s = 0; s < SURVIVORS; s++) begin : survivor
    for (genvar w = 0; w < WIRES; w++) begin : wire_term
      logic signed [2:0] wire_level;
      logic [POST_TERM_W-1:0] term;
      logic [CANCEL_W-1:0] operand;
      logic subtract;
      logic carry_in;
      logic [CANCEL_W-1:0] difference;

      assign wire_level = level(previous[s], w);
      assign term = (wire_level == 3'sd3 || wire_level == -3'sd3) ? post_term_three : post_term_one;

      // y - t for a positive level, y + t for a negative one, y alone at step 0
      assign subtract = ~wire_level[2];
      assign operand = first_step ? '0 : CANCEL_W'(signed'(term)) ^ {CANCEL_W{subtract}};
      assign carry_in = subtract & ~first_step;
      assign difference = CANCEL_W'(signed'(filtered[w])) + operand + CANCEL_W'(carry_in);

      always_ff @(posedge clk) begin
        cancelled[s][w] <= difference;
      end
    end
  end

endmodule
