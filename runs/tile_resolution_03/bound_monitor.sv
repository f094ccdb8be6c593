module bound_monitor #(
  parameter int PLANE_BITS = 12
);

  // tile width
  // The top instantiates its tiles with the default width, so the run sets it here.
  defparam btu_tb.dut.u_tile_0.PLANE_BITS = PLANE_BITS;
  defparam btu_tb.dut.u_tile_1.PLANE_BITS = PLANE_BITS;
  defparam btu_tb.dut.u_tile_2.PLANE_BITS = PLANE_BITS;
  defparam btu_tb.dut.u_tile_3.PLANE_BITS = PLANE_BITS;
  defparam btu_tb.dut.u_tile_4.PLANE_BITS = PLANE_BITS;
  defparam btu_tb.dut.u_tile_5.PLANE_BITS = PLANE_BITS;
  defparam btu_tb.dut.u_tile_6.PLANE_BITS = PLANE_BITS;
  defparam btu_tb.dut.u_tile_7.PLANE_BITS = PLANE_BITS;

  initial
    $display("bound tile widths %0d %0d %0d %0d %0d %0d %0d %0d", btu_tb.dut.u_tile_0.P, btu_tb.dut.u_tile_1.P,
             btu_tb.dut.u_tile_2.P, btu_tb.dut.u_tile_3.P, btu_tb.dut.u_tile_4.P, btu_tb.dut.u_tile_5.P,
             btu_tb.dut.u_tile_6.P, btu_tb.dut.u_tile_7.P);

  // results at their transfer, with the node and ray that the bench recorded for their key
  // A key is reserved until its result is checked, so no node accepted at this edge holds it.
  always @(posedge btu_tb.gclk)
    for (int k = 0; k < 4; k++)
      if (btu_tb.result_valid[k] === 1'b1 && btu_tb.result_ready[k] === 1'b1) begin
        int key;
        key = int'(btu_tb.result_data[k][63:56]);
        $display("bound result %0d %h %h %h", btu_tb.flight_replay[key], btu_tb.result_data[k],
                 btu_tb.flight_node[key], btu_tb.flight_ray[key]);
      end

endmodule
