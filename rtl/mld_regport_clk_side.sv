// Register port, clk side: one access per request, acknowledge held until the request falls
module mld_regport_clk_side (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic request,
  input  logic [31:0] read_value,
  output logic access,
  output logic ack_level,
  output logic [31:0] read_data
);

  logic request_seen;
  logic read_clk;

  mld_sync request_sync (
    .clk(clk),
    .d(request),
    .q(request_seen)
  );

  // A request still held when the compute reset ends is performed then,
  // because its acknowledge was never raised.
  assign access = request_seen & !ack_level & rst_n;

  // The acknowledge and the read data must survive a compute reset, so they
  // have no reset and clear only with the request.
  always_ff @(posedge clk) begin
    ack_level <= request_seen & (ack_level | access);
  end

  mld_clock_gate read_gate (
    .clk(clk),
    .enable(access),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
