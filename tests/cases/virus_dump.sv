`timescale 1ns/1ps

module btu_virus_dump;

  // nets of the top and of each tile, without the cells' own ports
  initial begin
    string path;
    if ($value$plusargs("wsa_vcd=%s", path)) begin
      $dumpfile(path);
      $dumpvars(1, btu_tb.dut);
      $dumpvars(1, btu_tb.dut.u_tile_0);
      $dumpvars(1, btu_tb.dut.u_tile_1);
      $dumpvars(1, btu_tb.dut.u_tile_2);
      $dumpvars(1, btu_tb.dut.u_tile_3);
      $dumpvars(1, btu_tb.dut.u_tile_4);
      $dumpvars(1, btu_tb.dut.u_tile_5);
      $dumpvars(1, btu_tb.dut.u_tile_6);
      $dumpvars(1, btu_tb.dut.u_tile_7);
    end
  end

  // every cell pin over a power window, because the timer annotates activity by pin and
  // not by net. The dump stops a few cycles after the window, since $dumpoff writes every
  // value as unknown.
  initial begin
    string path;
    real start_ns;
    real end_ns;
    if ($value$plusargs("power_vcd=%s", path)) begin
      if (!$value$plusargs("power_from_ns=%f", start_ns))
        start_ns = 0.0;
      if (!$value$plusargs("power_to_ns=%f", end_ns))
        end_ns = 1.0e9;
      $dumpfile(path);
      #(start_ns);
      $dumpvars(0, btu_tb.dut);
      #(end_ns - start_ns + 5.0);
      $dumpoff;
    end
  end

endmodule
