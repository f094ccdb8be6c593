module btu_tile_log_sum (
  input  logic signed [13:0] a,
  input  logic signed [13:0] b,
  output logic signed [13:0] sum
);

  // upper bound of 4 log2(2^(a/4) + 2^(b/4)), operands in quarter octaves
  logic signed [13:0] larger;
  logic [13:0]        gap;
  logic [2:0]         carry;

  assign larger = (a > b) ? a : b;
  assign gap = (a > b) ? 14'(a - b) : 14'(b - a);

  always_comb begin
    if (gap < 14'd3) begin
      carry = 3'd4;
    end else if (gap < 14'd6) begin
      carry = 3'd3;
    end else if (gap < 14'd10) begin
      carry = 3'd2;
    end else begin
      carry = 3'd1;
    end
  end

  assign sum = larger + $signed({11'd0, carry});

endmodule
