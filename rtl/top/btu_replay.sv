module btu_replay #(
  parameter int ENTRY_BITS = 237
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  output logic                  pop_request,
  input  logic                  pop_pending,
  input  logic                  entry_valid,
  input  logic [ENTRY_BITS-1:0] entry_data,
  output logic                  mirror_read,
  output logic [5:0]            mirror_read_addr,
  input  logic [255:0]          ray_data,
  output logic                  rp_valid,
  input  logic                  rp_ready,
  output logic [1:0]            rp_column,
  output logic [1:0]            rp_gen,
  output logic [63:0]           rp_data,
  output logic                  busy
);

  // straddle entry fields
  localparam int ORIGIN_LSB = 0;
  localparam int EXPONENT_LSB = 96;
  localparam int OFFSET_LSB = 120;
  localparam int CHILD_LSB = 168;
  localparam int RAY_ID_LSB = 170;
  localparam int GEN_LSB = 174;
  localparam int TAG_LSB = 176;
  localparam int HIT_LSB = 180;
  localparam int STRADDLE_LSB = 184;
  localparam int LAST_BIT = 188;
  localparam int DISTANCE_LSB = 189;

  // ray fields
  localparam int RAY_ORIGIN_LSB = 0;
  localparam int INVERSE_LSB = 96;
  localparam int T_MIN_LSB = 192;
  localparam int T_MAX_LSB = 224;

  localparam logic [31:0] NEGATIVE_INFINITY = 32'hFF80_0000;
  localparam logic [31:0] POSITIVE_INFINITY = 32'h7F80_0000;
  localparam logic [11:0] MISS_CODE = 12'h7F8;
  localparam int SLOTS = 4;

  function automatic logic [31:0] flush(input logic [31:0] value);
    if (value[30:23] == 8'd0)
      return {value[31], 31'd0};
    return value;
  endfunction

  function automatic logic [7:0] scale_exponent(input logic [7:0] field);
    if (field == 8'd0)
      return 8'd1;
    if (field == 8'hFF)
      return 8'hFE;
    return field;
  endfunction

  // x <= y with -0 equal to +0
  function automatic logic less_equal(input logic [31:0] x, input logic [31:0] y);
    if (x[30:0] == 31'd0 && y[30:0] == 31'd0)
      return 1'b1;
    if (x[31] != y[31])
      return x[31];
    if (!x[31])
      return x[30:0] <= y[30:0];
    return x[30:0] >= y[30:0];
  endfunction

  // largest code whose value is not above the distance
  function automatic logic [11:0] distance_code(input logic [31:0] value);
    if (value[30:0] == 31'd0)
      return 12'h000;
    if (!value[31])
      return value[31:20];
    return {1'b1, value[30:20] + 11'(value[19:0] != 20'd0)};
  endfunction

  // entry buffer and fetch control
  logic                  buffer_valid;
  logic                  buffer_committed;
  logic [ENTRY_BITS-1:0] buffer;
  logic                  commit;
  logic                  commit_delayed;
  logic                  load;
  logic                  active;
  logic [2:0]            plane;
  logic                  node_open;
  logic [2:0]            slot_count;
  logic                  operands_free;
  logic                  slot_free;

  // A child is committed when its mirror read is issued. The read is timed so
  // that the ray arrives in the cycle the operand registers come free, and a
  // first entry of a node is committed only with a result slot free, so the
  // arithmetic pipeline never stalls.
  assign operands_free = !active || plane >= 3'd3;
  assign slot_free = node_open || slot_count != 3'(SLOTS);
  assign commit = buffer_valid && !buffer_committed && operands_free && slot_free;
  assign pop_request = !pop_pending && (!buffer_valid || buffer_committed || commit);
  assign mirror_read = commit;
  assign mirror_read_addr = {buffer[RAY_ID_LSB +: 4], buffer[GEN_LSB +: 2]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      buffer_committed <= 1'b0;
      commit_delayed <= 1'b0;
      load <= 1'b0;
    end else begin
      if (entry_valid) begin
        buffer_valid <= 1'b1;
        buffer_committed <= 1'b0;
      end else if (load) begin
        buffer_valid <= 1'b0;
        buffer_committed <= 1'b0;
      end else if (commit) begin
        buffer_committed <= 1'b1;
      end
      commit_delayed <= commit;
      load <= commit_delayed;
    end
  end

  logic buffer_clk;

  btu_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (entry_valid),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer <= entry_data;
  end

  // operand registers of the child under test
  logic [31:0] origin [3];
  logic [31:0] inverse [3];
  logic [31:0] parent [3];
  logic [7:0]  exponent [3];
  logic [7:0]  offset [6];
  logic [1:0]  child;
  logic        child_last;
  logic        child_empty;
  logic [2:0]  inverted_offsets;
  logic        operand_clk;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      inverted_offsets[axis] = buffer[OFFSET_LSB + 16*axis +: 8] > buffer[OFFSET_LSB + 16*axis + 8 +: 8];
    end
  end

  btu_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      origin[axis] <= flush(ray_data[RAY_ORIGIN_LSB + 32*axis +: 32]);
      inverse[axis] <= flush(ray_data[INVERSE_LSB + 32*axis +: 32]);
      parent[axis] <= flush(buffer[ORIGIN_LSB + 32*axis +: 32]);
      exponent[axis] <= scale_exponent(buffer[EXPONENT_LSB + 8*axis +: 8]);
    end
    for (int k = 0; k < 6; k++) begin
      offset[k] <= buffer[OFFSET_LSB + 8*k +: 8];
    end
    child <= buffer[CHILD_LSB +: 2];
    child_last <= buffer[LAST_BIT];
    child_empty <= inverted_offsets != 3'd0;
  end

  // plane sequence lo x, hi x, lo y, hi y, lo z, hi z
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      plane <= 3'd0;
    end else if (load) begin
      active <= 1'b1;
      plane <= 3'd0;
    end else if (active) begin
      active <= plane != 3'd5;
      plane <= plane == 3'd5 ? 3'd0 : plane + 3'd1;
    end
  end

  // plane operands and q * s
  logic [1:0]  axis;
  logic [7:0]  q;
  logic [7:0]  axis_exponent;
  logic [31:0] axis_inverse;
  logic [2:0]  leading_one;
  logic [7:0]  q_normalized;
  logic [8:0]  q_exponent;
  logic [31:0] q_scaled;
  logic        no_products;

  logic [31:0] axis_parent;
  logic [31:0] axis_origin;

  assign axis = plane[2:1];

  always_comb begin
    q = offset[0];
    for (int k = 1; k < 6; k++) begin
      if (plane == 3'(k))
        q = offset[k];
    end
  end

  always_comb begin
    axis_parent = parent[0];
    axis_origin = origin[0];
    axis_inverse = inverse[0];
    axis_exponent = exponent[0];
    for (int k = 1; k < 3; k++) begin
      if (axis == 2'(k)) begin
        axis_parent = parent[k];
        axis_origin = origin[k];
        axis_inverse = inverse[k];
        axis_exponent = exponent[k];
      end
    end
  end

  always_comb begin
    leading_one = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (q[i])
        leading_one = 3'(i);
    end
  end

  assign q_normalized = q << (3'd7 - leading_one);
  assign q_exponent = {1'b0, axis_exponent} + {6'd0, leading_one};

  always_comb begin
    if (q == 8'd0)
      q_scaled = 32'd0;
    else if (q_exponent >= 9'd255)
      q_scaled = POSITIVE_INFINITY;
    else
      q_scaled = {1'b0, q_exponent[7:0], q_normalized[6:0], 16'd0};
  end

  // an infinite r or an overflowing s * r gives the axis no products
  assign no_products = axis_inverse[30:23] == 8'hFF || (axis_inverse[30:23] != 8'd0 && {1'b0, axis_inverse[30:23]} + {1'b0, axis_exponent} > 9'd381);

  // plane information carried down the pipeline
  typedef struct packed {
    logic       upper;
    logic       first_axis;
    logic       final_plane;
    logic       no_products;
    logic       empty;
    logic [1:0] child;
    logic       last;
  } plane_info_t;

  plane_info_t issue_info;

  assign issue_info.upper = plane[0];
  assign issue_info.first_axis = axis == 2'd0;
  assign issue_info.final_plane = plane == 3'd5;
  assign issue_info.no_products = no_products;
  assign issue_info.empty = child_empty;
  assign issue_info.child = child;
  assign issue_info.last = child_last;

  // valid of each stage: issue register, then three stages of each unit
  logic [9:0] stage_valid;
  logic       pair_valid;
  logic       accumulate_valid;
  logic       final_valid;
  logic       datapath_enable;
  logic       datapath_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= 10'd0;
    else
      stage_valid <= {stage_valid[8:0], active};
  end

  assign datapath_enable = active || stage_valid != 10'd0 || pair_valid || accumulate_valid;

  btu_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  logic [31:0] issue_parent;
  logic [31:0] issue_scaled;
  logic [31:0] issue_origin;
  logic [31:0] issue_inverse;
  plane_info_t issue_info_q;

  always_ff @(posedge datapath_clk) begin
    issue_parent <= axis_parent;
    issue_scaled <= q_scaled;
    issue_origin <= axis_origin;
    issue_inverse <= axis_inverse;
    issue_info_q <= issue_info;
  end

  // plane = fl(p + fl(q * s))
  logic [31:0] plane_position;
  logic [31:0] add_origin;
  logic [31:0] add_inverse;
  plane_info_t add_info;

  btu_fp32_add #(.SIDE_BITS(72)) u_plane_add (
    .clk      (datapath_clk),
    .a        (issue_parent),
    .b        (issue_scaled),
    .side_in  ({issue_origin, issue_inverse, issue_info_q}),
    .sum      (plane_position),
    .side_out ({add_origin, add_inverse, add_info})
  );

  // fl(plane - o), with the flat-axis test lo <= o or o <= hi beside it
  logic        inside_plane;
  logic [31:0] plane_offset;
  logic [31:0] sub_inverse;
  plane_info_t sub_info;
  logic        sub_inside;

  assign inside_plane = add_info.upper ? less_equal(add_origin, plane_position) : less_equal(plane_position, add_origin);

  btu_fp32_add #(.SIDE_BITS(41)) u_plane_sub (
    .clk      (datapath_clk),
    .a        (plane_position),
    .b        ({~add_origin[31], add_origin[30:0]}),
    .side_in  ({add_inverse, add_info, inside_plane}),
    .sum      (plane_offset),
    .side_out ({sub_inverse, sub_info, sub_inside})
  );

  // t = fl(fl(plane - o) * r)
  logic [31:0] plane_distance;
  plane_info_t mul_info;
  logic        mul_inside;

  btu_fp32_mul #(.SIDE_BITS(9)) u_plane_mul (
    .clk      (datapath_clk),
    .a        (plane_offset),
    .b        (sub_inverse),
    .side_in  ({sub_info, sub_inside}),
    .product  (plane_distance),
    .side_out ({mul_info, mul_inside})
  );

  // near and far of one axis
  logic        distance_valid;
  logic [31:0] lower_distance;
  logic        lower_inside;
  logic        lower_nearer;

  assign distance_valid = stage_valid[9];
  assign lower_nearer = less_equal(lower_distance, plane_distance);

  logic [31:0] pair_near;
  logic [31:0] pair_far;
  logic        pair_outside;
  plane_info_t pair_info;

  always_ff @(posedge datapath_clk) begin
    if (distance_valid && !mul_info.upper) begin
      lower_distance <= plane_distance;
      lower_inside <= mul_inside;
    end
    if (distance_valid && mul_info.upper) begin
      pair_near <= lower_nearer ? lower_distance : plane_distance;
      pair_far <= lower_nearer ? plane_distance : lower_distance;
      pair_outside <= !(lower_inside && mul_inside);
      pair_info <= mul_info;
    end
  end

  // entry and exit over the axes that take products
  logic [31:0] base_entry;
  logic [31:0] base_exit;
  logic        base_empty;
  logic [31:0] entry_planes;
  logic [31:0] exit_planes;
  logic        slab_empty;
  logic [1:0]  accumulate_child;
  logic        accumulate_last;
  logic        accumulate_child_empty;

  assign base_entry = pair_info.first_axis ? NEGATIVE_INFINITY : entry_planes;
  assign base_exit = pair_info.first_axis ? POSITIVE_INFINITY : exit_planes;
  assign base_empty = pair_info.first_axis ? 1'b0 : slab_empty;

  always_ff @(posedge datapath_clk) begin
    if (pair_valid) begin
      if (pair_info.no_products) begin
        entry_planes <= base_entry;
        exit_planes <= base_exit;
        slab_empty <= base_empty || pair_outside;
      end else begin
        entry_planes <= less_equal(base_entry, pair_near) ? pair_near : base_entry;
        exit_planes <= less_equal(pair_far, base_exit) ? pair_far : base_exit;
        slab_empty <= base_empty;
      end
      accumulate_child <= pair_info.child;
      accumulate_last <= pair_info.last;
      accumulate_child_empty <= pair_info.empty;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      accumulate_valid <= 1'b0;
      final_valid <= 1'b0;
    end else begin
      pair_valid <= distance_valid && mul_info.upper;
      accumulate_valid <= pair_valid && pair_info.final_plane;
      final_valid <= accumulate_valid;
    end
  end

  // t_min and t_max of the node, then the verdict
  logic [1:0]  alloc_pointer;
  logic [1:0]  merge_pointer;
  logic [1:0]  head_pointer;
  logic [31:0] slot_t_min [SLOTS];
  logic [31:0] slot_t_max [SLOTS];
  logic [31:0] node_t_min;
  logic [31:0] node_t_max;

  assign node_t_min = slot_t_min[merge_pointer];
  assign node_t_max = slot_t_max[merge_pointer];

  logic [31:0] final_entry;
  logic [31:0] final_exit;
  logic        final_miss;
  logic [1:0]  final_child;
  logic        final_last;

  always_ff @(posedge datapath_clk) begin
    if (accumulate_valid) begin
      final_entry <= less_equal(node_t_min, entry_planes) ? entry_planes : node_t_min;
      final_exit <= less_equal(exit_planes, node_t_max) ? exit_planes : node_t_max;
      final_miss <= slab_empty || accumulate_child_empty;
      final_child <= accumulate_child;
      final_last <= accumulate_last;
    end
  end

  logic        child_hit;
  logic [11:0] child_code;

  assign child_hit = !final_miss && less_equal(final_entry, final_exit);
  assign child_code = child_hit ? distance_code(final_entry) : MISS_CODE;

  // result slots, one per node, in queue order
  logic [3:0]  slot_ray_id [SLOTS];
  logic [1:0]  slot_gen [SLOTS];
  logic [3:0]  slot_tag [SLOTS];
  logic [3:0]  slot_hit [SLOTS];
  logic [3:0]  slot_straddle [SLOTS];
  logic [11:0] slot_distance [SLOTS][4];
  logic [SLOTS-1:0] slot_done;
  logic        allocate;
  logic        release_slot;
  logic        slot_enable;
  logic        slot_clk;

  assign allocate = load && !node_open;
  assign slot_enable = allocate || final_valid;

  btu_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_enable),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (allocate && alloc_pointer == 2'(slot)) begin
        slot_ray_id[slot] <= buffer[RAY_ID_LSB +: 4];
        slot_gen[slot] <= buffer[GEN_LSB +: 2];
        slot_tag[slot] <= buffer[TAG_LSB +: 4];
        slot_straddle[slot] <= buffer[STRADDLE_LSB +: 4];
        slot_t_min[slot] <= flush(ray_data[T_MIN_LSB +: 32]);
        slot_t_max[slot] <= flush(ray_data[T_MAX_LSB +: 32]);
      end
      for (int c = 0; c < 4; c++) begin
        if (allocate && alloc_pointer == 2'(slot)) begin
          slot_hit[slot][c] <= buffer[HIT_LSB + c];
          slot_distance[slot][c] <= buffer[DISTANCE_LSB + 12*c +: 12];
        end else if (final_valid && merge_pointer == 2'(slot) && final_child == 2'(c)) begin
          slot_hit[slot][c] <= slot_hit[slot][c] || child_hit;
          slot_distance[slot][c] <= child_code;
        end
      end
    end
  end

  // output register toward the result merges
  logic head_ready;
  logic result_clk;

  assign head_ready = slot_done[head_pointer];
  assign release_slot = head_ready && (!rp_valid || rp_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pointer <= 2'd0;
      merge_pointer <= 2'd0;
      head_pointer <= 2'd0;
      slot_count <= 3'd0;
      slot_done <= '0;
      node_open <= 1'b0;
      rp_valid <= 1'b0;
    end else begin
      if (allocate)
        alloc_pointer <= alloc_pointer + 2'd1;
      if (load)
        node_open <= !buffer[LAST_BIT];
      if (final_valid && final_last) begin
        merge_pointer <= merge_pointer + 2'd1;
        slot_done[merge_pointer] <= 1'b1;
      end
      if (release_slot) begin
        head_pointer <= head_pointer + 2'd1;
        slot_done[head_pointer] <= 1'b0;
      end
      if (allocate && !release_slot)
        slot_count <= slot_count + 3'd1;
      else if (release_slot && !allocate)
        slot_count <= slot_count - 3'd1;
      if (release_slot)
        rp_valid <= 1'b1;
      else if (rp_ready)
        rp_valid <= 1'b0;
    end
  end

  btu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (release_slot),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    rp_column <= slot_ray_id[head_pointer][3:2];
    rp_gen <= slot_gen[head_pointer];
    rp_data <= {slot_ray_id[head_pointer], slot_tag[head_pointer], slot_straddle[head_pointer], slot_hit[head_pointer], slot_distance[head_pointer][3], slot_distance[head_pointer][2], slot_distance[head_pointer][1], slot_distance[head_pointer][0]};
  end

  assign busy = buffer_valid || slot_count != 3'd0 || rp_valid;

endmodule
