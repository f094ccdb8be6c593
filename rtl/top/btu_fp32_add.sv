module btu_fp32_add #(
  parameter int SIDE_BITS = 1
) (
  input  logic                 clk,
  input  logic [31:0]          a,
  input  logic [31:0]          b,
  input  logic [SIDE_BITS-1:0] side_in,
  output logic [31:0]          sum,
  output logic [SIDE_BITS-1:0] side_out
);

  // operand decode, subnormals read as zero
  logic       a_zero;
  logic       b_zero;
  logic       a_special;
  logic       b_special;
  logic       a_nan;
  logic       b_nan;
  logic       a_inf;
  logic       b_inf;
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic       a_larger;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_special = a[30:23] == 8'hFF;
  assign b_special = b[30:23] == 8'hFF;
  assign a_nan = a_special && a[22:0] != 23'd0;
  assign b_nan = b_special && b[22:0] != 23'd0;
  assign a_inf = a_special && a[22:0] == 23'd0;
  assign b_inf = b_special && b[22:0] == 23'd0;
  assign a_magnitude = a_zero ? 31'd0 : a[30:0];
  assign b_magnitude = b_zero ? 31'd0 : b[30:0];
  assign a_larger = a_magnitude >= b_magnitude;

  // swap so that x has the larger magnitude
  logic        x_sign;
  logic        y_sign;
  logic [30:0] x_magnitude;
  logic [30:0] y_magnitude;
  logic [23:0] x_mantissa;
  logic [23:0] y_mantissa;
  logic [7:0]  exponent_difference;
  logic [4:0]  align_shift;

  assign x_sign = a_larger ? a[31] : b[31];
  assign y_sign = a_larger ? b[31] : a[31];
  assign x_magnitude = a_larger ? a_magnitude : b_magnitude;
  assign y_magnitude = a_larger ? b_magnitude : a_magnitude;
  assign x_mantissa = {x_magnitude[30:23] != 8'd0, x_magnitude[22:0]};
  assign y_mantissa = {y_magnitude[30:23] != 8'd0, y_magnitude[22:0]};
  assign exponent_difference = x_magnitude[30:23] - y_magnitude[30:23];
  assign align_shift = exponent_difference > 8'd27 ? 5'd27 : exponent_difference[4:0];

  // The sticky bit comes from the trailing zeros of y, beside the alignment,
  // so that it does not lengthen the shift and add of the next stage.
  logic [4:0] a_trailing_zeros;
  logic [4:0] b_trailing_zeros;
  logic [5:0] y_trailing_zeros;
  logic       y_sticky;

  always_comb begin
    a_trailing_zeros = 5'd23;
    b_trailing_zeros = 5'd23;
    for (int i = 22; i >= 0; i--) begin
      if (a[i])
        a_trailing_zeros = 5'(i);
      if (b[i])
        b_trailing_zeros = 5'(i);
    end
  end

  assign y_trailing_zeros = {1'b0, a_larger ? b_trailing_zeros : a_trailing_zeros} + 6'd3;
  assign y_sticky = y_mantissa != 24'd0 && {1'b0, align_shift} > y_trailing_zeros;

  logic                 s1_sign;
  logic [7:0]           s1_exponent;
  logic [23:0]          s1_x_mantissa;
  logic [23:0]          s1_y_mantissa;
  logic [4:0]           s1_shift;
  logic                 s1_sticky;
  logic                 s1_subtract;
  logic                 s1_nan;
  logic                 s1_inf;
  logic                 s1_zero_sign;
  logic [SIDE_BITS-1:0] s1_side;

  always_ff @(posedge clk) begin
    s1_sign <= x_sign;
    s1_exponent <= x_magnitude[30:23];
    s1_x_mantissa <= x_mantissa;
    s1_y_mantissa <= y_mantissa;
    s1_shift <= align_shift;
    s1_sticky <= y_sticky;
    s1_subtract <= x_sign ^ y_sign;
    s1_nan <= a_nan || b_nan || (a_inf && b_inf && (a[31] ^ b[31]));
    s1_inf <= a_inf || b_inf;
    s1_zero_sign <= a_zero && b_zero && a[31] && b[31];
    s1_side <= side_in;
  end

  // align with guard, round and sticky bits, then add
  logic [26:0] shifted;
  logic [26:0] y_aligned;
  logic [27:0] x_extended;
  logic [27:0] y_extended;
  logic [27:0] raw_sum;

  assign shifted = {s1_y_mantissa, 3'd0} >> s1_shift;
  assign y_aligned = {shifted[26:1], shifted[0] | s1_sticky};
  assign x_extended = {1'b0, s1_x_mantissa, 3'b000};
  assign y_extended = {1'b0, y_aligned};
  assign raw_sum = s1_subtract ? x_extended - y_extended : x_extended + y_extended;

  logic                 s2_sign;
  logic [7:0]           s2_exponent;
  logic [27:0]          s2_sum;
  logic                 s2_nan;
  logic                 s2_inf;
  logic                 s2_zero_sign;
  logic [SIDE_BITS-1:0] s2_side;

  always_ff @(posedge clk) begin
    s2_sign <= s1_sign;
    s2_exponent <= s1_exponent;
    s2_sum <= raw_sum;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_zero_sign <= s1_zero_sign;
    s2_side <= s1_side;
  end

  // normalize and round to nearest even
  logic [4:0]  leading_zeros;
  logic [27:0] normalized;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic signed [9:0] exponent_rounded;
  logic [31:0] result;

  always_comb begin
    leading_zeros = 5'd0;
    for (int i = 0; i < 28; i++) begin
      if (s2_sum[i])
        leading_zeros = 5'(27 - i);
    end
  end

  assign normalized = s2_sum << leading_zeros;
  assign guard = normalized[3];
  assign sticky = normalized[2:0] != 3'd0;
  assign round_up = guard && (sticky || normalized[4]);
  assign rounded = {1'b0, normalized[27:4]} + 25'(round_up);
  assign exponent_rounded = $signed({2'b00, s2_exponent}) + 10'sd1 - $signed({5'd0, leading_zeros}) + $signed({9'd0, rounded[24]});

  always_comb begin
    if (s2_nan)
      result = 32'h7FC0_0000;
    else if (s2_inf)
      result = {s2_sign, 8'hFF, 23'd0};
    else if (s2_sum == 28'd0)
      result = {s2_zero_sign, 31'd0};
    else if (exponent_rounded >= 10'sd255)
      result = {s2_sign, 8'hFF, 23'd0};
    else if (exponent_rounded <= 10'sd0)
      result = {s2_sign, 31'd0};
    else if (rounded[24])
      result = {s2_sign, exponent_rounded[7:0], 23'd0};
    else
      result = {s2_sign, exponent_rounded[7:0], rounded[22:0]};
  end

  always_ff @(posedge clk) begin
    sum <= result;
    side_out <= s2_side;
  end

endmodule
