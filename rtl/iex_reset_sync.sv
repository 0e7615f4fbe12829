// Core reset synchronizer; its flops have no reset, so assertion is synchronized as well as release.
module iex_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic ready,          // last synchronizer stage, drives cluster_ready
  output logic core_reset
);

  iex_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (rst_n),
    .sync_out (ready)
  );

  assign core_reset = !ready;

endmodule
