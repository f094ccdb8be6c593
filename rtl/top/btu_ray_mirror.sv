module btu_ray_mirror (
  input  logic         clk,
  input  logic         read,
  input  logic [5:0]   read_addr,
  output logic [255:0] ray_data,
  input  logic         write_valid,
  output logic         write_ready,
  input  logic [5:0]   write_addr,
  input  logic [255:0] write_data,
  input  logic         test_active,
  input  logic         test_ce,
  input  logic         test_we,
  input  logic [5:0]   test_addr,
  input  logic [255:0] test_wd,
  output logic [255:0] test_rd
);

  // a re-test read goes first and the ray write waits
  assign write_ready = !read;

  logic [255:0] rd;

  btu_sram_64x256 u_mirror (
    .clk         (clk),
    .ce          (read || write_valid),
    .we          (!read),
    .addr        (read ? read_addr : write_addr),
    .wd          (write_data),
    .rd          (rd),
    .test_active (test_active),
    .test_ce     (test_ce),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wd     (test_wd)
  );

  assign ray_data = rd;
  assign test_rd = rd;

endmodule
