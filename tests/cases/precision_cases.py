#!/usr/bin/env python3
import argparse
import math
import os
import sys
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import btu_ref  # noqa: E402
from btu_ref import (F32, Node, Ray, child_empty, code_down, code_value, flush, log2_floor, next_power,  # noqa: E402
                     no_products, node_result, pack_node, pack_ray, scale, tile_node, unpack_node, unpack_ray)
from sweep import aimed_ray, bvh_node  # noqa: E402

PLANE_BITS = 12
SLOTS = 16
INF = math.inf
FULL = (0, 255, 0, 255, 0, 255)


def f32_bits(bits):
    return np.array([bits], dtype=np.uint32).view(np.float32)[0]


def make_ray(origin, inv_dir, t_min=0.0, t_max=1e30):
    return Ray(tuple(F32(x) for x in origin), tuple(F32(x) for x in inv_dir), F32(t_min), F32(t_max))


def make_node(parent, exponent, offsets):
    return Node(tuple(F32(x) for x in parent), tuple(exponent), tuple(tuple(c) for c in offsets))


def rotate(node, shift):
    offsets = [node.offsets[(c - shift) % 4] for c in range(4)]
    return Node(node.parent, node.exponent, tuple(offsets))


def with_child(node, child, offsets):
    children = list(node.offsets)
    children[child] = tuple(offsets)
    return Node(node.parent, node.exponent, tuple(children))


# realistic nodes, rays 10 to 1,000 node widths away
def near_cases(rng, count):
    for _ in range(count):
        node, centre, extent = bvh_node(rng)
        yield aimed_ray(rng, centre, extent, 10 ** rng.uniform(1, 3)), node


# far rays and small nodes far from the origin
def far_cases(rng, count):
    for _ in range(count):
        node, centre, extent = bvh_node(rng, radius=2.0 ** rng.uniform(10, 20))
        yield aimed_ray(rng, centre, extent, 10 ** rng.uniform(3, 6)), node


# nodes so far from the world origin that the error bound spans the whole node, so every
# child straddles for any tile, with t_min far below the node's window
def straddle_cases(rng, count):
    for _ in range(count):
        node, centre, extent = bvh_node(rng, radius=2.0 ** rng.uniform(23, 26))
        yield aimed_ray(rng, centre, extent, 10 ** rng.uniform(3, 4.5)), node


# axis-parallel and nearly axis-parallel directions, with signed zeros
def parallel_cases(rng, count):
    for index in range(count):
        node, centre, extent = bvh_node(rng)
        direction = np.zeros(3)
        axis = int(rng.integers(3))
        if index % 2:
            direction = rng.choice([-1.0, 1.0], 3) * 2.0 ** -rng.uniform(8, 30, 3)
        elif rng.random() < 0.5:
            direction[(axis + 1) % 3] = -0.0
        direction[axis] = rng.choice([-1.0, 1.0])
        yield aimed_ray(rng, centre, extent, 10 ** rng.uniform(1, 3), direction=direction), node


# an axis without products with the origin on, inside or outside a child plane
def flat_cases(rng, count):
    for _ in range(count):
        node, centre, extent = bvh_node(rng)
        axis = int(rng.integers(3))
        direction = rng.normal(size=3)
        direction[axis] = 0.0
        ray = aimed_ray(rng, centre, extent, 10 ** rng.uniform(1, 3), direction=direction)
        child = int(rng.integers(4))
        q = node.offsets[child][2 * axis + int(rng.integers(2))] + int(rng.integers(-2, 3))
        s = F32(2.0 ** (node.exponent[axis] - 127))
        origin = list(ray.origin)
        origin[axis] = F32(node.parent[axis] + F32(q) * s)
        inv_dir = list(ray.inv_dir)
        inv_dir[axis] = F32(-INF if rng.random() < 0.5 else INF)
        yield Ray(tuple(origin), tuple(inv_dir), ray.t_min, ray.t_max), node


# children laid along the ray's path, each plane a few offsets either side of where the
# ray crosses it, so that many verdicts are decided by a few plane steps
def path_children(rng, ray, node):
    t_centre = None
    for axis in range(3):
        r = float(ray.inv_dir[axis])
        if np.isfinite(r):
            p = float(node.parent[axis])
            t = (p + 128 * float(scale(node.exponent[axis])) - float(ray.origin[axis])) * r
            t_centre = t if t_centre is None else max(t_centre, t)
    children = []
    for _ in range(4):
        t_first = t_centre + rng.uniform(-40, 40) * path_step(ray, node)
        t_last = t_first + rng.uniform(0, 60) * path_step(ray, node)
        child = []
        for axis in range(3):
            s = float(scale(node.exponent[axis]))
            p = float(node.parent[axis])
            o = float(ray.origin[axis])
            r = float(ray.inv_dir[axis])
            if not np.isfinite(r):
                low, high = sorted(rng.integers(0, 256, 2))
                child += [int(low), int(high)]
                continue
            ends = sorted(((o + t_first / r - p) / s, (o + t_last / r - p) / s))
            low = int(np.clip(math.floor(ends[0]) + rng.integers(-2, 3), 0, 255))
            high = int(np.clip(math.ceil(ends[1]) + rng.integers(-2, 3), 0, 255))
            child += [low, high]
        children.append(tuple(child))
    return Node(node.parent, node.exponent, tuple(children))


# one offset step of the node along the ray, taken on the axis with the smallest |s * r|
def path_step(ray, node):
    steps = [float(scale(node.exponent[a])) * abs(float(ray.inv_dir[a])) for a in range(3)
             if np.isfinite(float(ray.inv_dir[a]))]
    return min(steps)


# t_min and t_max inside the node, both at least 2
def interval_cases(rng, count):
    for _ in range(count):
        node, centre, extent = bvh_node(rng)
        distance = 10 ** rng.uniform(1, 3)
        ray = aimed_ray(rng, centre, extent, distance)
        reach = float(np.linalg.norm(extent))
        t_min = distance + rng.uniform(-1.0, 0.8) * reach
        t_max = t_min + rng.uniform(0.05, 1.5) * reach
        if rng.random() < 0.3:
            t_max = 1e30
        ray = Ray(ray.origin, ray.inv_dir, F32(max(t_min, 2.0)), F32(t_max))
        yield ray, node if rng.random() < 0.5 else path_children(rng, ray, node)


# the scene moved far along one axis (y unless told), so that its planes carry an error
# bound of a few hundred plane steps, with p and r near the top of their binades, where the
# tile's bound on E is closest to E, and children along the path
def error_cases(rng, count, axes=(1,)):
    made = 0
    while made < count:
        axis = axes[0] if len(axes) == 1 else int(rng.choice(axes))
        others = [a for a in range(3) if a != axis]
        node, centre, extent = bvh_node(rng, radius=4)
        direction = rng.normal(size=3)
        direction[axis] = rng.choice([-1.0, 1.0]) * rng.uniform(0.5, 0.57) * np.linalg.norm(direction[others])
        ray = aimed_ray(rng, centre, extent, 10 ** rng.uniform(1, 3), direction=direction)
        r = abs(float(ray.inv_dir[axis]))
        if not 1.75 <= r / 2.0 ** math.floor(math.log2(r)) < 2.0:
            continue
        step = path_step(ray, node) / 16
        exponent = math.floor(math.log2(rng.uniform(64, 512) * step * 2.0 ** 21 / r))
        if not (exponent + 1) & 2:
            exponent += 1
        shift = rng.choice([-1.0, 1.0]) * rng.uniform(1.8, 1.95) * 2.0 ** exponent
        parent = list(node.parent)
        parent[axis] = F32(parent[axis] + shift)
        origin = list(ray.origin)
        origin[axis] = F32(origin[axis] + shift)
        ray = Ray(tuple(origin), ray.inv_dir, ray.t_min, ray.t_max)
        node = Node(tuple(parent), node.exponent, node.offsets)
        made += 1
        yield ray, path_children(rng, ray, node)


# the same on x and z, so that every axis's error bound is held near the plan's
def side_error_cases(rng, count):
    yield from error_cases(rng, count, axes=(0, 2))


# t_min a few plane steps before a child's exit, or t_max a few steps after its entry. Equal
# scales, inverse directions in one binade and a node near the world origin keep every plane
# on the node's own step, with an error bound well below it.
def edge_cases(rng, count):
    made = 0
    while made < count:
        exponent = int(rng.integers(116, 122))
        width = 255 * 2.0 ** (exponent - 127)
        binade = 2.0 ** int(rng.integers(-2, 3))
        inv_dir = rng.choice([-1.0, 1.0], 3) * rng.uniform(1.05, 1.95, 3) * binade
        parent = rng.uniform(-4, 4, 3) * width
        centre = parent + rng.uniform(0.3, 0.7, 3) * width
        origin = centre - (1 / inv_dir) * rng.uniform(10, 40) * width
        ray = make_ray(origin, inv_dir)
        node = path_children(rng, ray, make_node(parent, (exponent,) * 3, [FULL] * 4))
        spans = [child_span(ray, node, c) for c in range(4)]
        spans = [(c, span) for c, span in enumerate(spans) if span and span[0] < span[1]]
        if not spans:
            continue
        c, (entry, exit_) = spans[int(rng.integers(len(spans)))]
        step = float(node_step(ray, node))
        if rng.random() < 0.5:
            ray = Ray(ray.origin, ray.inv_dir, F32(exit_ - rng.uniform(0.5, 14) * step), ray.t_max)
        else:
            ray = Ray(ray.origin, ray.inv_dir, ray.t_min, F32(entry + rng.uniform(-4, 14) * step))
        made += 1
        yield ray, node


# the model's plane step delta
def node_step(ray, node):
    axes = product_axes(ray, node)
    window = min(log2_floor(next_power(256 * abs(x["b"]))) for x in axes)
    return Fraction(2) ** (window - PLANE_BITS)


# entry and exit of a child along the ray, in double precision
def child_span(ray, node, child):
    entry, exit_ = -INF, INF
    for axis in range(3):
        r = float(ray.inv_dir[axis])
        if not np.isfinite(r):
            continue
        s = float(scale(node.exponent[axis]))
        p = float(node.parent[axis])
        o = float(ray.origin[axis])
        q_lo, q_hi = node.offsets[child][2 * axis:2 * axis + 2]
        if q_lo > q_hi:
            return None
        t1, t2 = sorted(((p + q_lo * s - o) * r, (p + q_hi * s - o) * r))
        entry, exit_ = max(entry, t1), min(exit_, t2)
    return entry, exit_


# directed cases, each placed in every child position
def directed_cases():
    base = make_node((0.0, 0.0, 0.0), (119, 119, 119),
                     [(0, 127, 0, 127, 0, 255), (128, 255, 0, 127, 0, 255),
                      (0, 127, 128, 255, 0, 255), (128, 255, 128, 255, 0, 255)])
    slanted = make_ray((-3.0, -1.2, -1.6), (1.0, 2.0, 1.5))
    holed = with_child(base, 3, (0, 255, 40, 30, 0, 255)).offsets
    cases = []

    # empty children on each axis, and q_lo one above q_hi
    for axis in range(3):
        for low, high in ((255, 0), (101, 100)):
            offsets = list(FULL)
            offsets[2 * axis] = low
            offsets[2 * axis + 1] = high
            cases.append((slanted, with_child(base, 0, offsets)))

    # t_min above t_max, far apart and one ulp apart, and t_max at and below zero
    for t_min, t_max in ((5.0, 4.0), (float(f32_bits(0x40400001)), 3.0), (0.0, -0.0), (-3.0, 0.0),
                         (-3.0, -0.5), (2.0, 2.0)):
        cases.append((make_ray((-3.0, -1.2, -1.6), (1.0, 2.0, 1.5), t_min, t_max),
                      base if t_min <= t_max else make_node(base.parent, base.exponent, holed)))

    # infinite inverse directions on each axis, the origin inside, outside and on planes
    for inv_y in (INF, -INF):
        for origin_y in (0.5, -0.25, 0.0, -0.0, 127 / 256, 128 / 256, 2.0):
            cases.append((make_ray((-3.0, origin_y, -1.0), (1.0, inv_y, 1.5)), base))
    for origin in (0.25, 0.75, 126 / 256, 130 / 256, -0.5, 1.5):
        cases.append((make_ray((origin, -1.2, -1.6), (INF, 2.0, 1.5)), base))
        cases.append((make_ray((-3.0, -1.2, origin), (1.0, 2.0, -INF)), base))
        cases.append((make_ray((-3.0, origin, origin), (1.25, INF, INF)), base))
    cases.append((make_ray((0.25, 0.75, 0.5), (INF, -INF, INF), 1.5, 40.0), base))

    # escapes: huge parent, huge scale, overflowing A, flushed inverse direction, each with
    # an empty child
    cases.append((slanted, make_node((2.0 ** 124, 0.0, 0.0), (119, 119, 119), holed)))
    cases.append((slanted, make_node((0.0, 0.0, 0.0), (244, 119, 119), holed)))
    cases.append((make_ray((0.0, 0.0, 0.5), (1.0, 2.0 ** 126, 1.0)),
                  make_node((0.0, -8.0, 0.0), (119, 124, 119), holed)))
    cases.append((make_ray((-3.0, -1.2, -1.6), (1.0, float(f32_bits(0x00000400)), 1.5)),
                  make_node(base.parent, base.exponent, holed)))
    cases.append((make_ray((-1.0, 0.25, 0.25), (1.0, INF, INF)),
                  make_node((0.0, 0.0, 0.0), (254, 119, 119), holed)))

    # subnormal origin, parent, t_min and exponent fields 0 and 255
    tiny = float(f32_bits(0x00000400))
    cases.append((make_ray((-3.0, tiny, -1.6), (1.0, 8.0, 1.5), -tiny), base))
    cases.append((slanted, make_node((tiny, -tiny, 0.0), (119, 119, 119), base.offsets)))
    cases.append((make_ray((0.25, 0.5, -3.0), (2.0, 1.6, 1.5)),
                  make_node((0.25, 0.0, 1.0), (0, 255, 125), base.offsets)))

    # an origin on the parent's plane far from zero, with a huge inverse direction on that
    # axis, beside an axis without products that puts two children outside
    far = make_node((0.0, 0.0, 2.0 ** 100), (119, 119, 60), base.offsets)
    for origin_x in (0.25, 0.75, 1.5):
        cases.append((make_ray((origin_x, -1.2, 2.0 ** 100), (INF, 2.0, 2.0 ** 60)), far))

    # origins 9 * 2^-24 below a plane, where the tile's flat-axis limit falls on a whole offset
    for origin_z in (0.5 - 9 * 2.0 ** -24, 0.25 - 9 * 2.0 ** -24):
        cases.append((make_ray((-3.0, -1.2, origin_z), (1.0, 2.0, INF)), base))

    # a plane through the origin on an axis with products
    cases.append((make_ray((0.5, 0.0, 0.25), (1.0, 1.0, 1.0), -1.0), base))

    # origins inside the node, past its frame's origin on every axis, so that t0 is negative
    # while the far child's entry bound is positive and its code is compared
    for origin, inv_dir in (((0.1, 0.1, 0.1), (1.0, 1.0, 1.0)), ((0.05, 0.2, 0.15), (1.0, 2.0, 1.5)),
                            ((0.3, 0.05, 0.4), (0.5, 1.25, 3.0))):
        cases.append((make_ray(origin, inv_dir), base))

    placed = []
    for ray, node in cases:
        for shift in range(4):
            placed.append((ray, rotate(node, shift)))
    return placed


def product_axes(ray, node):
    axes = []
    for axis in range(3):
        s = scale(node.exponent[axis])
        r = flush(ray.inv_dir[axis])
        if no_products(r, s) or r == 0:
            continue
        p = Fraction(float(flush(node.parent[axis])))
        o = Fraction(float(flush(ray.origin[axis])))
        r = Fraction(float(r))
        b = Fraction(float(s)) * r
        axes.append(dict(a=(p - o) * r, b=b, near=max(abs((p - o) * r), abs((p - o) * r + 255 * b))))
    return axes


# the tile's escape conditions (Tile, section Escape), which contain the design plan's
def tile_escapes(ray, node, axes):
    for axis in range(3):
        p = abs(float(flush(node.parent[axis])))
        o = abs(float(flush(ray.origin[axis])))
        if p >= 2.0 ** 124 or o >= 2.0 ** 124 or min(max(node.exponent[axis], 1), 254) - 127 >= 117:
            return True
        if flush(ray.inv_dir[axis]) == 0:
            return True
    for x in axes:
        if x["near"] != 0 and log2_floor(x["near"]) >= 123 or log2_floor(x["b"]) >= 116:
            return True
    return False


# near in the sense of the interface specification's resolution rule
def near(ray, node):
    values = [float(x) for x in (*ray.origin, *node.parent, ray.t_min, ray.t_max)]
    if not all(np.isfinite(values)):
        return False
    scales = [float(scale(e)) for e in node.exponent]
    width = INF
    for axis in range(3):
        r = float(ray.inv_dir[axis])
        if r == 0 or np.isnan(r):
            return False
        p = float(node.parent[axis])
        if abs(p) + 255 * scales[axis] >= 2.0 ** 124:
            return False
        if not no_products(ray.inv_dir[axis], scale(node.exponent[axis])):
            width = min(width, 255 * abs(float(F32(scales[axis]) * F32(r))))
            o = float(ray.origin[axis])
            if max(abs((p - o) * r), abs((p + 255 * scales[axis] - o) * r)) >= 2.0 ** 124:
                return False
    if width == INF:
        return False
    reach = 1024 * 255 * min(scales)
    for axis in range(3):
        o = float(ray.origin[axis])
        p = float(node.parent[axis])
        if abs(o) > reach or abs(p) > reach or abs(p - o) > reach:
            return False
    return abs(float(ray.t_min)) <= 1024 * width and abs(float(ray.t_max)) <= 1024 * width


# the model with its error bound, flat-axis band and ray interval widened
def variant(ray, node, axes, error_scale, steps, band_scale, t_shift):
    finest = min(log2_floor(x["b"]) for x in axes)
    step = node_step(ray, node)
    origin = max(abs(Fraction(float(flush(o)))) for o in ray.origin)
    error_bound = btu_ref.error_bound
    flat_band = btu_ref.flat_band

    def widened_error(p, s, r, a, b):
        bound = error_bound(p, s, r, a, b) * error_scale
        if steps:
            bound += steps * Fraction(2) ** (log2_floor(b) - finest) * step
            bound += (abs(a) + 255 * abs(b)) * Fraction(2) ** -21
        return bound

    def widened_band(p, s):
        band = flat_band(p, s) * band_scale
        if band_scale > 1:
            band += s * Fraction(2) ** -11 + (origin * Fraction(2) ** -22 if origin else 0)
        return band

    moved = ray
    if t_shift:
        slack = 2 * step + (max(x["near"] for x in axes) + abs(Fraction(float(ray.t_min)))) * Fraction(2) ** -21
        moved = Ray(ray.origin, ray.inv_dir, shifted(ray.t_min, -t_shift * slack),
                    shifted(ray.t_max, t_shift * slack))
    btu_ref.error_bound, btu_ref.flat_band = widened_error, widened_band
    try:
        return tile_node(moved, node, PLANE_BITS)
    finally:
        btu_ref.error_bound, btu_ref.flat_band = error_bound, flat_band


# the tightest verdicts that any tile following the design plan can reach: exact planes,
# each widened by 3/4 of the plan's E (the tile's own A may differ by the rest), and the
# plan's band on axes without products
def tightest(ray, node):
    t_min = Fraction(float(flush(ray.t_min)))
    t_max = Fraction(float(flush(ray.t_max)))
    verdicts = []
    entries = []
    for c in range(4):
        if child_empty(node, c):
            verdicts.append("miss")
            entries.append(None)
            continue
        out_entry, out_exit, in_entry, in_exit = t_min, t_max, t_min, t_max
        flat_in, flat_out = True, False
        for axis, (q_lo, q_hi) in enumerate(btu_ref.child_offsets(node, c)):
            p = Fraction(float(flush(node.parent[axis])))
            s = Fraction(float(scale(node.exponent[axis])))
            o = Fraction(float(flush(ray.origin[axis])))
            r = flush(ray.inv_dir[axis])
            if no_products(r, scale(node.exponent[axis])):
                band = btu_ref.flat_band(p, s)
                low, high = p + q_lo * s, p + q_hi * s
                flat_in &= low + band <= o <= high - band
                flat_out |= low - band > o or high + band < o
                continue
            r = Fraction(float(r))
            a = btu_ref.round_nearest_even((p - o) * r, 24)
            extent = abs(p) + 255 * s
            error = Fraction(3, 4) * Fraction(2) ** -21 * (extent * abs(r) + max(abs(a), abs(a + 255 * s * r)))
            near, far = sorted(((p + q_lo * s - o) * r, (p + q_hi * s - o) * r))
            out_entry, out_exit = max(out_entry, near - error), min(out_exit, far + error)
            in_entry, in_exit = max(in_entry, near + error), min(in_exit, far - error)
        if flat_out or out_entry > out_exit:
            verdicts.append("miss")
        elif flat_in and in_entry <= in_exit:
            verdicts.append("hit")
        else:
            verdicts.append("straddle")
        entries.append(out_entry)
    return verdicts, entries


# the binary32 value nearest to value + amount on the far side
def shifted(value, amount):
    value = F32(value)
    if not np.isfinite(value) or amount == 0:
        return value
    target = Fraction(float(value)) + amount
    moved = F32(float(target))
    direction = np.float32(np.inf if amount > 0 else -np.inf)
    while (Fraction(float(moved)) < target) if amount > 0 else (Fraction(float(moved)) > target):
        moved = np.nextafter(moved, direction)
    return moved


# A child is compared only where every tile that follows the design plan must give the
# model's verdict, which the plan leaves free between the tightest tile (exact planes, 3/4
# of E, the plan's band) and a loose one (the model with 4 E, two plane steps of each
# axis, a sixteenfold band, t_min and t_max moved out by two steps). A code is compared
# where both give the model's code. Nodes in the tile's escape conditions and rays with
# t_min above t_max are compared on their misses only, nodes without an axis with
# products on their empty children only.
def compared(ray, node):
    empty = [child_empty(node, c) for c in range(4)]
    axes = product_axes(ray, node)
    model = tile_node(ray, node, PLANE_BITS)
    reversed_ = float(flush(ray.t_min)) > float(flush(ray.t_max))
    if not axes or tile_escapes(ray, node, axes) or model.escaped or reversed_:
        verdicts = [empty[c] or (reversed_ and model.verdicts[c] == "miss" and axes != [])
                    for c in range(4)]
        return verdicts, [False] * 4

    strong, strong_entries = tightest(ray, node)
    outward = variant(ray, node, axes, 4, 2, 16, 1)
    inward = variant(ray, node, axes, 4, 2, 16, -1)
    t_min_code = code_down(Fraction(float(flush(ray.t_min))))
    verdicts = []
    codes = []
    for c in range(4):
        weak = "hit" if inward.verdicts[c] == "hit" else "miss" if outward.verdicts[c] == "miss" else "straddle"
        same = weak == strong[c] == model.verdicts[c]
        verdicts.append(same)
        code = model.codes[c]
        if not same or model.verdicts[c] == "miss":
            codes.append(same)
            continue
        bounds = (code_down(strong_entries[c]), outward.codes[c], code)
        positive = all(0 < x < 0x800 for x in bounds) and len(set(bounds)) == 1
        negative = all(x >= 0x800 for x in bounds)
        codes.append(positive and code_value(code) >= code_value(t_min_code) or negative)
    return verdicts, codes


def expected(ray, node):
    off = node_result(ray, node, PLANE_BITS, 0)
    on = node_result(ray, node, PLANE_BITS, 1)
    verdicts, codes = compared(ray, node)

    # a child whose whole entry bound lies at or below zero reports t_min, as the design plan says
    t_min_code = code_down(Fraction(float(flush(ray.t_min))))
    for c in range(4):
        if codes[c] and (off >> (12 * c)) & 0x800 and (off >> (48 + c)) & 1:
            off = off & ~(0xFFF << (12 * c)) | t_min_code << (12 * c)
            if not (on >> (52 + c)) & 1:
                on = on & ~(0xFFF << (12 * c)) | t_min_code << (12 * c)
    mask = sum(v << c for c, v in enumerate(verdicts)) | sum(v << (4 + c) for c, v in enumerate(codes))
    return mask, off, on


# a near node with a nearly axis-parallel ray, whose t0 lies 2^42 units of its finest axis
# away, so that the frame of t0 is 17 units coarser than that axis; every child is a
# clear miss
FRAME_CASES = (
    (0x438506AD000000004C56378ABF80000047188335C44EA928C3BCF2C543F67C29,
     0x0B515F10A8054CE29E126492ADC06D5032413E020DE380E00777778C44E9EEFC415344043F650D9),
)

# a near node whose clear hit the tile straddles: |s * r| on z is 2^8 times that on x, and
# the tile rounds z planes to 2^8 plane steps
RESOLUTION_MISSES = (
    (0x41D5FBA40000000043CC5B6C3FFC9037BF947B5C433B5C5A43D1451B423CE1A0,
     0x09B9A8375512A9C9C938229009A997A774D459D9C80765739777877433ACFAC43D68F6A41DAAA82),
)


# nodes of the generator's own families (other seeds) on which the tile's entry code was
# one step below the model's, hits with replay on among them, while the tile summed
# t0 + L * delta with each term rounded down to the distance grid instead of rounding the
# sum once. The tile now sums them with twelve fraction bits below the grid; the nodes stay
# as cases that fail a tile which rounds twice.
CODE_MISSES = (
    (0x4203118A000000003FE77501BFAA3288BFA3D233C7F866524181A7974196AA93,
     0x0097936E6B6F6D8482A49B7D798280A39E7F799C8798617C6B777678C7F85F64C06949A7C01BC245),
    (0x7149F2CA00000000BFCD9B7F3F13D7A53F7D72ED42C4D305C38964C5C87010DE,
     0x006543966E8578533BA6858C816D3E9C658978674D8A6B8477767778BFB3CF523FF058DFC86FE8B2),
    (0x7149F2CA000000003FF2CC08C08636ACBF895173C7F73817412E0A02422EF945,
     0x00C9986D558572DBAC65507E689290716E8D87C78C72568D72767678C7F72CA13E2944513FD22E8A),
    (0x4343DFAF00000000BF446E02BF70C2773F28F925437BEF5146F14B8EC392643E,
     0x00816F6861FFEA86836867E4DF7A60625BFFF589866C69DAD27778763F9890AA46EFB1A1C0151EF8),
    (0x7149F2CA000000003F943A513FF81374C0289B23C2AABAE5486BE0264206FB69,
     0x00DCC9CAC4817DE6B5CEBD817FF4EAD3CF7D7AFFDCD9CA7F7A767778C03AE9D4486BEC55C06ACAE6),
    (0x7149F2CA00000000BEFDFF823F6A4865C098FB1044F1FE13C86A191043450DE2,
     0x007A6EECDD736C9387B9A277757770EBE3716F7061FFE96E6B787677BEB82770C86912E4C086FC76),
    (0x430C5E8A0000000041C9EA5340016719C07E6AAAC0C751B6C23D74194876614A,
     0x00B3ACFFFF5B2AA79FF0CB9C77B4A7FFF5733AABA2F9CE996C777877C043CE7CBFBEB5B648765B1A),
    (0x7149F2CA000000003FA94C993FEBBAAABFFB8ADFC3A9F45EC376451647F57A5D,
     0x007163837F6356A487988A4B358B778F885248A18D958E4838777877BFDE9884C083C1B047F5083E),
    (0x4391962000000000BF439D1CBF43A2863F7BF502439E01E6439DCD42487665D2,
     0x005C3E6E32F0BE75679E7FB19D52515C53D1CF685D856CBFB17877773F8D53A73F84046B4876A29D),
    (0x7149F2CA00000000C031B274BF67AB8CBF045BD3428AC4DDC875C5AE43B9D051,
     0x008178000053458D810000715A786C00003D20746600003608777778BE9F965EC875FAB8BF1FAA95),
    (0x4397CABC00000000BFA2D4E53FFAA4F43FC52174434B65374878A533C323E75E,
     0x0044139388A18F59388C8696865C238E849A84807082817E777678773FFD75CE4878C59F3FE6C554),
    (0x7149F2CA418FC59CBEDE99493EC4329B3EEDEA1C42237E78C23DB4E3C21629F8,
     0x00504DB2ACA19F897C7C6774697B6F857982745E34CD9BB990767676BF2F0F5CBF49958C3F62FA55),
    (0x7149F2CA000000007F800000BF4C25A2BF25B3D9433BA58EC41D03404458BF1E,
     0x00AE096E44AF61A30170334F0F930D2C089D5D9F1E300A3B0D767877433B568EC46874AC43F7F18E),
    (0x7149F2CA00000000BF6C85F3C0773324BF04BDAFC865C5A34332636B44A9D529,
     0x00795F18142D09755E141130007A6615143113826C19144619777877C8668445C08254503F1844A0),
    (0x43E69B8F000000003FEB615E3FE3D9ED3F84F247C32C6107C6E7CC34C39C00D0,
     0x008682F1ECB1988381E9E48B848280EAE68F858281E8E398827877763F241157C6E66672C085234E),
    (0x7149F2CA00000000406FD0F8BFF9F21BBF8F0AF6C1AC7CA9C872EF94429B9076,
     0x00F1E8654B2710D5C6A2845D41FAE7673D2B01D1CE918852497777783F8F68B2C872FAFDBFCBC8F1),
)


def rotated(words):
    cases = []
    for ray, node in words:
        for shift in range(4):
            cases.append((unpack_ray(ray), rotate(unpack_node(node), shift)))
    return cases


# near nodes open to the same fault, with an axis |s * r| 64 times the smallest or more;
# they are kept out of the passing case file
def at_risk(ray, node):
    axes = product_axes(ray, node)
    if not axes or not near(ray, node) or tile_node(ray, node, PLANE_BITS).escaped:
        return False
    spread = max(log2_floor(x["b"]) for x in axes) - min(log2_floor(x["b"]) for x in axes)
    return tile_escapes(ray, node, axes) or spread >= 6


FAMILIES = ((near_cases, 10), (far_cases, 10), (straddle_cases, 6), (parallel_cases, 6), (flat_cases, 6),
            (interval_cases, 10), (error_cases, 12), (edge_cases, 20), (side_error_cases, 24))


def compares_straddle(ray, node):
    mask, off, on = expected(ray, Node(node.parent, node.exponent, node.offsets, 0, 0))
    return any(mask >> c & 1 and off >> (52 + c) & 1 for c in range(4))


# verdicts that no case compares, by tile and child, with each case in the slot that
# write gives it; a ray id is {column, row, slot}
def uncovered(cases):
    seen = set()
    for index, (ray, node) in enumerate(cases):
        slot = index % SLOTS
        tile = (slot >> 2) + 4 * (slot >> 1 & 1)
        mask, off, on = expected(ray, Node(node.parent, node.exponent, node.offsets, slot, 0))
        for c in range(4):
            if mask >> c & 1:
                verdict = 2 if off >> (52 + c) & 1 else 1 if off >> (48 + c) & 1 else 0
                seen.add((tile, c, verdict))
    names = ("miss", "hit", "straddle")
    return [f"{names[v]} in tile {t} child {c}" for t in range(8) for c in range(4) for v in range(3)
            if (t, c, v) not in seen]


def write(path, cases, command):
    lines = []
    for index, (ray, node) in enumerate(cases):
        node = Node(node.parent, node.exponent, node.offsets, index % SLOTS, 0)
        mask, off, on = expected(ray, node)
        word = mask << 704 | on << 640 | off << 576 | pack_node(node) << 256 | pack_ray(ray)
        lines.append(f"{word:0178x}")
    with open(path, "w") as file:
        file.write(f"// generated by {command}, do not edit\n")
        file.write("// one node a line: codes and verdicts compared, result with replay on, result with replay off,\n")
        file.write("// node, ray\n")
        file.write("\n".join(lines) + "\n")
    print(f"{len(lines)} cases written to {path}")


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=os.path.join(here, "precision.hex"))
    parser.add_argument("--misses", default=os.path.join(here, "precision_misses.hex"))
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    cases = directed_cases()
    for family, per_slot in FAMILIES:
        cases += list(family(rng, per_slot * SLOTS))
    misses = [case for case in cases if at_risk(*case)]
    cases = [case for case in cases if not at_risk(*case)] + rotated(FRAME_CASES)

    # The bench wants every verdict compared in every tile and child position. The directed
    # cases give misses and hits everywhere, but straddles only in some slots, so the passing
    # cases that compare a straddle follow them.
    misses = rotated(RESOLUTION_MISSES) + rotated(CODE_MISSES) + misses + directed_cases()
    misses += [case for case in cases if compares_straddle(*case)]
    missing = uncovered(misses)
    if missing:
        raise SystemExit(f"{args.misses}: no compared {', '.join(missing)}")

    command = f"tests/cases/precision_cases.py --seed {args.seed}"
    write(args.out, cases, command)
    write(args.misses, misses, command)


if __name__ == "__main__":
    main()
