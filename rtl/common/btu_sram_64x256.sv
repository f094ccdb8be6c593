module btu_sram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wd,
  input  logic         test_active,
  input  logic         test_ce,
  input  logic         test_we,
  input  logic [5:0]   test_addr,
  input  logic [255:0] test_wd,
  output logic [255:0] rd
);

  logic         macro_ce;
  logic         macro_we;
  logic [5:0]   macro_addr;
  logic [255:0] macro_wd;
  logic [255:0] macro_rd;

  // port select
  assign macro_ce = test_active ? test_ce : ce;
  assign macro_we = test_active ? test_we : we;
  assign macro_addr = test_active ? test_addr : addr;
  assign macro_wd = test_active ? test_wd : wd;

  fakeram7_64x256 u_ram (
    .clk    (clk),
    .ce_in  (macro_ce),
    .we_in  (macro_we),
    .addr_in(macro_addr),
    .wd_in  (macro_wd),
    .rd_out (macro_rd)
  );

  // rd_out changes only on reads, so the output register needs no enable
  always_ff @(posedge clk) begin
    rd <= macro_rd;
  end

endmodule
