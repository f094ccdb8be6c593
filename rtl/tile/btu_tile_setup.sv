module btu_tile_setup #(
  parameter int PLANE_BITS = 12
) (
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic [7:0]                          stage_valid,
  input  logic [95:0]                         parent,
  input  logic [23:0]                         scale_field,
  input  logic [95:0]                         origin,
  input  logic [95:0]                         inv_dir,
  input  logic [31:0]                         t_min,
  input  logic [31:0]                         t_max,
  output logic [2:0]                          flat,
  output logic [2:0]                          negative,
  output logic [2:0]                          negative_next,
  output logic signed [PLANE_BITS+11:0]       start_low [3],
  output logic [2:0]                          start_minus_inf,
  output logic signed [PLANE_BITS+11:0]       start_high [3],
  output logic [2:0]                          start_plus_inf,
  output logic [PLANE_BITS-1:0]               step_low [3],
  output logic [2:0]                          step_inexact,
  output logic [4:0]                          axis_shift [3],
  output logic [PLANE_BITS+1:0]               axis_limit [3],
  output logic [2:0]                          error_huge,
  output logic signed [9:0]                   below_limit [3],
  output logic [2:0]                          below_frac,
  output logic signed [9:0]                   above_limit [3],
  output logic [2:0]                          above_frac,
  output logic signed [PLANE_BITS+2:0]        t_min_low,
  output logic signed [PLANE_BITS+2:0]        t_min_high,
  output logic signed [PLANE_BITS+2:0]        t_max_low,
  output logic signed [PLANE_BITS+2:0]        t_max_high,
  output logic                                escape,
  output logic                                reversed,
  output logic                                has_products,
  output logic signed [28:0]                  base_frame,
  output logic [4:0]                          entry_shift,
  output logic signed [11:0]                  frame_lsb,
  output logic [11:0]                         t_min_code
);

  localparam int P = PLANE_BITS;
  localparam logic signed [P+2:0] TOP = (P+3)'(1) <<< (P + 1);
  localparam logic signed [P+2:0] BOTTOM = -TOP;
  localparam logic signed [P+2:0] MINUS_INF = -((P+3)'(1) <<< (P + 2));
  localparam logic signed [P+2:0] PLUS_INF = ((P+3)'(1) <<< (P + 2)) - (P+3)'(1);

  logic [7:4] gated_clk;

  for (genvar g = 4; g < 8; g++) begin : g_gate
    btu_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_valid[g]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk[g])
    );
  end

  // per-axis front end, stages 0 to 3
  logic [2:0]         axis_flat;
  logic [2:0]         axis_negative;
  logic [2:0]         axis_escape;
  logic [2:0]         near_zero;
  logic [2:0]         near_sign;
  logic signed [11:0] near_exp [3];
  logic [25:0]        near_mant [3];
  logic signed [11:0] step_exp [3];
  logic [P-1:0]       step_mant [3];
  logic [2:0]         step_sticky;
  logic signed [13:0] log_base [3];
  logic signed [9:0]  axis_below [3];
  logic [2:0]         axis_below_frac;
  logic signed [9:0]  axis_above [3];
  logic [2:0]         axis_above_frac;

  for (genvar a = 0; a < 3; a++) begin : g_axis
    btu_tile_axis #(
      .PLANE_BITS(P)
    ) u_axis (
      .clk        (clk),
      .scan_en    (scan_en),
      .stage_valid(stage_valid[3:0]),
      .parent     (parent[32*a+:32]),
      .scale_field(scale_field[8*a+:8]),
      .origin     (origin[32*a+:32]),
      .inv_dir    (inv_dir[32*a+:32]),
      .flat       (axis_flat[a]),
      .negative   (axis_negative[a]),
      .escape     (axis_escape[a]),
      .near_zero  (near_zero[a]),
      .near_sign  (near_sign[a]),
      .near_exp   (near_exp[a]),
      .near_mant  (near_mant[a]),
      .step_exp   (step_exp[a]),
      .step_mant  (step_mant[a]),
      .step_sticky(step_sticky[a]),
      .log_base   (log_base[a]),
      .below_limit(axis_below[a]),
      .below_frac (axis_below_frac[a]),
      .above_limit(axis_above[a]),
      .above_frac (axis_above_frac[a])
    );
  end

  // ray interval, carried alongside the axes
  logic signed [32:0] t_min_key;
  logic signed [32:0] t_max_key;

  assign t_min_key = (t_min[30:23] == 8'd0) ? 33'sd0 : t_min[31] ? -$signed({2'd0, t_min[30:0]}) : $signed({2'd0, t_min[30:0]});
  assign t_max_key = (t_max[30:23] == 8'd0) ? 33'sd0 : t_max[31] ? -$signed({2'd0, t_max[30:0]}) : $signed({2'd0, t_max[30:0]});

  logic [64:0] interval_stage [5];

  assign interval_stage[0] = {t_min_key > t_max_key, t_max, t_min};

  for (genvar s = 1; s < 5; s++) begin : g_carry
    logic        carry_clk;
    logic [64:0] interval_q;

    btu_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_valid[s-1]),
      .test_enable(scan_en),
      .gated_clk  (carry_clk)
    );

    always_ff @(posedge carry_clk) begin
      interval_q <= interval_stage[s-1];
    end

    assign interval_stage[s] = interval_q;
  end

  // stage 4: latest near plane, finest step, error exponents
  logic [2:0]         product_axis;
  logic [1:0]         latest;
  logic signed [11:0] step_min;
  logic signed [13:0] log_error [3];
  logic               escape_4;

  assign product_axis = ~axis_flat;

  // sign-magnitude comparisons side by side, for the latest near plane
  logic [37:0] near_magnitude [3];
  logic [2:0]  beats [3];

  for (genvar a = 0; a < 3; a++) begin : g_key
    assign near_magnitude[a] = near_zero[a] ? 38'd0 : {near_exp[a] + 12'sd2048, near_mant[a]};
  end

  for (genvar a = 0; a < 3; a++) begin : g_beats
    for (genvar b = 0; b < 3; b++) begin : g_other
      if (a == b) begin : g_same
        assign beats[a][b] = 1'b1;
      end else begin : g_pair
        logic a_negative;
        logic b_negative;
        logic a_larger;

        assign a_negative = near_sign[a] && !near_zero[a];
        assign b_negative = near_sign[b] && !near_zero[b];
        assign a_larger = (a < b) ? near_magnitude[a] >= near_magnitude[b] : near_magnitude[a] > near_magnitude[b];
        assign beats[a][b] = !product_axis[b] || (product_axis[a] && ((!a_negative && b_negative) || (!a_negative && !b_negative && a_larger) || (a_negative && b_negative && (!a_larger || near_magnitude[a] == near_magnitude[b]))));
      end
    end
  end

  assign latest = (&beats[0]) ? 2'd0 : (&beats[1]) ? 2'd1 : 2'd2;

  // |A| with one more quarter for its rounding completes the error bound
  for (genvar a = 0; a < 3; a++) begin : g_error
    logic [2:0]         near_fraction;
    logic signed [13:0] log_near;

    always_comb begin
      case (near_mant[a][24:22])
        3'd0: near_fraction = 3'd2;
        3'd1, 3'd2: near_fraction = 3'd3;
        3'd3, 3'd4: near_fraction = 3'd4;
        default: near_fraction = 3'd5;
      endcase
    end

    assign log_near = near_zero[a] ? -14'sd6000 : 14'(near_exp[a]) * 14'sd4 + $signed({11'd0, near_fraction}) - 14'sd84;

    btu_tile_log_sum u_error_sum (
      .a  (log_base[a]),
      .b  (log_near),
      .sum(log_error[a])
    );
  end

  always_comb begin
    step_min = 12'sd2047;
    for (int a = 0; a < 3; a++) begin
      if (product_axis[a] && step_exp[a] < step_min) begin
        step_min = step_exp[a];
      end
    end
  end

  assign escape_4 = (|axis_escape) || (|(product_axis & ~near_zero & {near_exp[2] >= 12'sd123, near_exp[1] >= 12'sd123, near_exp[0] >= 12'sd123}));

  logic               latest_zero_5;
  logic               latest_sign_5;
  logic signed [11:0] latest_exp_5;
  logic [25:0]        latest_mant_5;
  logic signed [11:0] step_min_5;
  logic signed [11:0] unit_exp_5;
  logic signed [13:0] log_error_5 [3];
  logic signed [11:0] step_exp_5 [3];
  logic [P-1:0]       step_mant_5 [3];
  logic [2:0]         step_sticky_5;
  logic [2:0]         near_zero_5;
  logic [2:0]         near_sign_5;
  logic signed [11:0] near_exp_5 [3];
  logic [25:0]        near_mant_5 [3];
  logic [2:0]         flat_5;
  logic [2:0]         negative_5;
  logic               escape_5;
  logic               has_products_5;
  logic signed [9:0]  below_5 [3];
  logic [2:0]         below_frac_5;
  logic signed [9:0]  above_5 [3];
  logic [2:0]         above_frac_5;
  logic [31:0]        t_min_5;
  logic [31:0]        t_max_5;
  logic               reversed_5;

  always_ff @(posedge gated_clk[4]) begin
    latest_zero_5 <= !product_axis[latest] || near_zero[latest];
    latest_sign_5 <= near_sign[latest];
    latest_exp_5 <= near_exp[latest];
    latest_mant_5 <= near_mant[latest];
    step_min_5 <= step_min;
    unit_exp_5 <= (product_axis == 3'd0) ? 12'sd0 : step_min + 12'sd1 - 12'(P);
    log_error_5 <= log_error;
    step_exp_5 <= step_exp;
    step_mant_5 <= step_mant;
    step_sticky_5 <= step_sticky;
    near_zero_5 <= near_zero;
    near_sign_5 <= near_sign;
    near_exp_5 <= near_exp;
    near_mant_5 <= near_mant;
    flat_5 <= axis_flat;
    negative_5 <= axis_negative;
    escape_5 <= escape_4;
    has_products_5 <= product_axis != 3'd0;
    below_5 <= axis_below;
    below_frac_5 <= axis_below_frac;
    above_5 <= axis_above;
    above_frac_5 <= axis_above_frac;
    t_min_5 <= interval_stage[4][31:0];
    t_max_5 <= interval_stage[4][63:32];
    reversed_5 <= interval_stage[4][64];
  end

  // stage 5: t0 rounded down to a multiple of delta, frame, fixed-point step and error
  logic signed [11:0] delta_exp;
  logic signed [11:0] cut_bits;
  logic [26:0]        cut_mask;
  logic [26:0]        kept;
  logic               dropped;
  logic               round_up;
  logic               t0_carry;
  logic [26:0]        rounded;
  logic               t0_zero;
  logic               t0_sign;
  logic signed [11:0] t0_exp;
  logic [25:0]        t0_mant;
  logic signed [11:0] frame_exp;
  logic signed [11:0] frame_shift;

  assign delta_exp = unit_exp_5 + 12'sd8;
  assign cut_bits = delta_exp - latest_exp_5 + 12'sd25;
  assign cut_mask = (cut_bits >= 12'sd26) ? {27{1'b1}} : (27'd1 << cut_bits[4:0]) - 27'd1;
  assign kept = {1'b0, latest_mant_5} & ~cut_mask;
  assign dropped = ({1'b0, latest_mant_5} & cut_mask) != 27'd0;
  assign round_up = latest_sign_5 && dropped;
  assign rounded = kept + (round_up ? (27'd1 << cut_bits[4:0]) : 27'd0);
  assign t0_carry = !latest_zero_5 && cut_bits > 12'sd0 && cut_bits < 12'sd26 && round_up && (({1'b0, latest_mant_5} | cut_mask) == 27'h3FFFFFF);

  always_comb begin
    t0_zero = latest_zero_5;
    t0_sign = latest_sign_5;
    t0_exp = latest_exp_5;
    t0_mant = latest_mant_5;
    if (!latest_zero_5 && cut_bits > 12'sd0) begin
      if (cut_bits >= 12'sd26) begin
        t0_zero = !latest_sign_5;
        t0_exp = delta_exp;
        t0_mant = 26'h2000000;
      end else if (t0_carry) begin
        t0_zero = 1'b0;
        t0_exp = latest_exp_5 + 12'sd1;
        t0_mant = rounded[26:1];
      end else begin
        t0_zero = !latest_sign_5 && kept == 27'd0;
        t0_mant = rounded[25:0];
      end
    end
  end

  assign frame_exp = (latest_zero_5 || latest_exp_5 - 12'sd25 < unit_exp_5) ? unit_exp_5 : latest_exp_5 - 12'sd25;
  assign frame_shift = frame_exp - unit_exp_5;

  // grid shifts of every operand, formed here so that the next stage only shifts and subtracts
  logic               t0_to_delta;
  logic signed [11:0] operand_frame [5];
  logic signed [11:0] operand_exp [5];
  logic signed [11:0] value_shift [5];
  logic signed [11:0] base_shift [5];

  assign t0_to_delta = !latest_zero_5 && cut_bits >= 12'sd26;

  for (genvar i = 0; i < 5; i++) begin : g_shift
    logic signed [11:0] from_latest;
    logic signed [11:0] from_delta;

    assign from_latest = latest_exp_5 - 12'sd25 - operand_frame[i];
    assign from_delta = delta_exp - 12'sd25 - operand_frame[i];
    assign value_shift[i] = operand_exp[i] - 12'sd25 - operand_frame[i];
    assign base_shift[i] = t0_to_delta ? from_delta : t0_carry ? from_latest + 12'sd1 : from_latest;
  end

  assign operand_frame[3] = frame_exp;
  assign operand_frame[4] = frame_exp;
  assign operand_exp[0] = near_exp_5[0];
  assign operand_exp[1] = near_exp_5[1];
  assign operand_exp[2] = near_exp_5[2];
  assign operand_exp[3] = $signed({4'd0, t_min_5[30:23]}) - 12'sd127;
  assign operand_exp[4] = $signed({4'd0, t_max_5[30:23]}) - 12'sd127;

  logic [P-1:0]       step_units [3];
  logic [2:0]         step_units_inexact;
  logic [4:0]         axis_gap [3];
  logic signed [11:0] axis_frame [3];
  logic [3:0]         axis_frame_shift [3];
  logic [4:0]         error_shift [3];
  logic [4:0]         widen_shift [3];
  logic [2:0]         error_fixed_huge;
  logic [3:0]         frame_coarse;

  // each axis counts in its own unit, 2^(PLANE_BITS - 1) to 2^PLANE_BITS units a step
  for (genvar a = 0; a < 3; a++) begin : g_fixed
    logic signed [11:0] unit;
    logic signed [11:0] gap;
    logic signed [11:0] error_gap;
    logic signed [11:0] error_exp;

    assign error_exp = 12'((log_error_5[a] + 14'sd3) >>> 2);

    assign unit = step_exp_5[a] + 12'sd1 - 12'(P);
    assign gap = step_exp_5[a] - step_min_5;
    assign axis_gap[a] = (gap > 12'(P + 6)) ? 5'(P + 6) : 5'(gap);
    assign axis_frame[a] = (frame_exp > unit) ? frame_exp : unit;
    assign operand_frame[a] = axis_frame[a];
    assign axis_frame_shift[a] = 4'(axis_frame[a] - unit);
    assign frame_coarse[a] = frame_exp - unit >= 12'sd16;
    assign step_units[a] = step_mant_5[a];
    assign step_units_inexact[a] = step_sticky_5[a];

    assign error_gap = error_exp - unit;
    assign error_fixed_huge[a] = error_gap >= 12'(P + 10);
    assign error_shift[a] = (error_gap <= 12'sd0) ? 5'd0 : error_gap[4:0];
    assign widen_shift[a] = (error_shift[a] > {1'b0, axis_frame_shift[a]}) ? error_shift[a] - {1'b0, axis_frame_shift[a]} : 5'd0;
  end

  logic               t0_zero_6;
  logic               t0_sign_6;
  logic signed [11:0] t0_exp_6;
  logic [25:0]        t0_mant_6;
  logic signed [11:0] value_shift_6 [5];
  logic signed [11:0] base_shift_6 [5];
  logic [3:0]         frame_shift_6;
  logic signed [11:0] delta_exp_6;
  logic [P-1:0]       step_units_6 [3];
  logic [2:0]         step_inexact_6;
  logic [4:0]         axis_gap_6 [3];
  logic [3:0]         axis_frame_shift_6 [3];
  logic [4:0]         widen_shift_6 [3];
  logic [2:0]         error_huge_6;
  logic [3:0]         frame_coarse_6;
  logic [2:0]         near_zero_6;
  logic [2:0]         near_sign_6;
  logic [25:0]        near_mant_6 [3];
  logic [2:0]         flat_6;
  logic [2:0]         negative_6;
  logic               escape_6;
  logic               has_products_6;
  logic signed [9:0]  below_6 [3];
  logic [2:0]         below_frac_6;
  logic signed [9:0]  above_6 [3];
  logic [2:0]         above_frac_6;
  logic [31:0]        t_min_6;
  logic [31:0]        t_max_6;
  logic               reversed_6;

  assign frame_coarse[3] = frame_shift >= 12'sd16;

  always_ff @(posedge gated_clk[5]) begin
    t0_zero_6 <= t0_zero;
    t0_sign_6 <= t0_sign;
    t0_exp_6 <= t0_exp;
    t0_mant_6 <= t0_mant;
    value_shift_6 <= value_shift;
    base_shift_6 <= base_shift;
    frame_shift_6 <= frame_shift[3:0];
    delta_exp_6 <= delta_exp;
    step_units_6 <= step_units;
    step_inexact_6 <= step_units_inexact;
    axis_gap_6 <= axis_gap;
    axis_frame_shift_6 <= axis_frame_shift;
    widen_shift_6 <= widen_shift;
    error_huge_6 <= error_fixed_huge;
    frame_coarse_6 <= frame_coarse;
    near_zero_6 <= near_zero_5;
    near_sign_6 <= near_sign_5;
    near_mant_6 <= near_mant_5;
    flat_6 <= flat_5;
    negative_6 <= negative_5;
    escape_6 <= escape_5;
    has_products_6 <= has_products_5;
    below_6 <= below_5;
    below_frac_6 <= below_frac_5;
    above_6 <= above_5;
    above_frac_6 <= above_frac_5;
    t_min_6 <= t_min_5;
    t_max_6 <= t_max_5;
    reversed_6 <= reversed_5;
  end

  // stage 6: differences from t0, on each axis's frame and on the interval's frame
  logic               operand_zero [5];
  logic               operand_sign [5];
  logic [25:0]        operand_mant [5];
  logic signed [30:0] diff_low [5];
  logic signed [30:0] diff_high [5];
  logic [4:0]         diff_above;
  logic [4:0]         diff_below;

  for (genvar a = 0; a < 3; a++) begin : g_near_operand
    assign operand_zero[a] = near_zero_6[a];
    assign operand_sign[a] = near_sign_6[a];
    assign operand_mant[a] = near_mant_6[a];
  end

  assign operand_zero[3] = t_min_6[30:23] == 8'd0;
  assign operand_sign[3] = t_min_6[31];
  assign operand_mant[3] = {1'b1, t_min_6[22:0], 2'd0};
  assign operand_zero[4] = t_max_6[30:23] == 8'd0;
  assign operand_sign[4] = t_max_6[31];
  assign operand_mant[4] = {1'b1, t_max_6[22:0], 2'd0};

  for (genvar i = 0; i < 5; i++) begin : g_rebase
    btu_tile_rebase u_rebase (
      .value_zero  (operand_zero[i]),
      .value_sign  (operand_sign[i]),
      .value_shift (value_shift_6[i]),
      .value_mant  (operand_mant[i]),
      .base_zero   (t0_zero_6),
      .base_sign   (t0_sign_6),
      .base_shift  (base_shift_6[i]),
      .base_mant   (t0_mant_6),
      .widen       (i < 3),
      .widen_shift ((i < 3) ? widen_shift_6[i % 3] : 5'd0),
      .low         (diff_low[i]),
      .high        (diff_high[i]),
      .above       (diff_above[i]),
      .below       (diff_below[i])
    );
  end

  // distance frame: t0 + k delta is summed on a grid of 2^(top - 14)
  logic signed [11:0] sum_top;
  logic signed [11:0] t0_span;

  assign t0_span = delta_exp_6 + 12'(P) + 12'sd2;
  assign sum_top = (t0_zero_6 || t0_exp_6 + 12'sd1 < t0_span) ? t0_span : t0_exp_6 + 12'sd1;

  logic signed [30:0] diff_low_7 [5];
  logic signed [30:0] diff_high_7 [5];
  logic [4:0]         diff_above_7;
  logic [4:0]         diff_below_7;
  logic [3:0]         operand_shift_7 [5];
  logic [3:0]         frame_coarse_7;
  logic               t0_zero_7;
  logic               t0_sign_7;
  logic signed [11:0] t0_exp_7;
  logic [25:0]        t0_mant_7;
  logic signed [11:0] delta_exp_7;
  logic signed [11:0] sum_top_7;
  logic [P-1:0]       step_units_7 [3];
  logic [2:0]         step_inexact_7;
  logic [4:0]         axis_gap_7 [3];
  logic [2:0]         error_huge_7;
  logic [2:0]         flat_7;
  logic [2:0]         negative_7;
  logic               escape_7;
  logic               has_products_7;
  logic signed [9:0]  below_7 [3];
  logic [2:0]         below_frac_7;
  logic signed [9:0]  above_7 [3];
  logic [2:0]         above_frac_7;
  logic [31:0]        t_min_7;
  logic               reversed_7;

  always_ff @(posedge gated_clk[6]) begin
    diff_low_7 <= diff_low;
    diff_high_7 <= diff_high;
    diff_above_7 <= diff_above;
    diff_below_7 <= diff_below;
    operand_shift_7 <= '{axis_frame_shift_6[0], axis_frame_shift_6[1], axis_frame_shift_6[2], frame_shift_6, frame_shift_6};
    frame_coarse_7 <= frame_coarse_6;
    t0_zero_7 <= t0_zero_6;
    t0_sign_7 <= t0_sign_6;
    t0_exp_7 <= t0_exp_6;
    t0_mant_7 <= t0_mant_6;
    delta_exp_7 <= delta_exp_6;
    sum_top_7 <= sum_top;
    step_units_7 <= step_units_6;
    step_inexact_7 <= step_inexact_6;
    axis_gap_7 <= axis_gap_6;
    error_huge_7 <= error_huge_6;
    flat_7 <= flat_6;
    negative_7 <= negative_6;
    escape_7 <= escape_6;
    has_products_7 <= has_products_6;
    below_7 <= below_6;
    below_frac_7 <= below_frac_6;
    above_7 <= above_6;
    above_frac_7 <= above_frac_6;
    t_min_7 <= t_min_6;
    reversed_7 <= reversed_6;
  end

  assign negative_next = negative_7;

  // stage 7: scale to units of delta / 256
  logic signed [P+11:0] units_low [5];
  logic [4:0]           units_minus_inf;
  logic signed [P+11:0] units_high [5];
  logic [4:0]           units_plus_inf;

  for (genvar i = 0; i < 5; i++) begin : g_scale
    btu_tile_scale #(
      .PLANE_BITS(P)
    ) u_scale (
      .low          (diff_low_7[i]),
      .high         (diff_high_7[i]),
      .above        (diff_above_7[i]),
      .below        (diff_below_7[i]),
      .shift        (operand_shift_7[i]),
      .coarse       (frame_coarse_7[(i < 3) ? i : 3]),
      .low_units    (units_low[i]),
      .low_minus_inf(units_minus_inf[i]),
      .high_units   (units_high[i]),
      .high_plus_inf(units_plus_inf[i])
    );
  end

  // interval ends in whole delta steps, rounded outward or inward
  logic signed [P+2:0] interval_low [2];
  logic signed [P+2:0] interval_high [2];

  for (genvar i = 0; i < 2; i++) begin : g_interval
    logic signed [P+3:0] floor_steps;
    logic signed [P+3:0] ceil_steps;

    assign floor_steps = (P+4)'(units_low[3+i] >>> 8);
    assign ceil_steps = (P+4)'(units_high[3+i] >>> 8) + ((units_high[3+i][7:0] != 8'd0) ? (P+4)'(1) : (P+4)'(0));
    assign interval_low[i] = units_minus_inf[3+i] ? MINUS_INF : (floor_steps > (P+4)'(TOP)) ? TOP : (floor_steps < (P+4)'(BOTTOM)) ? MINUS_INF : (P+3)'(floor_steps);
    assign interval_high[i] = units_plus_inf[3+i] ? PLUS_INF : (ceil_steps > (P+4)'(TOP)) ? PLUS_INF : (ceil_steps < (P+4)'(BOTTOM)) ? BOTTOM : (P+3)'(ceil_steps);
  end

  // t0 on the distance grid with twelve fraction bits
  // t0 has at most twelve mantissa bits below the grid, so it is exact here. Rounded down to
  // the grid before the sum, it can take a code step off a sum just above a code boundary.
  logic [11:0] t0_right_sum;
  logic [25:0] t0_sum_magnitude;
  logic signed [11:0] entry_shift_full;

  assign t0_right_sum = 12'(sum_top_7 - t0_exp_7 - 12'sd1);
  assign t0_sum_magnitude = (t0_right_sum > 12'd25) ? 26'd0 : (t0_mant_7 >> t0_right_sum[4:0]);
  assign entry_shift_full = sum_top_7 - 12'sd14 - delta_exp_7 + 12'sd4;

  // binary32 t_min rounded down to the distance code
  logic [10:0] t_min_rounded;

  assign t_min_rounded = t_min_7[30:20] + ((t_min_7[19:0] != 20'd0) ? 11'd1 : 11'd0);

  always_ff @(posedge gated_clk[7]) begin
    flat <= flat_7;
    negative <= negative_7;
    for (int a = 0; a < 3; a++) begin
      start_low[a] <= units_low[a];
      start_minus_inf[a] <= units_minus_inf[a];
      start_high[a] <= units_high[a];
      start_plus_inf[a] <= units_plus_inf[a];
    end
    step_low <= step_units_7;
    step_inexact <= step_inexact_7;
    axis_shift <= axis_gap_7;
    for (int a = 0; a < 3; a++) begin
      axis_limit[a] <= ((P+2)'(1) << (P + 1)) >> axis_gap_7[a];
    end
    error_huge <= error_huge_7;
    below_limit <= below_7;
    below_frac <= below_frac_7;
    above_limit <= above_7;
    above_frac <= above_frac_7;
    t_min_low <= has_products_7 ? interval_low[0] : (P+3)'(0);
    t_min_high <= has_products_7 ? interval_high[0] : (P+3)'(0);
    t_max_low <= has_products_7 ? interval_low[1] : (P+3)'(0);
    t_max_high <= has_products_7 ? interval_high[1] : (P+3)'(0);
    escape <= escape_7;
    reversed <= reversed_7;
    has_products <= has_products_7;
    base_frame <= t0_zero_7 ? 29'sd0 : t0_sign_7 ? -$signed({3'b0, t0_sum_magnitude}) : $signed({3'b0, t0_sum_magnitude});
    entry_shift <= (entry_shift_full > 12'sd31) ? 5'd31 : 5'(entry_shift_full);
    frame_lsb <= sum_top_7 - 12'sd14 + 12'sd127;
    t_min_code <= (t_min_7[30:23] == 8'd0) ? 12'd0 : t_min_7[31] ? {1'b1, t_min_rounded} : t_min_7[31:20];
  end

endmodule
