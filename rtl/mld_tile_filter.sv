// Matrix filter, stages F1 to F3.
// F1 Booth-encodes the six samples of the vector read from the store and
// splits the digit selects by the block's bank, F2 forms the 36 products of
// that bank as radix-4 partial products and
// compresses each output's 18 rows to carry-save form, and F3 adds, rounds
// and saturates the six outputs. The sign-extension constants of all rows,
// the Booth negation bits and the rounding half are folded into one extra row
// per output, which depends on the samples alone and is formed in F1.
module mld_tile_filter
  import mld_pkg::*;
(
  input  logic clk,
  input  logic [VECTOR_W-1:0] read_data,
  input  logic digit_bank,
  input  logic [1:0][WIRES-1:0][ROW_W-1:0] coefficient_rows,
  output logic [WIRES-1:0] sample_nonzero,
  output logic [WIRES-1:0] sample_negative,
  output logic [WIRES-1:0][FILTER_W-1:0] filtered
);

  localparam int DIGITS = 3;
  localparam int ROWS = WIRES * DIGITS + 1;
  localparam int MULTIPLE_W = COEF_W + 2;
  localparam int CORRECTION_W = 8;
  localparam int SCALED_W = FILTER_SUM_W - 5;

  logic [WIRES-1:0][DIGITS-1:0] digit_one_d;
  logic [WIRES-1:0][DIGITS-1:0] digit_two_d;
  logic [WIRES-1:0][DIGITS-1:0] digit_negative_d;
  logic [WIRES-1:0] sample_nonzero_d;
  logic [WIRES-1:0] sample_negative_d;
  logic [CORRECTION_W-1:0] correction_d;

  logic [1:0][WIRES-1:0][DIGITS-1:0] digit_one;
  logic [1:0][WIRES-1:0][DIGITS-1:0] digit_two;
  logic [WIRES-1:0][DIGITS-1:0] digit_negative;
  logic [CORRECTION_W-1:0] correction;

  logic [WIRES-1:0][1:0][FILTER_SUM_W-1:0] carry_save;

  // F1 Booth digits
  logic [WIRES-1:0][CORRECTION_W-1:0] sample_correction;

  for (genvar j = 0; j < WIRES; j++) begin : booth
    logic [SAMPLE_W-1:0] sample;
    logic [SAMPLE_W:0] padded;
    assign sample = read_data[j*SAMPLE_W +: SAMPLE_W];
    assign padded = {sample, 1'b0};
    assign sample_nonzero_d[j] = |sample;
    assign sample_negative_d[j] = sample[SAMPLE_W-1];

    for (genvar k = 0; k < DIGITS; k++) begin : digit
      logic [2:0] triple;
      assign triple = padded[2*k +: 3];
      assign digit_one_d[j][k] = triple[1] ^ triple[0];
      assign digit_two_d[j][k] = (triple == 3'b011) || (triple == 3'b100);
      assign digit_negative_d[j][k] = triple[2] & ~(triple[1] & triple[0]);
    end

    // negation bits of the three digits at their weights
    assign sample_correction[j] = CORRECTION_W'({digit_negative_d[j][2], 1'b0, digit_negative_d[j][1], 1'b0, digit_negative_d[j][0]});
  end

  always_comb begin
    correction_d = CORRECTION_W'(16);
    for (int j = 0; j < WIRES; j++) begin
      correction_d = correction_d + sample_correction[j];
    end
  end

  always_ff @(posedge clk) begin
    digit_one[0] <= digit_one_d & {(WIRES * DIGITS){~digit_bank}};
    digit_one[1] <= digit_one_d & {(WIRES * DIGITS){digit_bank}};
    digit_two[0] <= digit_two_d & {(WIRES * DIGITS){~digit_bank}};
    digit_two[1] <= digit_two_d & {(WIRES * DIGITS){digit_bank}};
    digit_negative <= digit_negative_d;
    correction <= correction_d;
    sample_nonzero <= sample_nonzero_d;
    sample_negative <= sample_negative_d;
  end

  // F2 partial products and compression
  for (genvar i = 0; i < WIRES; i++) begin : output_row
    logic [ROWS-1:0][FILTER_SUM_W-1:0] addends;
    logic [1:0][FILTER_SUM_W-1:0] compressed;

    for (genvar j = 0; j < WIRES; j++) begin : product
      logic [1:0][COEF_W-1:0] coefficient;
      assign coefficient[0] = coefficient_rows[0][i][j*COEF_W +: COEF_W];
      assign coefficient[1] = coefficient_rows[1][i][j*COEF_W +: COEF_W];

      for (genvar k = 0; k < DIGITS; k++) begin : digit
        logic [MULTIPLE_W-1:0] multiple;
        logic [MULTIPLE_W-1:0] signed_multiple;
        // the bank is already folded into the digit selects
        assign multiple = ({MULTIPLE_W{digit_one[0][j][k]}} & {{2{coefficient[0][COEF_W-1]}}, coefficient[0]})
                        | ({MULTIPLE_W{digit_one[1][j][k]}} & {{2{coefficient[1][COEF_W-1]}}, coefficient[1]})
                        | ({MULTIPLE_W{digit_two[0][j][k]}} & {coefficient[0][COEF_W-1], coefficient[0], 1'b0})
                        | ({MULTIPLE_W{digit_two[1][j][k]}} & {coefficient[1][COEF_W-1], coefficient[1], 1'b0});
        assign signed_multiple = multiple ^ {MULTIPLE_W{digit_negative[j][k]}};
        // inverted sign bit, the matching constant sits in the last row
        assign addends[k*WIRES + j] = FILTER_SUM_W'({~signed_multiple[MULTIPLE_W-1], signed_multiple[MULTIPLE_W-2:0]}) << (2 * k);
      end
    end

    // The inverted sign bits add 6 x (2^8 + 2^10 + 2^12) = 2^15 - 2^9 too
    // much, so this row carries 2^9 besides the rounding half and negations.
    assign addends[ROWS-1] = FILTER_SUM_W'({2'b10, correction});

    mld_tile_csa_tree #(
      .ROWS(ROWS),
      .WIDTH(FILTER_SUM_W),
      .RESULT_ROWS(2)
    ) tree (
      .rows(addends),
      .result(compressed)
    );

    always_ff @(posedge clk) begin
      carry_save[i] <= compressed;
    end
  end

  // F3 sums, rounding and saturation
  for (genvar i = 0; i < WIRES; i++) begin : output_sum
    logic [FILTER_SUM_W-1:0] sum;
    logic [SCALED_W-1:0] scaled;
    logic [FILTER_W-1:0] saturated;
    logic [4:0] unused_fraction;
    assign sum = carry_save[i][0] + carry_save[i][1];
    assign scaled = sum[FILTER_SUM_W-1:5];
    assign unused_fraction = sum[4:0];
    logic [SCALED_W-FILTER_W:0] high_bits;
    logic in_range;
    assign high_bits = scaled[SCALED_W-1:FILTER_W-1];
    assign in_range = (high_bits == '0) || (high_bits == '1);
    assign saturated = in_range ? scaled[FILTER_W-1:0] : {high_bits[SCALED_W-FILTER_W], {(FILTER_W - 1){~high_bits[SCALED_W-FILTER_W]}}};

    always_ff @(posedge clk) begin
      filtered[i] <= saturated;
    end
  end

endmodule
