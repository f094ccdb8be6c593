#!/usr/bin/env python3
import argparse
import math
import sys
import time

import numpy as np

from btu_ref import F32, Node, Ray, child_empty, tile_node

DISTANCES = (10, 30, 100, 300, 1000)
SCENE_RADIUS = 1000


def random_direction(rng):
    while True:
        v = rng.normal(size=3)
        n = np.linalg.norm(v)
        if n > 1e-6:
            return v / n


def quantize(low, high, p, s):
    q_lo = int(np.clip(math.floor((low - p) / s), 0, 255))
    q_hi = int(np.clip(math.ceil((high - p) / s), 0, 255))
    return q_lo, q_hi


def bvh_node(rng, width=1.0, radius=SCENE_RADIUS):
    extent = width * rng.uniform(0.25, 1.0, 3)
    extent[rng.integers(3)] = width
    centre = rng.uniform(-radius, radius, 3) * width
    exponent = [int(math.ceil(math.log2(x / 255))) + 127 for x in extent]
    s = [2.0 ** (e - 127) for e in exponent]
    p = [float(F32(c - x / 2)) for c, x in zip(centre, extent)]
    low = np.array(p)
    high = low + extent

    # two splits across the longest axes, or three along one
    order = np.argsort(-extent)
    cells = [(low.copy(), high.copy())]
    if rng.random() < 0.7:
        for axis in order[:2]:
            split = []
            for a, b in cells:
                cut = a[axis] + (b[axis] - a[axis]) * rng.uniform(0.3, 0.7)
                left_high = b.copy()
                left_high[axis] = cut
                right_low = a.copy()
                right_low[axis] = cut
                split += [(a, left_high), (right_low, b)]
            cells = split
    else:
        axis = order[0]
        cuts = np.sort(rng.uniform(0, 1, 3))
        edges = [0.0, *cuts, 1.0]
        cells = []
        for i in range(4):
            a, b = low.copy(), high.copy()
            a[axis] = low[axis] + extent[axis] * edges[i]
            b[axis] = low[axis] + extent[axis] * edges[i + 1]
            cells.append((a, b))

    # children shrink to their contents, and some slots stay empty
    offsets = []
    for a, b in cells:
        size = b - a
        a = a + size * rng.uniform(0, 0.25, 3)
        b = b - size * rng.uniform(0, 0.25, 3)
        offsets.append(tuple(q for axis in range(3)
                             for q in quantize(a[axis], b[axis], p[axis], s[axis])))
    if rng.random() < 0.1:
        offsets[3] = (255, 0) + offsets[3][2:]
    return Node(tuple(F32(x) for x in p), tuple(exponent), tuple(offsets)), centre, extent


def aimed_ray(rng, centre, extent, distance, width=1.0, direction=None):
    if direction is None:
        direction = random_direction(rng)
    target = centre + rng.uniform(-0.75, 0.75, 3) * extent
    origin = target - direction * distance * width
    with np.errstate(divide="ignore"):
        inv_dir = [F32(1.0) / F32(d) for d in direction]
    if rng.random() < 0.5:
        t_max = F32(1e30)
    else:
        t_max = F32(distance * width * rng.uniform(0.8, 1.5))
    return Ray(tuple(F32(x) for x in origin), tuple(inv_dir), F32(0.0), t_max)


def straddle_rate(plane_bits_range, distances, nodes, seed, radius):
    rng = np.random.default_rng(seed)
    counts = {}
    for distance in distances:
        for _ in range(nodes):
            node, centre, extent = bvh_node(rng, radius=radius)
            ray = aimed_ray(rng, centre, extent, distance)
            live = sum(not child_empty(node, c) for c in range(4))
            for plane_bits in plane_bits_range:
                verdicts = tile_node(ray, node, plane_bits).verdicts
                total, straddles = counts.get((plane_bits, distance), (0, 0))
                counts[(plane_bits, distance)] = (total + live,
                                                  straddles + verdicts.count("straddle"))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nodes", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--radius", type=float, default=SCENE_RADIUS,
                        help="scene half-width in node widths")
    parser.add_argument("--min-bits", type=int, default=8)
    parser.add_argument("--max-bits", type=int, default=16)
    args = parser.parse_args()

    start = time.time()
    bits = range(args.min_bits, args.max_bits + 1)
    counts = straddle_rate(bits, DISTANCES, args.nodes, args.seed, args.radius)

    header = ["PLANE_BITS"] + [f"{d}" for d in DISTANCES]
    print("  ".join(f"{h:>10}" for h in header))
    for plane_bits in bits:
        row = [f"{plane_bits:>10}"]
        for distance in DISTANCES:
            total, straddles = counts[(plane_bits, distance)]
            row.append(f"{100.0 * straddles / total:>9.2f}%")
        print("  ".join(row))
    children = counts[(bits[0], DISTANCES[0])][0]
    print(f"{children} children per cell, seed {args.seed}, radius {args.radius:g}, "
          f"{time.time() - start:.0f} s",
          file=sys.stderr)


if __name__ == "__main__":
    main()
