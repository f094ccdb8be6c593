module btu_tile_plane #(
  parameter int PLANE_BITS = 12
) (
  input  logic [47:0]                   offsets,
  input  logic [2:0]                    flat,
  input  logic signed [PLANE_BITS+11:0] start_low [3],
  input  logic [2:0]                    start_minus_inf,
  input  logic signed [PLANE_BITS+11:0] start_high [3],
  input  logic [2:0]                    start_plus_inf,
  input  logic [PLANE_BITS-1:0]         step_low [3],
  input  logic [2:0]                    step_inexact,
  input  logic [4:0]                    axis_shift [3],
  input  logic [PLANE_BITS+1:0]         axis_limit [3],
  input  logic [2:0]                    error_huge,
  input  logic signed [9:0]             below_limit [3],
  input  logic [2:0]                    below_frac,
  input  logic signed [9:0]             above_limit [3],
  input  logic [2:0]                    above_frac,
  output logic signed [PLANE_BITS+2:0]  near_low [3],
  output logic signed [PLANE_BITS+2:0]  near_high [3],
  output logic signed [PLANE_BITS+2:0]  far_low [3],
  output logic signed [PLANE_BITS+2:0]  far_high [3],
  output logic [1:0]                    near_low_clip [3],
  output logic [1:0]                    near_high_clip [3],
  output logic [1:0]                    far_low_clip [3],
  output logic [1:0]                    far_high_clip [3],
  output logic                          flat_empty,
  output logic                          flat_unsure,
  output logic                          empty
);

  localparam int P = PLANE_BITS;
  localparam int SUM_BITS = P + 14;
  localparam int LOCAL_BITS = P + 6;
  localparam logic signed [P+2:0] MINUS_INF = -((P+3)'(1) <<< (P + 2));
  localparam logic signed [P+2:0] PLUS_INF = ((P+3)'(1) <<< (P + 2)) - (P+3)'(1);

  logic [2:0] axis_empty;
  logic [2:0] axis_outside;
  logic [2:0] axis_unsure;

  for (genvar a = 0; a < 3; a++) begin : g_axis
    logic [7:0] q_near;
    logic [7:0] q_far;

    // near and far counts; they are q_lo and q_hi on an axis without products
    assign q_near = offsets[16*a+:8];
    assign q_far = offsets[16*a+8+:8];
    assign axis_empty[a] = q_near > q_far;

    logic signed [SUM_BITS-1:0] low_base;
    logic signed [SUM_BITS-1:0] high_base;

    assign low_base = SUM_BITS'(start_low[a]);
    assign high_base = SUM_BITS'(start_high[a]) + SUM_BITS'(255);

    logic [7:0] q_pick [2];
    logic signed [P+2:0] bound_low [2];
    logic signed [P+2:0] bound_high [2];
    logic [1:0]          clip_low [2];
    logic [1:0]          clip_high [2];

    assign q_pick[0] = q_near;
    assign q_pick[1] = q_far;

    for (genvar k = 0; k < 2; k++) begin : g_plane
      logic [P+7:0]                 step_sum;
      logic signed [SUM_BITS-1:0]   low_sum;
      logic signed [SUM_BITS-1:0]   high_sum;
      logic signed [LOCAL_BITS-1:0] low_local;
      logic signed [LOCAL_BITS-1:0] high_local;
      logic signed [LOCAL_BITS-1:0] limit;
      logic signed [P+2:0]          low_steps;
      logic signed [P+2:0]          high_steps;

      assign step_sum = q_pick[k] * step_low[a];
      assign low_sum = low_base + SUM_BITS'(step_sum);
      assign high_sum = high_base + SUM_BITS'(step_sum) + (step_inexact[a] ? SUM_BITS'(q_pick[k]) : SUM_BITS'(0));

      // whole steps of this axis; the window edge in these steps is 2^(PLANE_BITS+1-gap),
      // so a value inside it scales by 2^gap without overflow
      assign low_local = LOCAL_BITS'(low_sum >>> 8);
      assign high_local = LOCAL_BITS'(high_sum >>> 8);
      assign limit = $signed({{(LOCAL_BITS-P-2){1'b0}}, axis_limit[a]});
      assign low_steps = (P+3)'(low_local) <<< axis_shift[a];
      assign high_steps = (P+3)'(high_local) <<< axis_shift[a];

      // saturation is only flagged here (01 above the window, 10 below) and applied in the slab stage
      assign bound_low[k] = low_steps;
      assign bound_high[k] = high_steps;
      assign clip_low[k] = (start_minus_inf[a] || error_huge[a] || low_local < -limit) ? 2'b10 : (low_local > limit) ? 2'b01 : 2'b00;
      assign clip_high[k] = (start_plus_inf[a] || error_huge[a] || high_local > limit) ? 2'b01 : (high_local < -limit) ? 2'b10 : 2'b00;
    end

    // an axis without products bounds nothing, and its limits decide the slab
    assign near_low[a] = flat[a] ? MINUS_INF : bound_low[0];
    assign near_high[a] = flat[a] ? MINUS_INF : bound_high[0];
    assign far_low[a] = flat[a] ? PLUS_INF : bound_low[1];
    assign far_high[a] = flat[a] ? PLUS_INF : bound_high[1];
    assign near_low_clip[a] = flat[a] ? 2'b00 : clip_low[0];
    assign near_high_clip[a] = flat[a] ? 2'b00 : clip_high[0];
    assign far_low_clip[a] = flat[a] ? 2'b00 : clip_low[1];
    assign far_high_clip[a] = flat[a] ? 2'b00 : clip_high[1];

    logic signed [9:0] q_low_signed;
    logic signed [9:0] q_high_signed;
    logic low_inside;
    logic low_outside;
    logic high_inside;
    logic high_outside;

    assign q_low_signed = $signed({2'b0, q_near});
    assign q_high_signed = $signed({2'b0, q_far});
    assign low_inside = q_low_signed <= below_limit[a];
    assign low_outside = q_low_signed > above_limit[a];
    assign high_inside = above_frac[a] ? (q_high_signed > above_limit[a]) : (q_high_signed >= above_limit[a]);
    assign high_outside = below_frac[a] ? (q_high_signed <= below_limit[a]) : (q_high_signed < below_limit[a]);
    assign axis_outside[a] = flat[a] && (low_outside || high_outside);
    assign axis_unsure[a] = flat[a] && !(low_outside || high_outside) && !(low_inside && high_inside);
  end

  assign flat_empty = |axis_outside;
  assign flat_unsure = |axis_unsure;
  assign empty = |axis_empty;

endmodule
