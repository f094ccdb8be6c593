module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [0:63];

  function automatic bit fault_here(input logic [5:0] address);
    string path;
    int unsigned length;
    if (!btu_sram_fault_pkg::fault_enable)
      return 1'b0;
    if (address !== btu_sram_fault_pkg::fault_address)
      return 1'b0;
    path = $sformatf("%m");
    length = btu_sram_fault_pkg::fault_instance.len();
    if (length == 0)
      return 1'b1;
    for (int start = 0; start + length <= path.len(); start++)
      if (path.substr(start, start + length - 1) == btu_sram_fault_pkg::fault_instance)
        return 1'b1;
    return 1'b0;
  endfunction

  // a stuck cell shows on every read of its word, whatever was written
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        logic [255:0] word;
        word = mem[addr_in];
        if (fault_here(addr_in))
          word[btu_sram_fault_pkg::fault_bit] = btu_sram_fault_pkg::fault_value;
        rd_out <= word;
      end
    end
  end

endmodule
