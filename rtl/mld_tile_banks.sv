// Coefficient banks, two matrices and post-cursors written row by row.
// The post-cursor is kept as the terms that the recursion uses, a level 1
// term and a level 3 term, formed once when the row is written.
module mld_tile_banks
  import mld_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic command_valid,
  input  logic command_dump,
  input  logic command_bank,
  input  logic [ROW_INDEX_W-1:0] command_row,
  input  logic [ROW_W-1:0] command_data,
  output logic [1:0][WIRES-1:0][ROW_W-1:0] coefficient_rows,
  output logic [1:0][POST_TERM_W-1:0] post_term_one,
  output logic [1:0][POST_TERM_W-1:0] post_term_three
);

  localparam int POST_ROW = WIRES;
  localparam logic [COEF_W-1:0] UNITY = COEF_W'(32);

  logic [WIRES-1:0][ROW_W-1:0] row_data;
  logic [POST_TERM_W-1:0] term_one;
  logic [POST_TERM_W-1:0] term_three;
  logic [POST_TERM_W-1:0] term_one_data;
  logic [POST_TERM_W-1:0] term_three_data;
  logic [ROW_W-COEF_W-1:0] unused_post_data;

  // Every row register loads its reset value while the reset is held, so the
  // bus itself carries the identity matrix and a zero post-cursor.
  for (genvar r = 0; r < WIRES; r++) begin : reset_value
    assign row_data[r] = rst_n ? command_data : ROW_W'(UNITY) << (COEF_W * r);
  end

  mld_tile_post_terms post_terms (
    .post_cursor(command_data[COEF_W-1:0]),
    .term_one(term_one),
    .term_three(term_three)
  );

  // both terms of a zero post-cursor are zero
  assign term_one_data = rst_n ? term_one : '0;
  assign term_three_data = rst_n ? term_three : '0;
  assign unused_post_data = command_data[ROW_W-1:COEF_W];

  for (genvar b = 0; b < 2; b++) begin : bank
    for (genvar r = 0; r <= WIRES; r++) begin : row
      logic write;
      logic row_clk;

      assign write = command_valid & ~command_dump & (command_bank == 1'(b)) & (command_row == ROW_INDEX_W'(r));

      mld_clock_gate gate (
        .clk(clk),
        .enable(write | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(row_clk)
      );

      if (r < WIRES) begin : matrix
        logic [ROW_W-1:0] coefficients;
        always_ff @(posedge row_clk) begin
          coefficients <= row_data[r];
        end
        assign coefficient_rows[b][r] = coefficients;
      end else begin : post_row
        logic [POST_TERM_W-1:0] one;
        logic [POST_TERM_W-1:0] three;
        always_ff @(posedge row_clk) begin
          one <= term_one_data;
          three <= term_three_data;
        end
        assign post_term_one[b] = one;
        assign post_term_three[b] = three;
      end
    end
  end

  // Assertions wait for a reset of 16 cycles, because flops start in any state.
  bit [3:0] reset_age = '0;
  bit reset_done = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      reset_age <= '0;
    end else if (reset_age != 4'd15) begin
      reset_age <= reset_age + 1'b1;
    end else begin
      reset_done <= 1'b1;
    end
  end

  // row 7 is not a bank row
  always_ff @(posedge clk) begin
    if (reset_done && rst_n && command_valid && !command_dump) begin
      assert (command_row <= ROW_INDEX_W'(POST_ROW));
    end
  end

endmodule
