module btu_tile #(
  parameter int PLANE_BITS = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out,
  input  logic         ray_valid,
  output logic         ray_ready,
  input  logic         ray_slot,
  input  logic [255:0] ray_data,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [1:0]   in_gen,
  input  logic         in_replay_enable,
  input  logic [319:0] in_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,
  output logic [1:0]   res_gen,
  output logic         str_valid,
  input  logic         str_ready,
  output logic [255:0] str_data
);

  localparam int P = PLANE_BITS;

  // chains are stitched in the layout
  assign scan_out = 6'd0;

  logic ray_write;
  logic node_write;

  assign ray_write = ray_valid && ray_ready;
  assign node_write = in_valid && in_ready;

  // ray slots
  logic [255:0] ray [2];

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic slot_clk;

    btu_clock_gate u_gate (
      .clk        (clk),
      .enable     (ray_write && ray_slot == 1'(s)),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    logic [255:0] ray_q;

    always_ff @(posedge slot_clk) begin
      ray_q <= ray_data;
    end

    assign ray[s] = ray_q;
  end

  // stage valids and store index; a node occupies stage k in cycle T + k
  logic [11:0] stage_valid;
  logic [2:0]  stage_index [12];
  logic [2:0]  write_index;
  logic        node_waiting;
  logic        node_enter;
  logic        wait_next;

  // The plane stage takes a node every second cycle. A node accepted right after
  // another one stays a second cycle in the input register and enters one cycle late.
  assign node_enter = (node_write && !stage_valid[0]) || node_waiting;
  assign wait_next = node_write && stage_valid[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 12'd0;
      node_waiting <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[10:0], node_enter};
      node_waiting <= wait_next;
    end
  end

  always_ff @(posedge clk) begin
    if (node_write) begin
      stage_index[0] <= write_index;
    end
    for (int k = 1; k < 12; k++) begin
      stage_index[k] <= stage_index[k-1];
    end
  end

  // input register
  logic         input_clk;
  logic [95:0]  node_parent;
  logic [23:0]  node_scale;
  logic [15:0]  node_slot;

  btu_clock_gate u_input_gate (
    .clk        (clk),
    .enable     (node_write),
    .test_enable(scan_en),
    .gated_clk  (input_clk)
  );

  always_ff @(posedge input_clk) begin
    node_parent <= in_data[95:0];
    node_scale <= in_data[119:96];
    node_slot <= {16{in_data[312]}};
  end

  // A node that waits in the input register reads its ray one cycle late, so
  // both inputs close for that cycle. A ray write taken at an edge is then seen
  // by every node accepted at that edge or later, and by none accepted earlier.
  logic space_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      ray_ready <= 1'b0;
    end else begin
      in_ready <= space_next && !wait_next;
      ray_ready <= !wait_next;
    end
  end

  // setup, stages 0 to 7
  logic [255:0]         node_ray;
  logic [2:0]           flat;
  logic [2:0]           negative;
  logic [2:0]           negative_next;
  logic signed [P+11:0] start_low [3];
  logic [2:0]           start_minus_inf;
  logic signed [P+11:0] start_high [3];
  logic [2:0]           start_plus_inf;
  logic [P-1:0]         step_low [3];
  logic [2:0]           step_inexact;
  logic [4:0]           axis_shift [3];
  logic [P+1:0]         axis_limit [3];
  logic [2:0]           error_huge;
  logic signed [9:0]    below_limit [3];
  logic [2:0]           below_frac;
  logic signed [9:0]    above_limit [3];
  logic [2:0]           above_frac;
  logic signed [P+2:0]  t_min_low;
  logic signed [P+2:0]  t_min_high;
  logic signed [P+2:0]  t_max_low;
  logic signed [P+2:0]  t_max_high;
  logic                 escape;
  logic                 reversed;
  logic                 has_products;
  logic signed [28:0]   base_frame;
  logic [4:0]           entry_shift;
  logic signed [11:0]   frame_lsb;
  logic [11:0]          t_min_code;

  // ray select, one slot copy for every 16 bits to keep stage 0 short
  for (genvar b = 0; b < 16; b++) begin : g_ray_select
    assign node_ray[16*b+:16] = node_slot[b] ? ray[1][16*b+:16] : ray[0][16*b+:16];
  end

  btu_tile_setup #(
    .PLANE_BITS(P)
  ) u_setup (
    .clk            (clk),
    .scan_en        (scan_en),
    .stage_valid    (stage_valid[7:0]),
    .parent         (node_parent),
    .scale_field    (node_scale),
    .origin         (node_ray[95:0]),
    .inv_dir        (node_ray[191:96]),
    .t_min          (node_ray[223:192]),
    .t_max          (node_ray[255:224]),
    .flat           (flat),
    .negative       (negative),
    .negative_next  (negative_next),
    .start_low      (start_low),
    .start_minus_inf(start_minus_inf),
    .start_high     (start_high),
    .start_plus_inf (start_plus_inf),
    .step_low       (step_low),
    .step_inexact   (step_inexact),
    .axis_shift     (axis_shift),
    .axis_limit     (axis_limit),
    .error_huge     (error_huge),
    .below_limit    (below_limit),
    .below_frac     (below_frac),
    .above_limit    (above_limit),
    .above_frac     (above_frac),
    .t_min_low      (t_min_low),
    .t_min_high     (t_min_high),
    .t_max_low      (t_max_low),
    .t_max_high     (t_max_high),
    .escape         (escape),
    .reversed       (reversed),
    .has_products   (has_products),
    .base_frame     (base_frame),
    .entry_shift    (entry_shift),
    .frame_lsb      (frame_lsb),
    .t_min_code     (t_min_code)
  );

  // child offsets of the current pair, read from the store
  logic        pair_clk;
  logic [95:0] read_offsets;
  logic [95:0] pair_offsets;

  btu_clock_gate u_pair_gate (
    .clk        (clk),
    .enable     (stage_valid[7] || stage_valid[8]),
    .test_enable(scan_en),
    .gated_clk  (pair_clk)
  );

  // offsets are stored as near and far plane counts, 255 - q on a negative axis
  logic [2:0]  pair_negative;
  logic [95:0] plane_offsets;

  assign pair_negative = stage_valid[7] ? negative_next : negative;

  for (genvar c = 0; c < 2; c++) begin : g_pick
    for (genvar a = 0; a < 3; a++) begin : g_axis
      logic [7:0] q_low;
      logic [7:0] q_high;

      assign q_low = read_offsets[48*c+16*a+:8];
      assign q_high = read_offsets[48*c+16*a+8+:8];
      assign plane_offsets[48*c+16*a+:8] = pair_negative[a] ? ~q_high : q_low;
      assign plane_offsets[48*c+16*a+8+:8] = pair_negative[a] ? ~q_low : q_high;
    end
  end

  always_ff @(posedge pair_clk) begin
    pair_offsets <= plane_offsets;
  end

  // stage 8: plane bounds of two children
  logic signed [P+2:0] near_low [2][3];
  logic signed [P+2:0] near_high [2][3];
  logic signed [P+2:0] far_low [2][3];
  logic signed [P+2:0] far_high [2][3];
  logic [1:0]          near_low_clip [2][3];
  logic [1:0]          near_high_clip [2][3];
  logic [1:0]          far_low_clip [2][3];
  logic [1:0]          far_high_clip [2][3];
  logic [1:0]          flat_empty;
  logic [1:0]          flat_unsure;
  logic [1:0]          empty;

  for (genvar c = 0; c < 2; c++) begin : g_plane
    btu_tile_plane #(
      .PLANE_BITS(P)
    ) u_plane (
      .offsets        (pair_offsets[48*c+:48]),
      .flat           (flat),
      .start_low      (start_low),
      .start_minus_inf(start_minus_inf),
      .start_high     (start_high),
      .start_plus_inf (start_plus_inf),
      .step_low       (step_low),
      .step_inexact   (step_inexact),
      .axis_shift     (axis_shift),
      .axis_limit     (axis_limit),
      .error_huge     (error_huge),
      .below_limit    (below_limit),
      .below_frac     (below_frac),
      .above_limit    (above_limit),
      .above_frac     (above_frac),
      .near_low       (near_low[c]),
      .near_high      (near_high[c]),
      .far_low        (far_low[c]),
      .far_high       (far_high[c]),
      .near_low_clip  (near_low_clip[c]),
      .near_high_clip (near_high_clip[c]),
      .far_low_clip   (far_low_clip[c]),
      .far_high_clip  (far_high_clip[c]),
      .flat_empty     (flat_empty[c]),
      .flat_unsure    (flat_unsure[c]),
      .empty          (empty[c])
    );
  end

  logic                plane_clk;
  logic                interval_clk;
  logic signed [P+2:0] near_low_9 [2][3];
  logic signed [P+2:0] near_high_9 [2][3];
  logic signed [P+2:0] far_low_9 [2][3];
  logic signed [P+2:0] far_high_9 [2][3];
  logic [1:0]          near_low_clip_9 [2][3];
  logic [1:0]          near_high_clip_9 [2][3];
  logic [1:0]          far_low_clip_9 [2][3];
  logic [1:0]          far_high_clip_9 [2][3];
  logic [1:0]          flat_empty_9;
  logic [1:0]          flat_unsure_9;
  logic [1:0]          empty_9;
  logic signed [P+2:0] t_min_low_9;
  logic signed [P+2:0] t_min_high_9;
  logic signed [P+2:0] t_max_low_9;
  logic signed [P+2:0] t_max_high_9;
  logic                escape_9;
  logic                reversed_9;
  logic                usable_9;
  logic signed [28:0]  base_frame_9;
  logic [4:0]          entry_shift_9;
  logic signed [11:0]  frame_lsb_9;
  logic [11:0]         t_min_code_9;

  btu_clock_gate u_plane_gate (
    .clk        (clk),
    .enable     (stage_valid[8] || stage_valid[9]),
    .test_enable(scan_en),
    .gated_clk  (plane_clk)
  );

  btu_clock_gate u_interval_gate (
    .clk        (clk),
    .enable     (stage_valid[8]),
    .test_enable(scan_en),
    .gated_clk  (interval_clk)
  );

  always_ff @(posedge plane_clk) begin
    near_low_9 <= near_low;
    near_high_9 <= near_high;
    far_low_9 <= far_low;
    far_high_9 <= far_high;
    near_low_clip_9 <= near_low_clip;
    near_high_clip_9 <= near_high_clip;
    far_low_clip_9 <= far_low_clip;
    far_high_clip_9 <= far_high_clip;
    flat_empty_9 <= flat_empty;
    flat_unsure_9 <= flat_unsure;
    empty_9 <= empty;
  end

  // node values that outlive the next node's setup
  always_ff @(posedge interval_clk) begin
    t_min_low_9 <= t_min_low;
    t_min_high_9 <= t_min_high;
    t_max_low_9 <= t_max_low;
    t_max_high_9 <= t_max_high;
    escape_9 <= escape;
    reversed_9 <= reversed;
    usable_9 <= has_products && !escape;
    base_frame_9 <= base_frame;
    entry_shift_9 <= entry_shift;
    frame_lsb_9 <= frame_lsb;
    t_min_code_9 <= t_min_code;
  end

  // stage 9: slab and verdict
  logic [1:0]          hit;
  logic [1:0]          miss;
  logic signed [P+2:0] entry [2];

  for (genvar c = 0; c < 2; c++) begin : g_slab
    btu_tile_slab #(
      .PLANE_BITS(P)
    ) u_slab (
      .near_low       (near_low_9[c]),
      .near_high      (near_high_9[c]),
      .far_low        (far_low_9[c]),
      .far_high       (far_high_9[c]),
      .near_low_clip  (near_low_clip_9[c]),
      .near_high_clip (near_high_clip_9[c]),
      .far_low_clip   (far_low_clip_9[c]),
      .far_high_clip  (far_high_clip_9[c]),
      .flat_empty     (flat_empty_9[c]),
      .flat_unsure    (flat_unsure_9[c]),
      .empty          (empty_9[c]),
      .t_min_low      (t_min_low_9),
      .t_min_high     (t_min_high_9),
      .t_max_low      (t_max_low_9),
      .t_max_high     (t_max_high_9),
      .escape         (escape_9),
      .reversed       (reversed_9),
      .hit            (hit[c]),
      .miss           (miss[c]),
      .entry          (entry[c])
    );
  end

  logic                verdict_clk;
  logic                distance_clk;
  logic [1:0]          hit_10;
  logic [1:0]          miss_10;
  logic signed [P+2:0] entry_10 [2];
  logic                usable_10;
  logic signed [28:0]  base_frame_10;
  logic [4:0]          entry_shift_10;
  logic signed [11:0]  frame_lsb_10;
  logic [11:0]         t_min_code_10;

  btu_clock_gate u_verdict_gate (
    .clk        (clk),
    .enable     (stage_valid[9] || stage_valid[10]),
    .test_enable(scan_en),
    .gated_clk  (verdict_clk)
  );

  btu_clock_gate u_distance_gate (
    .clk        (clk),
    .enable     (stage_valid[9]),
    .test_enable(scan_en),
    .gated_clk  (distance_clk)
  );

  always_ff @(posedge verdict_clk) begin
    hit_10 <= hit;
    miss_10 <= miss;
    entry_10 <= entry;
  end

  always_ff @(posedge distance_clk) begin
    usable_10 <= usable_9;
    base_frame_10 <= base_frame_9;
    entry_shift_10 <= entry_shift_9;
    frame_lsb_10 <= frame_lsb_9;
    t_min_code_10 <= t_min_code_9;
  end

  // stage 10: entry distance codes
  logic [11:0] code [2];

  for (genvar c = 0; c < 2; c++) begin : g_distance
    btu_tile_distance #(
      .PLANE_BITS(P)
    ) u_distance (
      .miss       (miss_10[c]),
      .entry      (entry_10[c]),
      .usable     (usable_10),
      .base_frame (base_frame_10),
      .entry_shift(entry_shift_10),
      .frame_lsb  (frame_lsb_10),
      .t_min_code (t_min_code_10),
      .code       (code[c])
    );
  end

  // first pair waits one cycle for the second
  logic        first_clk;
  logic [23:0] first_code;
  logic [1:0]  first_hit;
  logic [1:0]  first_straddle;

  btu_clock_gate u_first_gate (
    .clk        (clk),
    .enable     (stage_valid[10]),
    .test_enable(scan_en),
    .gated_clk  (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_code <= {code[1], code[0]};
    first_hit <= hit_10;
    first_straddle <= ~hit_10 & ~miss_10;
  end

  btu_tile_store u_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write         (node_write),
    .node          (in_data),
    .gen           (in_gen),
    .replay_enable (in_replay_enable),
    .write_index   (write_index),
    .read_index    (stage_valid[7] ? stage_index[7] : stage_index[8]),
    .read_upper    (!stage_valid[7]),
    .read_offsets  (read_offsets),
    .complete      (stage_valid[11]),
    .complete_index(stage_index[11]),
    .codes         ({code[1], code[0], first_code}),
    .hit           ({hit_10, first_hit}),
    .straddle      ({~hit_10 & ~miss_10, first_straddle}),
    .space_next    (space_next),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_gen       (res_gen),
    .str_valid     (str_valid),
    .str_ready     (str_ready),
    .str_data      (str_data)
  );

endmodule
