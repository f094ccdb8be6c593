`timescale 1ns/1ps

package btu_ref_pkg;

  // random numbers
  // an own generator keeps a seed's stimulus the same in every simulator.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(input int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    if (limit == 0)
      return 0;
    return random32() % limit;
  endfunction

  function automatic real random_real(input real low, input real high);
    return low + (high - low) * (real'(random32()) / 4294967296.0);
  endfunction

  function automatic bit random_chance(input int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // binary32 arithmetic on doubles
  function automatic real infinity(input bit sign);
    return $bitstoreal({sign, 11'h7FF, 52'b0});
  endfunction

  function automatic bit is_infinite(input real x);
    logic [63:0] bits;
    bits = $realtobits(x);
    return bits[62:52] == 11'h7FF && bits[51:0] == 0;
  endfunction

  function automatic bit is_nan(input real x);
    logic [63:0] bits;
    bits = $realtobits(x);
    return bits[62:52] == 11'h7FF && bits[51:0] != 0;
  endfunction

  // round to nearest even on 24 bits, flush results below 2^-126 to a zero of the
  // same sign and overflow to infinity. a sum, difference or product of two binary32
  // values rounded once this way equals the correctly rounded binary32 result.
  function automatic real round32(input real x);
    logic [63:0] bits;
    logic [34:0] kept;
    int exponent;
    bits = $realtobits(x);
    if (bits[62:52] == 11'h7FF)
      return x;
    if (bits[62:52] == 11'h000)
      return $bitstoreal({bits[63], 63'b0});
    // from 2^-126 - 2^-150 up, gradual underflow rounds to 2^-126, which 24-bit rounding
    // alone leaves below it for a product whose low bits fall just under half a step
    if (bits[62:52] == 11'd896 && &bits[51:29])
      return $bitstoreal({bits[63], 11'd897, 52'b0});
    kept = {1'b0, bits[62:29]};
    if (bits[28] && (bits[29] || bits[27:0] != 0))
      kept = kept + 35'd1;
    exponent = int'(kept[34:23]) - 1023;
    if (exponent > 127)
      return infinity(bits[63]);
    if (exponent < -126)
      return $bitstoreal({bits[63], 63'b0});
    return $bitstoreal({bits[63], kept[33:0], 29'b0});
  endfunction

  function automatic real from32(input logic [31:0] word);
    logic [10:0] exponent;
    if (word[30:23] == 8'h00)
      return $bitstoreal({word[31], 63'b0});
    if (word[30:23] == 8'hFF)
      return $bitstoreal({word[31], 11'h7FF, word[22:0], 29'b0});
    exponent = 11'(int'(word[30:23]) - 127 + 1023);
    return $bitstoreal({word[31], exponent, word[22:0], 29'b0});
  endfunction

  // x must already be a binary32 value
  function automatic logic [31:0] to32(input real x);
    logic [63:0] bits;
    int exponent;
    bits = $realtobits(x);
    if (bits[62:52] == 11'h7FF)
      return {bits[63], 8'hFF, bits[51:29] | {22'b0, bits[51:0] != 0}};
    if (bits[62:0] == 0)
      return {bits[63], 31'b0};
    exponent = int'(bits[62:52]) - 1023 + 127;
    return {bits[63], 8'(exponent), bits[51:29]};
  endfunction

  function automatic real add32(input real a, input real b);
    return round32(a + b);
  endfunction

  function automatic real sub32(input real a, input real b);
    return round32(a - b);
  endfunction

  function automatic real mul32(input real a, input real b);
    return round32(a * b);
  endfunction

  function automatic real magnitude(input real x);
    return x < 0.0 ? -x : x;
  endfunction

  function automatic real power2(input int exponent);
    return $bitstoreal({1'b0, 11'(exponent + 1023), 52'b0});
  endfunction

  function automatic logic [31:0] bits32(input real x);
    return to32(round32(x));
  endfunction

  // distance codes
  function automatic real code_value(input logic [11:0] code);
    return from32({code, 20'b0});
  endfunction

  // largest code whose value is not above x
  function automatic logic [11:0] code_floor(input real x);
    logic [31:0] word;
    word = to32(x);
    if (word[31] && word[19:0] != 0)
      return word[31:20] + 12'd1;
    return word[31:20];
  endfunction

  localparam logic [11:0] MISS_CODE = 12'h7F8;

  // field access
  function automatic logic [7:0] child_offset(input logic [319:0] node, input int child,
                                             input int axis, input bit high);
    return node[120 + 48 * child + 16 * axis + 8 * int'(high) +: 8];
  endfunction

  function automatic bit child_empty(input logic [319:0] node, input int child);
    for (int axis = 0; axis < 3; axis++)
      if (child_offset(node, child, axis, 1'b0) > child_offset(node, child, axis, 1'b1))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic real axis_scale(input logic [319:0] node, input int axis);
    int exponent;
    exponent = int'(node[96 + 8 * axis +: 8]);
    if (exponent == 0)
      exponent = 1;
    if (exponent == 255)
      exponent = 254;
    return power2(exponent - 127);
  endfunction

  // binary32 reference test of one node
  function automatic void reference_test(input logic [255:0] ray, input logic [319:0] node,
                                         output logic [3:0] hit,
                                         output logic [3:0][31:0] entry);
    real origin [3];
    real inverse [3];
    real parent [3];
    real scale [3];
    real t_min;
    real t_max;
    for (int axis = 0; axis < 3; axis++) begin
      origin[axis] = from32(ray[32 * axis +: 32]);
      inverse[axis] = from32(ray[96 + 32 * axis +: 32]);
      parent[axis] = from32(node[32 * axis +: 32]);
      scale[axis] = axis_scale(node, axis);
    end
    t_min = from32(ray[223:192]);
    t_max = from32(ray[255:224]);

    for (int child = 0; child < 4; child++) begin
      bit empty;
      real near_most;
      real far_most;
      empty = 1'b0;
      near_most = t_min;
      far_most = t_max;
      for (int axis = 0; axis < 3; axis++) begin
        int q_lo;
        int q_hi;
        real lo;
        real hi;
        q_lo = int'(child_offset(node, child, axis, 1'b0));
        q_hi = int'(child_offset(node, child, axis, 1'b1));
        if (q_lo > q_hi)
          empty = 1'b1;
        lo = add32(parent[axis], mul32(real'(q_lo), scale[axis]));
        hi = add32(parent[axis], mul32(real'(q_hi), scale[axis]));
        if (is_infinite(inverse[axis]) || is_infinite(mul32(scale[axis], inverse[axis]))) begin
          if (!(lo <= origin[axis] && origin[axis] <= hi))
            empty = 1'b1;
        end else begin
          real t1;
          real t2;
          t1 = mul32(sub32(lo, origin[axis]), inverse[axis]);
          t2 = mul32(sub32(hi, origin[axis]), inverse[axis]);
          if (t1 > t2) begin
            real swap;
            swap = t1;
            t1 = t2;
            t2 = swap;
          end
          if (t1 > near_most)
            near_most = t1;
          if (t2 < far_most)
            far_most = t2;
        end
      end
      hit[child] = !empty && near_most <= far_most;
      entry[child] = to32(near_most);
    end
  endfunction

  // resolution bound: children of a near ray and node that the reference decides by a
  // clear margin. clear_hit and clear_miss are set only where the rule applies. margin is
  // the reference exit - entry in units of w, for every child once w is known.
  function automatic void resolution_bound(input logic [255:0] ray, input logic [319:0] node,
                                           output bit near, output real width,
                                           output logic [3:0] clear_hit,
                                           output logic [3:0] clear_miss,
                                           output logic [3:0] clear_flat,
                                           output real margin [4]);
    real origin [3];
    real inverse [3];
    real parent [3];
    real scale [3];
    bit products [3];
    real t_min;
    real t_max;
    real smallest_scale;
    real reach;

    near = 1'b0;
    width = 0.0;
    clear_hit = '0;
    clear_miss = '0;
    clear_flat = '0;
    for (int child = 0; child < 4; child++)
      margin[child] = 0.0;

    t_min = from32(ray[223:192]);
    t_max = from32(ray[255:224]);
    if (is_infinite(t_min) || is_nan(t_min) || is_infinite(t_max) || is_nan(t_max))
      return;

    // only rays whose results the specification defines
    smallest_scale = 0.0;
    for (int axis = 0; axis < 3; axis++) begin
      origin[axis] = from32(ray[32 * axis +: 32]);
      inverse[axis] = from32(ray[96 + 32 * axis +: 32]);
      parent[axis] = from32(node[32 * axis +: 32]);
      scale[axis] = axis_scale(node, axis);
      if (is_infinite(origin[axis]) || is_nan(origin[axis]) || is_nan(inverse[axis]) ||
          inverse[axis] == 0.0 || is_infinite(parent[axis]) || is_nan(parent[axis]))
        return;
      products[axis] = !(is_infinite(inverse[axis]) || is_infinite(mul32(scale[axis], inverse[axis])));
      if (products[axis]) begin
        real extent;
        extent = 255.0 * magnitude(mul32(scale[axis], inverse[axis]));
        if (width == 0.0 || extent < width)
          width = extent;
      end
      if (axis == 0 || scale[axis] < smallest_scale)
        smallest_scale = scale[axis];
    end
    if (width == 0.0)
      return;

    // nearness
    near = 1'b1;
    reach = 1024.0 * 255.0 * smallest_scale;
    for (int axis = 0; axis < 3; axis++)
      if (magnitude(origin[axis]) > reach || magnitude(parent[axis]) > reach ||
          magnitude(parent[axis] - origin[axis]) > reach)
        near = 1'b0;
    if (magnitude(t_min) > 1024.0 * width || magnitude(t_max) > 1024.0 * width)
      near = 1'b0;

    // nodes that the reduced-precision test hands to the re-test whole (plane sums or A
    // near binary32 overflow) are left out. the bound is taken at 2^124, a factor of two
    // inside the tile's 2^125, because A and t0 are rounded before the tile compares them.
    for (int axis = 0; axis < 3; axis++) begin
      if (magnitude(parent[axis]) + 255.0 * scale[axis] >= power2(124))
        near = 1'b0;
      if (products[axis] && (magnitude((parent[axis] - origin[axis]) * inverse[axis]) >= power2(124) ||
          magnitude((parent[axis] + 255.0 * scale[axis] - origin[axis]) * inverse[axis]) >= power2(124)))
        near = 1'b0;
    end

    for (int child = 0; child < 4; child++) begin
      bit empty;
      bit flat_unclear;
      bit flat_outside;
      real entry;
      real exit;
      empty = 1'b0;
      flat_unclear = 1'b0;
      flat_outside = 1'b0;
      entry = t_min;
      exit = t_max;
      for (int axis = 0; axis < 3; axis++) begin
        int q_lo;
        int q_hi;
        real lo;
        real hi;
        q_lo = int'(child_offset(node, child, axis, 1'b0));
        q_hi = int'(child_offset(node, child, axis, 1'b1));
        if (q_lo > q_hi)
          empty = 1'b1;
        lo = add32(parent[axis], mul32(real'(q_lo), scale[axis]));
        hi = add32(parent[axis], mul32(real'(q_hi), scale[axis]));
        if (!products[axis]) begin
          real step;
          step = 4.0 * scale[axis];
          if (magnitude(origin[axis] - lo) < step || magnitude(origin[axis] - hi) < step)
            flat_unclear = 1'b1;
          if (origin[axis] <= lo - step || origin[axis] >= hi + step)
            flat_outside = 1'b1;
        end else begin
          real t1;
          real t2;
          t1 = mul32(sub32(lo, origin[axis]), inverse[axis]);
          t2 = mul32(sub32(hi, origin[axis]), inverse[axis]);
          if (t1 > t2) begin
            real swap;
            swap = t1;
            t1 = t2;
            t2 = swap;
          end
          if (t1 > entry)
            entry = t1;
          if (t2 < exit)
            exit = t2;
        end
      end
      margin[child] = (exit - entry) / width;
      if (!near || empty || flat_unclear)
        continue;
      clear_flat[child] = !(products[0] && products[1] && products[2]);
      if (flat_outside) begin
        clear_miss[child] = 1'b1;
        margin[child] = -1.0e30;
      end else if (exit - entry > width / 16.0) begin
        clear_hit[child] = 1'b1;
      end else if (exit - entry < -width / 16.0) begin
        clear_miss[child] = 1'b1;
      end
    end
  endfunction

  // packing
  function automatic logic [255:0] make_ray(input real origin_x, input real origin_y,
                                            input real origin_z, input real direction_x,
                                            input real direction_y, input real direction_z,
                                            input real t_min, input real t_max);
    logic [255:0] ray;
    ray[31:0] = bits32(origin_x);
    ray[63:32] = bits32(origin_y);
    ray[95:64] = bits32(origin_z);
    ray[127:96] = direction_x == 0.0 ? to32(infinity($realtobits(direction_x) >> 63))
                                     : bits32(1.0 / direction_x);
    ray[159:128] = direction_y == 0.0 ? to32(infinity($realtobits(direction_y) >> 63))
                                      : bits32(1.0 / direction_y);
    ray[191:160] = direction_z == 0.0 ? to32(infinity($realtobits(direction_z) >> 63))
                                      : bits32(1.0 / direction_z);
    ray[223:192] = bits32(t_min);
    ray[255:224] = bits32(t_max);
    return ray;
  endfunction

  function automatic logic [255:0] make_config(input logic [7:0] address, input logic [31:0] value);
    logic [255:0] packet;
    packet = '0;
    packet[7:0] = address;
    packet[63:32] = value;
    return packet;
  endfunction

endpackage
