// LMS error signs, stage R7.
// The cancelled samples of every survivor are formed again and compared with
// the four reference levels, so R8 only picks the signs that belong to the
// best codeword and its parent.
module mld_tile_error
  import mld_pkg::*;
(
  input  logic clk,
  input  logic first_step,
  input  logic [WIRES-1:0][FILTER_W-1:0] filtered,
  input  logic [POST_TERM_W-1:0] post_term_one,
  input  logic [POST_TERM_W-1:0] post_term_three,
  input  logic [SURVIVORS-1:0][SYMBOL_W-1:0] previous,
  output logic [SURVIVORS-1:0][WIRES-1:0][LEVELS-1:0] error_nonzero,
  output logic [SURVIVORS-1:0][WIRES-1:0][LEVELS-1:0] error_negative
);

  logic [SURVIVORS-1:0][WIRES-1:0][CANCEL_W-1:0] cancelled;

  mld_tile_cancel cancel (
    .first_step(first_step),
    .filtered(filtered),
    .post_term_one(post_term_one),
    .post_term_three(post_term_three),
    .previous(previous),
    .cancelled(cancelled)
  );

  for (genvar s = 0; s < SURVIVORS; s++) begin : survivor
    for (genvar w = 0; w < WIRES; w++) begin : wire_sign
      for (genvar l = 0; l < LEVELS; l++) begin : level_sign
        localparam logic signed [CANCEL_W-1:0] REFERENCE = CANCEL_W'(16 * l - 24);
        always_ff @(posedge clk) begin
          error_nonzero[s][w][l] <= cancelled[s][w] != REFERENCE;
          error_negative[s][w][l] <= signed'(cancelled[s][w]) < REFERENCE;
        end
      end
    end
  end

endmodule
