// Reset synchronizer: the reset port is sampled by two flops, or passed through in test mode.
module abe_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  logic rst_sync_n;

  // The stages take no reset of their own, so both assertion and release are synchronous.
  abe_sync u_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (rst_async_n),
    .q    (rst_sync_n)
  );

  assign rst_n = test_mode ? rst_async_n : rst_sync_n;

endmodule
