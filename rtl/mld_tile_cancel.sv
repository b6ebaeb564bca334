// Post-cursor cancellation for every survivor.
// The four possible results per wire, y minus or plus the level 1 or level 3
// term, are formed while the previous codewords are read from the store, and
// each survivor then only picks one by the level of its previous codeword.
module mld_tile_cancel
  import mld_pkg::*;
(
  input  logic first_step,
  input  logic [WIRES-1:0][FILTER_W-1:0] filtered,
  input  logic [POST_TERM_W-1:0] post_term_one,
  input  logic [POST_TERM_W-1:0] post_term_three,
  input  logic [SURVIVORS-1:0][SYMBOL_W-1:0] previous,
  output logic [SURVIVORS-1:0][WIRES-1:0][CANCEL_W-1:0] cancelled
);

  for (genvar w = 0; w < WIRES; w++) begin : wire_choice
    logic [CANCEL_W-1:0] sample;
    logic [CANCEL_W-1:0] term_one;
    logic [CANCEL_W-1:0] term_three;
    logic [LEVELS-1:0][CANCEL_W-1:0] choice;

    assign sample = CANCEL_W'(signed'(filtered[w]));
    assign term_one = CANCEL_W'(signed'(post_term_one));
    assign term_three = CANCEL_W'(signed'(post_term_three));

    // in level order -3, -1, 1, 3
    assign choice[0] = sample + term_three;
    assign choice[1] = sample + term_one;
    assign choice[2] = sample - term_one;
    assign choice[3] = sample - term_three;

    for (genvar s = 0; s < SURVIVORS; s++) begin : survivor
      logic [1:0] index;
      assign index = level_index(previous[s], w);
      assign cancelled[s][w] = first_step ? sample : choice[index];
    end
  end

endmodule
