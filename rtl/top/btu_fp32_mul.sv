module btu_fp32_mul #(
  parameter int SIDE_BITS = 1
) (
  input  logic                 clk,
  input  logic [31:0]          a,
  input  logic [31:0]          b,
  input  logic [SIDE_BITS-1:0] side_in,
  output logic [31:0]          product,
  output logic [SIDE_BITS-1:0] side_out
);

  // operand decode, subnormals read as zero
  logic        a_zero;
  logic        b_zero;
  logic        a_special;
  logic        b_special;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;
  logic [23:0] a_mantissa;
  logic [23:0] b_mantissa;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_special = a[30:23] == 8'hFF;
  assign b_special = b[30:23] == 8'hFF;
  assign a_nan = a_special && a[22:0] != 23'd0;
  assign b_nan = b_special && b[22:0] != 23'd0;
  assign a_inf = a_special && a[22:0] == 23'd0;
  assign b_inf = b_special && b[22:0] == 23'd0;
  assign a_mantissa = {1'b1, a[22:0]};
  assign b_mantissa = {1'b1, b[22:0]};

  // partial products of six bits of b each
  logic                 s1_sign;
  logic signed [9:0]    s1_exponent;
  logic [29:0]          s1_partial [4];
  logic                 s1_nan;
  logic                 s1_inf;
  logic                 s1_zero;
  logic [SIDE_BITS-1:0] s1_side;

  always_ff @(posedge clk) begin
    s1_sign <= a[31] ^ b[31];
    s1_exponent <= $signed({2'b00, a[30:23]}) + $signed({2'b00, b[30:23]}) - 10'sd127;
    for (int i = 0; i < 4; i++) begin
      s1_partial[i] <= a_mantissa * b_mantissa[6*i +: 6];
    end
    s1_nan <= a_nan || b_nan || (a_inf && b_zero) || (b_inf && a_zero);
    s1_inf <= a_inf || b_inf;
    s1_zero <= a_zero || b_zero;
    s1_side <= side_in;
  end

  // full product and normalization to 24 bits
  logic [47:0] full_product;
  logic [23:0] mantissa;
  logic        guard;
  logic        sticky;
  logic signed [9:0] exponent;

  assign full_product = {18'd0, s1_partial[0]} + {12'd0, s1_partial[1], 6'd0} + {6'd0, s1_partial[2], 12'd0} + {s1_partial[3], 18'd0};
  assign mantissa = full_product[47] ? full_product[47:24] : full_product[46:23];
  assign guard = full_product[47] ? full_product[23] : full_product[22];
  assign sticky = full_product[47] ? full_product[22:0] != 23'd0 : full_product[21:0] != 22'd0;
  assign exponent = full_product[47] ? s1_exponent + 10'sd1 : s1_exponent;

  logic                 s2_sign;
  logic signed [9:0]    s2_exponent;
  logic [23:0]          s2_mantissa;
  logic                 s2_guard;
  logic                 s2_sticky;
  logic                 s2_nan;
  logic                 s2_inf;
  logic                 s2_zero;
  logic [SIDE_BITS-1:0] s2_side;

  always_ff @(posedge clk) begin
    s2_sign <= s1_sign;
    s2_exponent <= exponent;
    s2_mantissa <= mantissa;
    s2_guard <= guard;
    s2_sticky <= sticky;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_zero <= s1_zero;
    s2_side <= s1_side;
  end

  // round to nearest even, overflow and flush
  logic              round_up;
  logic [24:0]       rounded;
  logic signed [9:0] exponent_rounded;
  logic              rounds_to_smallest;
  logic [31:0]       result;

  assign round_up = s2_guard && (s2_sticky || s2_mantissa[0]);
  assign rounded = {1'b0, s2_mantissa} + 25'(round_up);
  assign exponent_rounded = s2_exponent + $signed({9'd0, rounded[24]});

  // A product just below 2^-126 whose 24 bits are all ones rounds to 2^-126
  // in the subnormal format, so it is kept rather than flushed.
  assign rounds_to_smallest = s2_exponent == 10'sd0 && s2_mantissa == 24'hFF_FFFF;

  always_comb begin
    if (s2_nan)
      result = 32'h7FC0_0000;
    else if (s2_inf)
      result = {s2_sign, 8'hFF, 23'd0};
    else if (s2_zero)
      result = {s2_sign, 31'd0};
    else if (exponent_rounded >= 10'sd255)
      result = {s2_sign, 8'hFF, 23'd0};
    else if (rounds_to_smallest)
      result = {s2_sign, 8'd1, 23'd0};
    else if (exponent_rounded <= 10'sd0)
      result = {s2_sign, 31'd0};
    else if (rounded[24])
      result = {s2_sign, exponent_rounded[7:0], 23'd0};
    else
      result = {s2_sign, exponent_rounded[7:0], rounded[22:0]};
  end

  always_ff @(posedge clk) begin
    product <= result;
    side_out <= s2_side;
  end

endmodule
