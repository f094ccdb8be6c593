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

  function automatic logic [3:0] random_mask(input int count);
    logic [3:0] mask;
    mask = '0;
    while ($countones(mask) < count)
      mask[random_below(4)] = 1'b1;
    return mask;
  endfunction

endpackage
