module btu_fill_stage (
  input  logic         clk,
  input  logic [287:0] d,
  output logic [287:0] q
);

  // no reset: the load-store unit flushes the bus with idle words during its own reset
  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
