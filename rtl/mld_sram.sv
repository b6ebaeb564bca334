// Two-port vector store on the 128x64 register-file macro
module mld_sram
  import mld_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic write_enable,
  input  logic [WORD_ADDR_W-1:0] write_address,
  input  logic [VECTOR_W-1:0] write_data,
  input  logic read_enable,
  input  logic [WORD_ADDR_W-1:0] read_address,
  output logic [VECTOR_W-1:0] read_data
);

  localparam int MACRO_W = 64;

  logic write_clk;
  logic read_clk;
  logic [MACRO_W-1:0] macro_read_data;
  logic [MACRO_W-VECTOR_W-1:0] unused_read_data;

  // Each port clock runs only in the cycles that use it. The macro has no
  // state that a reset must clear, so the reset does not open these gates.
  mld_clock_gate write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  mld_clock_gate read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  // upper bits never written
  fakeregfile_128x64 macro (
    .wclk(write_clk),
    .rclk(read_clk),
    .wen_in(write_enable),
    .ren_in(read_enable),
    .waddr_in(write_address),
    .raddr_in(read_address),
    .wdata_in({{(MACRO_W - VECTOR_W){1'b0}}, write_data}),
    .wmask_in({{(MACRO_W - VECTOR_W){1'b0}}, {VECTOR_W{1'b1}}}),
    .rdata_out(macro_read_data)
  );

  assign read_data = macro_read_data[VECTOR_W-1:0];
  assign unused_read_data = macro_read_data[MACRO_W-1:VECTOR_W];

endmodule
