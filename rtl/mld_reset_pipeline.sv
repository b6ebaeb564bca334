// Compute reset: synchronizer, then a pipeline of equal depth to every tile and unit
module mld_reset_pipeline (
  input  logic clk,
  input  logic rst_n,
  output logic pipelined_rst_n
);

  logic synced_rst_n;
  logic [1:0] stage;

  mld_sync reset_sync (
    .clk(clk),
    .d(rst_n),
    .q(synced_rst_n)
  );

  // One chain for tiles and units alike, so the feeder and the tiles leave
  // reset in the same cycle. The last stage may be cloned in layout.
  always_ff @(posedge clk) begin
    stage[0] <= synced_rst_n;
    stage[1] <= stage[0];
    pipelined_rst_n <= stage[1];
  end

endmodule
