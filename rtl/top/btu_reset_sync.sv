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
  // The bypass is built from library cells, because synthesis otherwise adds a
  // consensus term that still joins the raw reset to the registers with test_mode low.
  logic functional_mode;

  INVx1_ASAP7_75t_R u_mode_inverter (
    .A(test_mode),
    .Y(functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(rst_async_n),
    .B1(functional_mode),
    .B2(rst_synchronized_n),
    .Y (rst_sync_n)
  );

endmodule
