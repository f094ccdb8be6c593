module btu_tile_axis #(
  parameter int PLANE_BITS = 12
) (
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic [3:0]                   stage_valid,
  input  logic [31:0]                  parent,
  input  logic [7:0]                   scale_field,
  input  logic [31:0]                  origin,
  input  logic [31:0]                  inv_dir,
  output logic                         flat,
  output logic                         negative,
  output logic                         escape,
  output logic                         near_zero,
  output logic                         near_sign,
  output logic signed [11:0]           near_exp,
  output logic [25:0]                  near_mant,
  output logic signed [11:0]           step_exp,
  output logic [PLANE_BITS-1:0]        step_mant,
  output logic                         step_sticky,
  output logic signed [13:0]           log_base,
  output logic signed [9:0]            below_limit,
  output logic                         below_frac,
  output logic signed [9:0]            above_limit,
  output logic                         above_frac
);

  logic [3:0] gated_clk;

  for (genvar g = 0; g < 4; g++) begin : g_gate
    btu_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_valid[g]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk[g])
    );
  end

  function automatic logic [4:0] leading_zeros30(input logic [29:0] value);
    leading_zeros30 = 5'd30;
    for (int i = 0; i < 30; i++) begin
      if (value[i]) begin
        leading_zeros30 = 5'(29 - i);
      end
    end
  endfunction

  // operand decode, subnormals read as zero
  logic               parent_zero;
  logic               origin_zero;
  logic               dir_zero;
  logic               dir_inf;
  logic signed [11:0] parent_exp;
  logic signed [11:0] origin_exp;
  logic signed [11:0] inv_exp;
  logic [7:0]         scale_biased;
  logic signed [11:0] scale_exp;
  logic signed [11:0] product_exp;
  logic               flat_0;
  logic               negative_0;

  assign parent_zero = parent[30:23] == 8'd0;
  assign origin_zero = origin[30:23] == 8'd0;
  assign dir_zero = inv_dir[30:23] == 8'd0;
  assign dir_inf = inv_dir[30:23] == 8'hFF;
  assign parent_exp = $signed({4'd0, parent[30:23]}) - 12'sd127;
  assign origin_exp = $signed({4'd0, origin[30:23]}) - 12'sd127;
  assign inv_exp = $signed({4'd0, inv_dir[30:23]}) - 12'sd127;
  assign scale_biased = (scale_field == 8'd0) ? 8'd1 : (scale_field == 8'hFF) ? 8'hFE : scale_field;
  assign scale_exp = $signed({4'd0, scale_biased}) - 12'sd127;
  assign product_exp = inv_exp + scale_exp;
  assign flat_0 = dir_inf | dir_zero | (product_exp >= 12'sd128);
  assign negative_0 = inv_dir[31] & ~flat_0;

  // d = p + 255 s - o for a negative direction, else d = p - o
  logic [8:0]         parent_biased;
  logic [8:0]         offset_biased;
  logic [8:0]         origin_biased;
  logic               offset_present;
  logic signed [9:0]  parent_over_origin;
  logic signed [9:0]  parent_over_offset;
  logic signed [9:0]  origin_over_offset;
  logic               parent_largest;
  logic               origin_largest;
  logic [9:0]         parent_shift;
  logic [9:0]         offset_shift;
  logic [9:0]         origin_shift;
  logic signed [11:0] frame_exp;
  logic [27:0]        parent_aligned;
  logic [27:0]        offset_aligned;
  logic [27:0]        origin_aligned;
  logic signed [30:0] difference;

  // exponent differences are formed side by side to keep the aligner shallow
  assign offset_present = inv_dir[31];
  assign parent_biased = {1'b0, parent[30:23]};
  assign offset_biased = offset_present ? {1'b0, scale_biased} + 9'd7 : 9'd0;
  assign origin_biased = {1'b0, origin[30:23]};
  assign parent_over_origin = $signed({1'b0, parent_biased}) - $signed({1'b0, origin_biased});
  assign parent_over_offset = $signed({1'b0, parent_biased}) - $signed({1'b0, offset_biased});
  assign origin_over_offset = $signed({1'b0, origin_biased}) - $signed({1'b0, offset_biased});
  assign parent_largest = parent_over_origin >= 10'sd0 && parent_over_offset >= 10'sd0;
  assign origin_largest = !parent_largest && origin_over_offset >= 10'sd0;
  assign parent_shift = parent_largest ? 10'd0 : origin_largest ? 10'(-parent_over_origin) : 10'(-parent_over_offset);
  assign offset_shift = parent_largest ? 10'(parent_over_offset) : origin_largest ? 10'(origin_over_offset) : 10'd0;
  assign origin_shift = parent_largest ? 10'(parent_over_origin) : origin_largest ? 10'd0 : 10'(-origin_over_offset);
  assign frame_exp = $signed({3'd0, parent_largest ? parent_biased : origin_largest ? origin_biased : offset_biased}) - 12'sd127;
  assign parent_aligned = (parent_zero || parent_shift > 10'd27) ? 28'd0 : ({1'b1, parent[22:0], 4'd0} >> parent_shift[4:0]);
  assign offset_aligned = (!offset_present || offset_shift > 10'd27) ? 28'd0 : ({8'hFF, 20'd0} >> offset_shift[4:0]);
  assign origin_aligned = (origin_zero || origin_shift > 10'd27) ? 28'd0 : ({1'b1, origin[22:0], 4'd0} >> origin_shift[4:0]);
  assign difference = (parent[31] ? -$signed({3'd0, parent_aligned}) : $signed({3'd0, parent_aligned})) + $signed({3'd0, offset_aligned}) - (origin[31] ? -$signed({3'd0, origin_aligned}) : $signed({3'd0, origin_aligned}));

  // extent exponent: |p| + 255 s < 2^extent
  logic signed [11:0] extent_0;
  logic               escape_0;

  assign extent_0 = ((parent_zero || parent_exp + 12'sd1 < scale_exp + 12'sd8) ? scale_exp + 12'sd8 : parent_exp + 12'sd1) + 12'sd1;
  assign escape_0 = dir_zero || (!parent_zero && parent_exp >= 12'sd124) || (!origin_zero && origin_exp >= 12'sd124) || scale_exp >= 12'sd117 || (!flat_0 && product_exp >= 12'sd116);

  // magnitudes as upper bounds in quarter octaves, for the error term
  localparam logic signed [13:0] LOG_ZERO = -14'sd6000;

  function automatic logic signed [13:0] log_bound(input logic zero, input logic signed [11:0] exponent, input logic [2:0] top);
    logic [2:0] fraction;
    case (top)
      3'd0: fraction = 3'd1;
      3'd1, 3'd2: fraction = 3'd2;
      3'd3, 3'd4: fraction = 3'd3;
      default: fraction = 3'd4;
    endcase
    log_bound = zero ? LOG_ZERO : 14'(exponent) * 14'sd4 + $signed({11'd0, fraction});
  endfunction

  logic signed [13:0] log_parent;
  logic signed [13:0] log_span;
  logic signed [13:0] log_extent;
  logic signed [13:0] log_dir;

  assign log_parent = log_bound(parent_zero, parent_exp, parent[22:20]);
  assign log_span = 14'(scale_exp + 12'sd8) * 14'sd4;
  assign log_dir = log_bound(dir_zero, inv_exp, inv_dir[22:20]);

  btu_tile_log_sum u_extent_sum (
    .a  (log_parent),
    .b  (log_span),
    .sum(log_extent)
  );

  logic signed [30:0] difference_1;
  logic signed [11:0] frame_exp_1;
  logic [23:0]        inv_mant_1;
  logic               inv_sign_1;
  logic signed [11:0] inv_exp_1;
  logic signed [11:0] scale_exp_1;
  logic signed [11:0] product_exp_1;
  logic signed [11:0] extent_1;
  logic signed [13:0] log_extent_1;
  logic signed [13:0] log_dir_1;
  logic               flat_1;
  logic               negative_1;
  logic               shifted_1;
  logic               escape_1;

  always_ff @(posedge gated_clk[0]) begin
    difference_1 <= difference;
    frame_exp_1 <= frame_exp;
    inv_mant_1 <= {1'b1, inv_dir[22:0]};
    inv_sign_1 <= inv_dir[31];
    inv_exp_1 <= inv_exp;
    scale_exp_1 <= scale_exp;
    product_exp_1 <= product_exp;
    extent_1 <= extent_0;
    log_extent_1 <= log_extent;
    log_dir_1 <= log_dir;
    flat_1 <= flat_0;
    negative_1 <= negative_0;
    shifted_1 <= offset_present;
    escape_1 <= escape_0;
  end

  // normalize d to 25 bits, truncating
  logic [29:0]        magnitude;
  logic [4:0]         zeros;
  logic [29:0]        normalized;
  logic [24:0]        diff_mant;
  logic signed [11:0] diff_exp;
  logic               diff_zero;

  assign magnitude = difference_1[30] ? 30'(-difference_1) : difference_1[29:0];
  assign zeros = leading_zeros30(magnitude);
  assign normalized = magnitude << zeros;
  assign diff_mant = normalized[29:5];
  assign diff_exp = frame_exp_1 + 12'sd2 - $signed({7'd0, zeros});
  assign diff_zero = magnitude == 30'd0;

  // rounding allowance of the flat-axis comparison, exponent of its bound
  logic signed [11:0] allowance_a;
  logic signed [11:0] allowance_b;
  logic signed [11:0] allowance_c;
  logic signed [11:0] allowance_exp;

  assign allowance_a = extent_1 - 12'sd23;
  assign allowance_b = (frame_exp_1 - 12'sd24 > scale_exp_1 - 12'sd13) ? frame_exp_1 - 12'sd24 : scale_exp_1 - 12'sd13;
  assign allowance_c = (allowance_a > allowance_b) ? allowance_a : allowance_b;
  assign allowance_exp = (allowance_c > -12'sd124) ? allowance_c : -12'sd124;

  logic signed [13:0] log_dir_or_one;

  btu_tile_log_sum u_flush_sum (
    .a  (log_dir_1),
    .b  (14'sd0),
    .sum(log_dir_or_one)
  );

  logic [24:0]        diff_mant_2;
  logic signed [11:0] diff_exp_2;
  logic               diff_zero_2;
  logic               diff_sign_2;
  logic signed [11:0] allowance_2;
  logic [23:0]        inv_mant_2;
  logic               inv_sign_2;
  logic signed [11:0] inv_exp_2;
  logic signed [11:0] scale_exp_2;
  logic signed [11:0] product_exp_2;
  logic signed [13:0] log_product_2;
  logic signed [13:0] log_step_2;
  logic signed [13:0] log_flush_2;
  logic               flat_2;
  logic               negative_2;
  logic               shifted_2;
  logic               escape_2;

  always_ff @(posedge gated_clk[1]) begin
    diff_mant_2 <= diff_mant;
    diff_exp_2 <= diff_exp;
    diff_zero_2 <= diff_zero;
    diff_sign_2 <= difference_1[30];
    allowance_2 <= allowance_exp - scale_exp_1;
    inv_mant_2 <= inv_mant_1;
    inv_sign_2 <= inv_sign_1;
    inv_exp_2 <= inv_exp_1;
    scale_exp_2 <= scale_exp_1;
    product_exp_2 <= product_exp_1;
    log_product_2 <= log_extent_1 + log_dir_1;
    log_step_2 <= log_dir_1 + 14'(scale_exp_1 + 12'sd8) * 14'sd4;
    log_flush_2 <= log_dir_or_one - 14'sd492;
    flat_2 <= flat_1;
    negative_2 <= negative_1;
    shifted_2 <= shifted_1;
    escape_2 <= escape_1;
  end

  // A = d * r, split in three partial products of eight multiplier bits
  logic [32:0] product_low;
  logic [32:0] product_middle;
  logic [32:0] product_high;

  assign product_low = diff_mant_2 * inv_mant_2[7:0];
  assign product_middle = diff_mant_2 * inv_mant_2[15:8];
  assign product_high = diff_mant_2 * inv_mant_2[23:16];

  // (o - p) / s in units of 2^-16, magnitude saturated near 1024
  logic signed [11:0] offset_shift_q;
  logic [25:0]        offset_q;
  logic [4:0]         allowance_shift;
  logic               allowance_wide;

  assign offset_shift_q = diff_exp_2 - scale_exp_2 - 12'sd8;
  assign offset_q = diff_zero_2 ? 26'd0 : (offset_shift_q >= 12'sd2) ? {26{1'b1}} : (offset_shift_q >= 12'sd0) ? (26'(diff_mant_2) << offset_shift_q[0]) : (offset_shift_q < -12'sd25) ? 26'd0 : 26'(diff_mant_2 >> (-offset_shift_q));
  assign allowance_wide = allowance_2 >= 12'sd9;
  assign allowance_shift = (allowance_2 < -12'sd16) ? 5'd0 : allowance_wide ? 5'd24 : 5'(allowance_2 + 12'sd16);

  // 2^-21 (P |r| + 255 |B|) + 2^-123 (|r| + 1), the part of the error bound that A does not set
  logic signed [13:0] log_fixed_part;
  logic signed [13:0] log_fixed_sum;
  btu_tile_log_sum u_fixed_sum (
    .a  (log_product_2 - 14'sd84),
    .b  (log_flush_2),
    .sum(log_fixed_part)
  );

  logic [32:0]        product_low_3;
  logic [32:0]        product_middle_3;
  logic [32:0]        product_high_3;
  logic signed [11:0] near_exp_base_3;
  logic               near_sign_3;
  logic               near_zero_3;
  logic               offset_sign_3;
  logic [25:0]        offset_q_3;
  logic [4:0]         allowance_shift_3;
  logic               allowance_wide_3;
  logic signed [11:0] product_exp_3;
  logic signed [13:0] log_fixed_3;
  logic signed [13:0] log_step_3;
  logic [PLANE_BITS-1:0] step_mant_3;
  logic               step_sticky_3;
  logic               flat_3;
  logic               negative_3;
  logic               shifted_3;
  logic               escape_3;

  always_ff @(posedge gated_clk[2]) begin
    product_low_3 <= product_low;
    product_middle_3 <= product_middle;
    product_high_3 <= product_high;
    near_exp_base_3 <= diff_exp_2 + inv_exp_2;
    near_sign_3 <= diff_sign_2 ^ inv_sign_2;
    near_zero_3 <= diff_zero_2;
    offset_sign_3 <= ~diff_sign_2;
    offset_q_3 <= offset_q;
    allowance_shift_3 <= allowance_shift;
    allowance_wide_3 <= allowance_wide;
    product_exp_3 <= product_exp_2;
    log_fixed_3 <= log_fixed_part;
    log_step_3 <= log_step_2;
    step_mant_3 <= inv_mant_2[23:24-PLANE_BITS];
    step_sticky_3 <= inv_mant_2[23-PLANE_BITS:0] != '0;
    flat_3 <= flat_2;
    negative_3 <= negative_2;
    shifted_3 <= shifted_2;
    escape_3 <= escape_2;
  end

  btu_tile_log_sum u_step_sum (
    .a  (log_fixed_3),
    .b  (log_step_3 - 14'sd84),
    .sum(log_fixed_sum)
  );

  // A mantissa and exponent, truncated to 26 bits
  logic [48:0] product;

  assign product = {16'd0, product_low_3} + {8'd0, product_middle_3, 8'd0} + {product_high_3, 16'd0};

  // flat-axis limits on q, widened by the allowance and one unit of truncation
  logic signed [27:0] offset_signed;
  logic signed [27:0] allowance_q;
  logic signed [27:0] below_value;
  logic signed [27:0] above_value;
  logic signed [11:0] below_int;
  logic signed [11:0] above_int;

  // a negative direction put 255 s into d, which the limits take back out
  assign offset_signed = (offset_sign_3 ? -$signed({2'd0, offset_q_3}) : $signed({2'd0, offset_q_3})) + (shifted_3 ? 28'sd16711680 : 28'sd0);
  assign allowance_q = $signed(28'd1 << allowance_shift_3) + 28'sd1;
  assign below_value = offset_signed - allowance_q;
  assign above_value = offset_signed + allowance_q;
  assign below_int = 12'(below_value >>> 16);
  assign above_int = 12'(above_value >>> 16);

  always_ff @(posedge gated_clk[3]) begin
    near_zero <= near_zero_3;
    near_sign <= near_sign_3;
    near_exp <= product[48] ? near_exp_base_3 + 12'sd1 : near_exp_base_3;
    near_mant <= product[48] ? product[48:23] : product[47:22];
    step_exp <= product_exp_3;
    step_mant <= step_mant_3;
    step_sticky <= step_sticky_3;
    log_base <= log_fixed_sum;
    flat <= flat_3;
    negative <= negative_3;
    escape <= escape_3;
    if (allowance_wide_3 || below_int < -12'sd1) begin
      below_limit <= -10'sd1;
      below_frac <= 1'b0;
    end else if (below_int > 12'sd256) begin
      below_limit <= 10'sd256;
      below_frac <= 1'b0;
    end else begin
      below_limit <= 10'(below_int);
      below_frac <= below_value[15:0] != 16'd0;
    end
    if (allowance_wide_3 || above_int > 12'sd256) begin
      above_limit <= 10'sd256;
      above_frac <= 1'b0;
    end else if (above_int < -12'sd1) begin
      above_limit <= -10'sd1;
      above_frac <= 1'b0;
    end else begin
      above_limit <= 10'(above_int);
      above_frac <= above_value[15:0] != 16'd0;
    end
  end

endmodule
