module btu_tile_slab #(
  parameter int PLANE_BITS = 12
) (
  input  logic signed [PLANE_BITS+2:0] near_low [3],
  input  logic signed [PLANE_BITS+2:0] near_high [3],
  input  logic signed [PLANE_BITS+2:0] far_low [3],
  input  logic signed [PLANE_BITS+2:0] far_high [3],
  input  logic [1:0]                   near_low_clip [3],
  input  logic [1:0]                   near_high_clip [3],
  input  logic [1:0]                   far_low_clip [3],
  input  logic [1:0]                   far_high_clip [3],
  input  logic                         flat_empty,
  input  logic                         flat_unsure,
  input  logic                         empty,
  input  logic signed [PLANE_BITS+2:0] t_min_low,
  input  logic signed [PLANE_BITS+2:0] t_min_high,
  input  logic signed [PLANE_BITS+2:0] t_max_low,
  input  logic signed [PLANE_BITS+2:0] t_max_high,
  input  logic                         escape,
  input  logic                         reversed,
  output logic                         hit,
  output logic                         miss,
  output logic signed [PLANE_BITS+2:0] entry
);

  function automatic logic signed [PLANE_BITS+2:0] larger(input logic signed [PLANE_BITS+2:0] a, input logic signed [PLANE_BITS+2:0] b);
    larger = (a > b) ? a : b;
  endfunction

  function automatic logic signed [PLANE_BITS+2:0] smaller(input logic signed [PLANE_BITS+2:0] a, input logic signed [PLANE_BITS+2:0] b);
    smaller = (a < b) ? a : b;
  endfunction

  localparam logic signed [PLANE_BITS+2:0] TOP = (PLANE_BITS+3)'(1) <<< (PLANE_BITS + 1);
  localparam logic signed [PLANE_BITS+2:0] BOTTOM = -TOP;
  localparam logic signed [PLANE_BITS+2:0] MINUS_INF = -((PLANE_BITS+3)'(1) <<< (PLANE_BITS + 2));
  localparam logic signed [PLANE_BITS+2:0] PLUS_INF = ((PLANE_BITS+3)'(1) <<< (PLANE_BITS + 2)) - (PLANE_BITS+3)'(1);

  // saturation flagged by the plane stage
  logic signed [PLANE_BITS+2:0] near_lower [3];
  logic signed [PLANE_BITS+2:0] near_upper [3];
  logic signed [PLANE_BITS+2:0] far_lower [3];
  logic signed [PLANE_BITS+2:0] far_upper [3];

  for (genvar a = 0; a < 3; a++) begin : g_clip
    assign near_lower[a] = near_low_clip[a][1] ? MINUS_INF : near_low_clip[a][0] ? TOP : near_low[a];
    assign far_lower[a] = far_low_clip[a][1] ? MINUS_INF : far_low_clip[a][0] ? TOP : far_low[a];
    assign near_upper[a] = near_high_clip[a][0] ? PLUS_INF : near_high_clip[a][1] ? BOTTOM : near_high[a];
    assign far_upper[a] = far_high_clip[a][0] ? PLUS_INF : far_high_clip[a][1] ? BOTTOM : far_high[a];
  end

  // outward interval contains the reference interval, inward lies inside it
  logic signed [PLANE_BITS+2:0] outer_entry;
  logic signed [PLANE_BITS+2:0] outer_exit;
  logic signed [PLANE_BITS+2:0] inner_entry;
  logic signed [PLANE_BITS+2:0] inner_exit;

  assign outer_entry = larger(larger(t_min_low, near_lower[0]), larger(near_lower[1], near_lower[2]));
  assign outer_exit = smaller(smaller(t_max_high, far_upper[0]), smaller(far_upper[1], far_upper[2]));
  assign inner_entry = larger(larger(t_min_high, near_upper[0]), larger(near_upper[1], near_upper[2]));
  assign inner_exit = smaller(smaller(t_max_low, far_lower[0]), smaller(far_lower[1], far_lower[2]));

  assign miss = empty || reversed || (!escape && (flat_empty || outer_entry > outer_exit));
  assign hit = !miss && !escape && !flat_unsure && inner_entry <= inner_exit;
  assign entry = outer_entry;

endmodule
