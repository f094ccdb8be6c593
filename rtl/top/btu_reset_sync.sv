module btu_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic rst_synchronized_n;

  // both edges pass through the synchronizer, so assertion is synchronous too
  btu_sync u_sync (
    .clk(clk),
    .d  (rst_async_n),
    .q  (rst_synchronized_n)
  );

  // scan test drives the reset straight from the port
  assign rst_sync_n = test_mode ? rst_async_n : rst_synchronized_n;

endmodule
