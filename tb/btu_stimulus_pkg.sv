`timescale 1ns/1ps

package btu_stimulus_pkg;

  import btu_ref_pkg::*;

  function automatic logic [319:0] set_child(input logic [319:0] node, input int child,
                                             input int axis, input int q_lo, input int q_hi);
    node[120 + 48 * child + 16 * axis +: 8] = 8'(q_lo);
    node[120 + 48 * child + 16 * axis + 8 +: 8] = 8'(q_hi);
    return node;
  endfunction

  function automatic logic [319:0] set_parent(input logic [319:0] node, input int axis,
                                              input real origin, input int exponent);
    node[32 * axis +: 32] = bits32(origin);
    node[96 + 8 * axis +: 8] = 8'(exponent);
    return node;
  endfunction

  function automatic logic [319:0] set_key(input logic [319:0] node, input logic [3:0] ray_id,
                                           input logic [3:0] tag);
    node[315:312] = ray_id;
    node[319:316] = tag;
    return node;
  endfunction

  function automatic real ray_origin(input logic [255:0] ray, input int axis);
    return from32(ray[32 * axis +: 32]);
  endfunction

  function automatic real ray_direction(input logic [255:0] ray, input int axis);
    real inverse;
    inverse = from32(ray[96 + 32 * axis +: 32]);
    if (is_infinite(inverse))
      return 0.0;
    return 1.0 / inverse;
  endfunction

  // rays
  function automatic logic [255:0] random_ray(input real spread);
    real direction [3];
    real length;
    length = 0.0;
    while (length < 0.1) begin
      length = 0.0;
      for (int axis = 0; axis < 3; axis++) begin
        direction[axis] = random_real(-1.0, 1.0);
        if (direction[axis] > -0.002 && direction[axis] < 0.002)
          direction[axis] = 0.002;
        length += direction[axis] * direction[axis];
      end
    end
    length = $sqrt(length);
    return make_ray(random_real(-spread, spread), random_real(-spread, spread),
                    random_real(-spread, spread), direction[0] / length,
                    direction[1] / length, direction[2] / length, 0.0, 1.0e30);
  endfunction

  // flat in y: the inverse direction is infinite on y and the origin sits on a
  // multiple of 1/16, so node planes can be put exactly through it.
  function automatic logic [255:0] flat_ray(input real spread, input bit negative_zero);
    real angle;
    real origin_y;
    logic [255:0] ray;
    angle = random_real(0.0, 6.283185307179586);
    origin_y = real'(int'(random_real(-64.0, 64.0) * 16.0)) / 16.0;
    ray = make_ray(random_real(-spread, spread), origin_y, random_real(-spread, spread),
                   $cos(angle), 0.0, $sin(angle), 0.0, 1.0e30);
    if (negative_zero)
      ray[159:128] = 32'hFF80_0000;
    return ray;
  endfunction

  // nodes
  // a parent box of 256 steps per axis placed 10 to 1,000 of its widths along the ray,
  // with four children that tile it as a BVH split would.
  function automatic logic [319:0] realistic_node(input logic [255:0] ray);
    logic [319:0] node;
    real widths;
    real distance;
    int exponent;
    int split_x;
    int split_y;
    node = '0;
    exponent = 120 + int'(random_below(9));
    widths = 10.0 * $pow(100.0, random_real(0.0, 1.0));
    distance = widths * 255.0 * power2(exponent - 127);
    for (int axis = 0; axis < 3; axis++) begin
      int axis_exponent;
      real target;
      axis_exponent = exponent + int'(random_below(3)) - 1;
      target = ray_origin(ray, axis) + distance * ray_direction(ray, axis);
      node = set_parent(node, axis, target - random_real(16.0, 239.0) * power2(axis_exponent - 127),
                        axis_exponent);
    end
    split_x = 64 + int'(random_below(128));
    split_y = 64 + int'(random_below(128));
    for (int child = 0; child < 4; child++) begin
      int low_x;
      int high_x;
      int low_y;
      int high_y;
      low_x = child[0] ? split_x : 0;
      high_x = child[0] ? 255 : split_x;
      low_y = child[1] ? split_y : 0;
      high_y = child[1] ? 255 : split_y;
      node = set_child(node, child, 0, low_x + int'(random_below(12)), high_x - int'(random_below(12)));
      node = set_child(node, child, 1, low_y + int'(random_below(12)), high_y - int'(random_below(12)));
      node = set_child(node, child, 2, int'(random_below(40)), 255 - int'(random_below(40)));
      if (random_chance(3))
        node = set_child(node, child, int'(random_below(3)), 200, 100);
    end
    return node;
  endfunction

  // traversal traffic: a node of the straddle-rate model's BVH, about one node width wide,
  // whose centre lies within 0.75 of its extent of the point at distance widths along the
  // ray. Its four children come from two splits across the longest axes, or three cuts
  // along one, and shrink towards their contents.
  function automatic logic [319:0] traversal_node(input logic [255:0] ray, input real widths,
                                                  input int exponent);
    logic [319:0] node;
    real width;
    real extent [3];
    real parent [3];
    real scale [3];
    real low [4][3];
    real high [4][3];
    int order [3];
    node = '0;
    width = 255.0 * power2(exponent - 127);
    for (int axis = 0; axis < 3; axis++)
      extent[axis] = width * random_real(0.25, 1.0);
    extent[random_below(3)] = width;
    for (int axis = 0; axis < 3; axis++) begin
      real centre;
      int axis_exponent;
      centre = ray_origin(ray, axis) + widths * width * ray_direction(ray, axis) -
               random_real(-0.75, 0.75) * extent[axis];
      axis_exponent = int'($ceil($ln(extent[axis] / 255.0) / $ln(2.0) - 1.0e-9)) + 127;
      scale[axis] = power2(axis_exponent - 127);
      node = set_parent(node, axis, centre - extent[axis] / 2.0, axis_exponent);
      parent[axis] = from32(node[32 * axis +: 32]);
    end

    // axes by extent, longest first
    order = '{0, 1, 2};
    for (int i = 0; i < 2; i++)
      for (int j = 0; j < 2 - i; j++)
        if (extent[order[j + 1]] > extent[order[j]]) begin
          int swap;
          swap = order[j];
          order[j] = order[j + 1];
          order[j + 1] = swap;
        end

    // children
    for (int child = 0; child < 4; child++)
      for (int axis = 0; axis < 3; axis++) begin
        low[child][axis] = parent[axis];
        high[child][axis] = parent[axis] + extent[axis];
      end
    if (random_chance(70)) begin
      for (int split = 0; split < 2; split++) begin
        int axis;
        real fraction [2];
        axis = order[split];
        fraction[0] = random_real(0.3, 0.7);
        fraction[1] = random_real(0.3, 0.7);
        for (int child = 0; child < 4; child++) begin
          int half;
          real cut;
          half = split == 0 ? child / 2 : child % 2;
          cut = parent[axis] + extent[axis] * fraction[split == 0 ? 0 : child / 2];
          if (half == 0)
            high[child][axis] = cut;
          else
            low[child][axis] = cut;
        end
      end
    end else begin
      real edges [5];
      edges[0] = 0.0;
      edges[4] = 1.0;
      for (int i = 1; i < 4; i++) begin
        real cut;
        int place;
        cut = random_real(0.0, 1.0);
        place = i;
        while (place > 1 && edges[place - 1] > cut) begin
          edges[place] = edges[place - 1];
          place--;
        end
        edges[place] = cut;
      end
      for (int child = 0; child < 4; child++) begin
        low[child][order[0]] = parent[order[0]] + extent[order[0]] * edges[child];
        high[child][order[0]] = parent[order[0]] + extent[order[0]] * edges[child + 1];
      end
    end
    for (int child = 0; child < 4; child++)
      for (int axis = 0; axis < 3; axis++) begin
        real size;
        real q_low;
        real q_high;
        size = high[child][axis] - low[child][axis];
        q_low = (low[child][axis] + size * random_real(0.0, 0.25) - parent[axis]) / scale[axis];
        q_high = (high[child][axis] - size * random_real(0.0, 0.25) - parent[axis]) / scale[axis];
        q_low = $floor(q_low);
        q_high = $ceil(q_high);
        node = set_child(node, child, axis, q_low < 0.0 ? 0 : q_low > 255.0 ? 255 : int'(q_low),
                         q_high < 0.0 ? 0 : q_high > 255.0 ? 255 : int'(q_high));
      end
    if (random_chance(10))
      node = set_child(node, 3, 0, 255, 0);
    return node;
  endfunction

  // for a flat ray: children whose y plane passes exactly through the origin straddle,
  // the others are decided. the parent covers the ray's path in x and z.
  function automatic logic [319:0] straddle_node(input logic [255:0] ray, input logic [3:0] mask);
    logic [319:0] node;
    real widths;
    real distance;
    int exponent;
    node = '0;
    exponent = 122 + int'(random_below(5));
    widths = 10.0 * $pow(10.0, random_real(0.0, 1.0));
    distance = widths * 255.0 * power2(exponent - 127);
    for (int axis = 0; axis < 3; axis += 2) begin
      real target;
      target = ray_origin(ray, axis) + distance * ray_direction(ray, axis);
      node = set_parent(node, axis, target - random_real(100.0, 155.0) * power2(exponent - 127),
                        exponent);
    end
    node = set_parent(node, 1, ray_origin(ray, 1) - 64.0 * power2(exponent - 127), exponent);
    for (int child = 0; child < 4; child++) begin
      node = set_child(node, child, 0, int'(random_below(30)), 225 + int'(random_below(30)));
      node = set_child(node, child, 2, int'(random_below(30)), 225 + int'(random_below(30)));
      if (mask[child]) begin
        if (random_chance(50))
          node = set_child(node, child, 1, 64, 65 + int'(random_below(150)));
        else
          node = set_child(node, child, 1, int'(random_below(60)), 64);
      end else if (random_chance(50)) begin
        node = set_child(node, child, 1, 80 + int'(random_below(40)), 130 + int'(random_below(100)));
      end else begin
        node = set_child(node, child, 1, int'(random_below(40)), 100 + int'(random_below(100)));
      end
    end
    return node;
  endfunction

  // rays for the resolution run. shape 0: origin on the grid of 2^(exponent-127) within 16
  // node widths of zero and t_max at most 1,000 node widths, so the rule applies. shape 1:
  // as 0, with t_min and t_max both inside that range. shape 2: origin 2^8 to 2^16 node
  // widths from zero, where the binary32 planes round coarsely. flat_axes marks axes with
  // a zero direction, so their inverse direction is infinite.
  function automatic logic [255:0] resolution_ray(input int exponent, input logic [2:0] flat_axes,
                                                  input int shape);
    real scale;
    real node_width;
    real direction [3];
    real origin [3];
    real length;
    real t_min;
    real t_max;
    logic [255:0] ray;
    scale = power2(exponent - 127);
    node_width = 255.0 * scale;
    length = 0.0;
    for (int axis = 0; axis < 3; axis++) begin
      origin[axis] = real'(int'(random_real(-16.0 * 255.0, 16.0 * 255.0))) * scale;
      if (shape == 2)
        origin[axis] += (random_chance(50) ? -1.0 : 1.0) * power2(8 + int'(random_below(9))) * node_width;
      direction[axis] = 0.0;
      if (!flat_axes[axis]) begin
        direction[axis] = random_real(0.05, 1.0) * (random_chance(50) ? -1.0 : 1.0);
        length += direction[axis] * direction[axis];
      end
    end
    length = $sqrt(length);
    for (int axis = 0; axis < 3; axis++)
      direction[axis] = direction[axis] / length;
    t_min = random_chance(20) ? -random_real(0.0, 20.0) * node_width : 0.0;
    t_max = (random_chance(50) ? random_real(10.0, 1000.0) : 1000.0) * node_width;
    if (shape == 1) begin
      t_min = random_real(10.0, 400.0) * node_width;
      t_max = t_min + random_real(5.0, 500.0) * node_width;
    end
    ray = make_ray(origin[0], origin[1], origin[2], direction[0], direction[1], direction[2], t_min, t_max);
    for (int axis = 0; axis < 3; axis++)
      if (flat_axes[axis] && random_chance(50))
        ray[96 + 32 * axis +: 32] = 32'hFF80_0000;
    return ray;
  endfunction

  // offsets of the path inside the parent between distances t_first and t_last
  function automatic void path_range(input logic [255:0] ray, input logic [319:0] node, input int axis,
                                     input real t_first, input real t_last, output int q_lo,
                                     output int q_hi);
    real origin;
    real direction;
    real parent;
    real scale;
    real q_first;
    real q_last;
    origin = ray_origin(ray, axis);
    direction = ray_direction(ray, axis);
    parent = from32(node[32 * axis +: 32]);
    scale = axis_scale(node, axis);
    q_first = (origin + t_first * direction - parent) / scale;
    q_last = (origin + t_last * direction - parent) / scale;
    if (q_first > q_last) begin
      real swap;
      swap = q_first;
      q_first = q_last;
      q_last = swap;
    end
    q_lo = q_first < 0.0 ? 0 : q_first > 255.0 ? 255 : int'($floor(q_first));
    q_hi = q_last < 0.0 ? 0 : q_last > 255.0 ? 255 : int'($ceil(q_last));
  endfunction

  // a node along a ray of resolution_ray's shape. shape 0 places it 10 to 1,000 widths
  // away, and about half of the children are searched for a reference margin just beyond
  // w/16, as clear hits or clear misses. shape 1 places it across t_min or t_max with
  // children that end within w/20 of that bound, and shape 2 searches for children within
  // w/20 of touching the ray. the other children are random boxes. an axis without
  // products puts the origin inside each child, outside it, or within four steps of a plane.
  function automatic logic [319:0] resolution_node(input logic [255:0] ray, input int exponent,
                                                   input int shape);
    logic [319:0] node;
    real scale;
    real distance;
    real bound;
    bit at_t_max;
    real inverse [3];
    bit flat [3];
    int origin_step [3];
    real path_first;
    real path_last;
    bit near;
    real width;
    logic [3:0] clear_hit;
    logic [3:0] clear_miss;
    logic [3:0] clear_flat;
    real margin [4];

    node = '0;
    scale = power2(exponent - 127);
    distance = 10.0 * $pow(100.0, random_real(0.0, 0.99)) * 255.0 * scale;
    at_t_max = random_chance(50);
    bound = from32(at_t_max ? ray[255:224] : ray[223:192]);
    if (shape == 1)
      distance = bound + random_real(-60.0, 60.0) * scale;
    path_first = 0.0;
    path_last = 1.0e30;
    for (int axis = 0; axis < 3; axis++) begin
      real origin;
      real axis_scale_value;
      int axis_exponent;
      origin = ray_origin(ray, axis);
      inverse[axis] = from32(ray[96 + 32 * axis +: 32]);
      flat[axis] = is_infinite(inverse[axis]);
      if (flat[axis]) begin
        axis_exponent = exponent;
        origin_step[axis] = -24 + int'(random_below(304));
        node = set_parent(node, axis, origin - real'(origin_step[axis]) * scale, axis_exponent);
      end else begin
        real target;
        real t_low;
        real t_high;
        axis_exponent = exponent + int'(random_below(3));
        axis_scale_value = power2(axis_exponent - 127);
        target = origin + distance * ray_direction(ray, axis);
        node = set_parent(node, axis, target - random_real(30.0, 225.0) * axis_scale_value, axis_exponent);
        t_low = (from32(node[32 * axis +: 32]) - origin) * inverse[axis];
        t_high = (from32(node[32 * axis +: 32]) + 255.0 * axis_scale_value - origin) * inverse[axis];
        if (t_low > t_high) begin
          real swap;
          swap = t_low;
          t_low = t_high;
          t_high = swap;
        end
        if (t_low > path_first)
          path_first = t_low;
        if (t_high < path_last)
          path_last = t_high;
      end
    end
    resolution_bound(ray, node, near, width, clear_hit, clear_miss, clear_flat, margin);

    for (int child = 0; child < 4; child++) begin
      bit search;
      search = random_chance(shape == 0 ? 55 : 80) && path_last > path_first;
      for (int attempt = 0; attempt < (search ? 40 : 1); attempt++) begin
        // flat axes: inside, outside, or within four steps of a plane
        for (int axis = 0; axis < 3; axis++) begin
          int low;
          int high;
          int choice;
          if (!flat[axis])
            continue;
          choice = int'(random_below(10));
          if (choice < 7) begin
            low = origin_step[axis] - 4 - int'(random_below(60));
            high = origin_step[axis] + 4 + int'(random_below(60));
          end else if (choice < 9) begin
            low = random_chance(50) ? origin_step[axis] + 4 + int'(random_below(40))
                                    : origin_step[axis] - 44 + int'(random_below(40));
            high = low + int'(random_below(40));
          end else begin
            low = origin_step[axis] - 3 + int'(random_below(7));
            high = low + int'(random_below(30));
          end
          low = low < 0 ? 0 : low > 255 ? 255 : low;
          high = high < low ? low : high > 255 ? 255 : high;
          node = set_child(node, child, axis, low, high);
        end

        if (search) begin
          // a segment of the path, with one axis moved along the path to open a gap
          real t_first;
          real t_last;
          real gap;
          int moved;
          t_first = random_real(path_first, path_last);
          t_last = t_first + random_real(0.0, 0.3) * width;
          gap = random_real(0.0, 0.3) * width;
          moved = random_chance(50) ? int'(random_below(3)) : -1;
          if (shape == 1) begin
            moved = -1;
            if (at_t_max) begin
              t_first = bound + random_real(-0.05, 0.05) * width;
              t_last = t_first + random_real(0.0, 0.3) * width;
            end else begin
              t_last = bound + random_real(-0.05, 0.05) * width;
              t_first = t_last - random_real(0.0, 0.3) * width;
            end
          end
          for (int axis = 0; axis < 3; axis++) begin
            int low;
            int high;
            if (flat[axis])
              continue;
            if (axis == moved)
              path_range(ray, node, axis, t_last + gap, t_last + gap + random_real(0.0, 0.3) * width, low, high);
            else
              path_range(ray, node, axis, t_first, t_last, low, high);
            node = set_child(node, child, axis, low, high);
          end
          resolution_bound(ray, node, near, width, clear_hit, clear_miss, clear_flat, margin);
          if (shape == 0 && (clear_hit[child] || clear_miss[child]) && margin[child] > -0.25 &&
              margin[child] < 0.25)
            break;
          if (shape != 0 && margin[child] > -0.05 && margin[child] < 0.05)
            break;
        end else begin
          for (int axis = 0; axis < 3; axis++) begin
            int low;
            int high;
            if (flat[axis])
              continue;
            low = int'(random_below(256));
            high = int'(random_below(256));
            if (low > high && !random_chance(5)) begin
              int swap;
              swap = low;
              low = high;
              high = swap;
            end
            node = set_child(node, child, axis, low, high);
          end
        end
      end
    end
    return node;
  endfunction

  // step of the reduced test's planes, 2^(e - 3) where 2^e bounds the smallest |s * r| from below
  function automatic real plane_step(input logic [255:0] ray, input logic [319:0] node);
    real smallest;
    logic [63:0] bits;
    smallest = 0.0;
    for (int axis = 0; axis < 3; axis++) begin
      real inverse;
      real product;
      inverse = from32(ray[96 + 32 * axis +: 32]);
      if (is_infinite(inverse))
        continue;
      product = magnitude(mul32(axis_scale(node, axis), inverse));
      if (is_infinite(product))
        continue;
      if (smallest == 0.0 || product < smallest)
        smallest = product;
    end
    if (smallest == 0.0)
      return 0.0;
    bits = $realtobits(smallest);
    return power2(int'(bits[62:52]) - 1023 - 3);
  endfunction

  // nodes whose children the reference decides within a few plane steps, for rays of
  // resolution_ray's shape 1. kind 0: the child leaves through one plane less than four
  // steps before it enters through another, while the third axis spans both. kind 1: the
  // child ends less than one step before t_min. kind 2: the child begins less than five
  // steps before t_max. kind 3: the whole node lies 1.2 to 6 node extents before t_min,
  // and kind 4 as far beyond t_max. found counts the children placed as asked.
  // The deciding planes are put on a grid point of their axis by the parent's position,
  // because offsets alone move a plane only in whole steps of s * r.
  function automatic logic [319:0] edge_node(input logic [255:0] ray, input int exponent, input int kind,
                                             output int found);
    logic [319:0] node;
    bit flat [3];
    real inverse [3];
    int origin_step [3];
    int anchor_step [3];
    bit anchor_far [3];
    int products [3];
    int product_count;
    int exit_index;
    int entry_index;
    int exit_axis;
    int entry_axis;
    real width;
    real step;
    real t_min;
    real t_max;
    real event_time;
    real offset;

    node = '0;
    found = 0;
    t_min = from32(ray[223:192]);
    t_max = from32(ray[255:224]);
    width = 0.0;
    product_count = 0;
    for (int axis = 0; axis < 3; axis++) begin
      inverse[axis] = from32(ray[96 + 32 * axis +: 32]);
      flat[axis] = is_infinite(inverse[axis]);
      node = set_parent(node, axis, 0.0, flat[axis] ? exponent : exponent + int'(random_below(3)));
      anchor_step[axis] = -1;
      anchor_far[axis] = 1'b0;
      if (!flat[axis]) begin
        real extent;
        extent = 255.0 * magnitude(mul32(axis_scale(node, axis), inverse[axis]));
        if (width == 0.0 || extent < width)
          width = extent;
        products[product_count] = axis;
        product_count++;
      end
    end
    step = plane_step(ray, node);
    if (product_count < 2 && kind == 0)
      kind = 1;

    // deciding planes
    exit_index = int'(random_below(product_count));
    entry_index = (exit_index + 1 + int'(random_below(product_count - 1))) % product_count;
    exit_axis = products[exit_index];
    entry_axis = products[entry_index];
    case (kind)
      0: begin
        event_time = random_real(t_min + width, t_max - width);
        offset = random_real(0.1, 3.9) * step;
        anchor_step[exit_axis] = 100 + int'(random_below(56));
        anchor_far[exit_axis] = 1'b1;
        anchor_step[entry_axis] = 100 + int'(random_below(56));
      end
      1: begin
        event_time = t_min;
        offset = random_real(0.1, 0.9) * step;
        anchor_step[exit_axis] = 100 + int'(random_below(56));
        anchor_far[exit_axis] = 1'b1;
      end
      2: begin
        event_time = t_max;
        offset = random_real(0.1, 4.5) * step;
        anchor_step[exit_axis] = 100 + int'(random_below(56));
      end
      3: event_time = t_min - random_real(1.2, 6.0) * width;
      default: event_time = t_max + random_real(1.2, 6.0) * width;
    endcase

    // parent: an anchored axis has its grid point at the event, less the offset for the
    // plane that the child leaves or enters first
    for (int axis = 0; axis < 3; axis++) begin
      real origin;
      real scale;
      real anchor_time;
      origin = ray_origin(ray, axis);
      scale = axis_scale(node, axis);
      if (flat[axis]) begin
        origin_step[axis] = 40 + int'(random_below(176));
        node = set_parent(node, axis, origin - real'(origin_step[axis]) * scale, int'(node[96 + 8 * axis +: 8]));
      end else if (anchor_step[axis] >= 0) begin
        anchor_time = event_time - ((kind == 0 && axis == entry_axis) ? 0.0 : offset);
        node = set_parent(node, axis, origin + anchor_time / inverse[axis] - real'(anchor_step[axis]) * scale,
                          int'(node[96 + 8 * axis +: 8]));
      end else begin
        node = set_parent(node, axis, origin + event_time / inverse[axis] - random_real(60.0, 195.0) * scale,
                          int'(node[96 + 8 * axis +: 8]));
      end
    end

    for (int child = 0; child < 4; child++) begin
      bit near;
      real bound_width;
      logic [3:0] clear_hit;
      logic [3:0] clear_miss;
      logic [3:0] clear_flat;
      real margin [4];
      real span;

      for (int axis = 0; axis < 3; axis++) begin
        int low;
        int high;
        int length;
        length = 20 + int'(random_below(20));
        if (flat[axis]) begin
          low = origin_step[axis] - 4 - int'(random_below(36));
          high = origin_step[axis] + 4 + int'(random_below(36));
        end else if (kind >= 3) begin
          low = int'(random_below(200));
          high = low + int'(random_below(56));
        end else if (anchor_step[axis] >= 0) begin
          // the anchored plane is the far one when it closes the child, the near one otherwise
          if (anchor_far[axis] == (inverse[axis] > 0.0)) begin
            low = anchor_step[axis] - length;
            high = anchor_step[axis];
          end else begin
            low = anchor_step[axis];
            high = anchor_step[axis] + length;
          end
        end else begin
          path_range(ray, node, axis, event_time - 0.3 * width, event_time + 0.3 * width, low, high);
        end
        node = set_child(node, child, axis, low, high);
      end

      resolution_bound(ray, node, near, bound_width, clear_hit, clear_miss, clear_flat, margin);
      span = margin[child] * bound_width;
      if (kind >= 3 ||
          (kind == 0 && span >= -4.0 * step && span < 0.0) ||
          (kind == 1 && span >= -1.0 * step && span < 0.0) ||
          (kind == 2 && span > 0.0 && span <= 5.0 * step))
        found++;
    end
    return node;
  endfunction

  function automatic logic [3:0] random_mask(input int count);
    logic [3:0] mask;
    mask = '0;
    while ($countones(mask) < count)
      mask[random_below(4)] = 1'b1;
    return mask;
  endfunction

endpackage
