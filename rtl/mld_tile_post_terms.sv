// Post-cursor terms of a level 1 and a level 3 wire
module mld_tile_post_terms
  import mld_pkg::*;
(
  input  logic [COEF_W-1:0] post_cursor,
  output logic [POST_TERM_W-1:0] term_one,
  output logic [POST_TERM_W-1:0] term_three
);

  logic [COEF_W:0] one_rounded;
  logic [COEF_W+1:0] three_rounded;
  logic [2:0] unused_one_fraction;
  logic [2:0] unused_three_fraction;

  assign one_rounded = {post_cursor[COEF_W-1], post_cursor} + (COEF_W + 1)'(4);
  assign three_rounded = {{2{post_cursor[COEF_W-1]}}, post_cursor} + {post_cursor[COEF_W-1], post_cursor, 1'b0} + (COEF_W + 2)'(4);

  assign term_one = {one_rounded[COEF_W], one_rounded[COEF_W:3]};
  assign term_three = three_rounded[COEF_W+1:3];
  assign unused_one_fraction = one_rounded[2:0];
  assign unused_three_fraction = three_rounded[2:0];

endmodule
