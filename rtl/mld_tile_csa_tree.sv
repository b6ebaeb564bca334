// Carry-save adder tree, reduces ROWS addends to RESULT_ROWS modulo 2^WIDTH
module mld_tile_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter int RESULT_ROWS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [RESULT_ROWS-1:0][WIDTH-1:0] result
);

  if (ROWS <= RESULT_ROWS) begin : done
    for (genvar r = 0; r < RESULT_ROWS; r++) begin : copy
      if (r < ROWS) begin : used
        assign result[r] = rows[r];
      end else begin : empty
        assign result[r] = '0;
      end
    end
  end else begin : level
    // Take whole triples, but no more than needed to reach the result size,
    // so the last levels do not compress rows that the register could hold.
    localparam int TRIPLES = (ROWS / 3 < ROWS - RESULT_ROWS) ? ROWS / 3 : ROWS - RESULT_ROWS;
    localparam int NEXT_ROWS = ROWS - TRIPLES;

    logic [NEXT_ROWS-1:0][WIDTH-1:0] reduced;

    for (genvar g = 0; g < TRIPLES; g++) begin : adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;
      assign a = rows[3*g];
      assign b = rows[3*g+1];
      assign c = rows[3*g+2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign reduced[2*g] = a ^ b ^ c;
      assign reduced[2*g+1] = {majority, 1'b0};
    end

    for (genvar r = 3 * TRIPLES; r < ROWS; r++) begin : pass
      assign reduced[r - TRIPLES] = rows[r];
    end

    mld_tile_csa_tree #(
      .ROWS(NEXT_ROWS),
      .WIDTH(WIDTH),
      .RESULT_ROWS(RESULT_ROWS)
    ) next (
      .rows(reduced),
      .result(result)
    );
  end

endmodule
