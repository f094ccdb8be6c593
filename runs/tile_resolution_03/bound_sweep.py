#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from collections import Counter
from fractions import Fraction

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

from btu_ref import (F32, Node, Ray, code_down, code_value, error_bound, f32_from_bits, flush, log2_floor,  # noqa: E402
                     no_products, op, pack_node, pack_ray, reference_child, round_nearest_even, scale, tile_node,
                     unpack_node, unpack_ray)
from precision_cases import near, product_axes, tile_escapes  # noqa: E402

SLOTS = 16
BUILD = os.path.join(ROOT, "build", "runs", "tile_resolution_03")

# the node and ray of the sweep, as the port formats hold them
PARENT = (0x4101B859, 0x40DEB339, 0xC3626FD2)
EXPONENT = (0x7A, 0x78, 0x79)
OFFSETS = ("0c 49 18 c0 01 2b", "4d 77 2d b4 0b 29", "07 40 2c d1 35 7f", "56 74 31 c2 42 7f")
ORIGIN = (0x412311CA, 0x4151D50E, 0xC3561EF6)
INV_DIR = (0xC312D2A2, 0xC015496C, 0xBF8DAF1B)
T_MAX = 0x43EC1E56
STEPS = 81


def sweep_cases(rounding):
    offsets = tuple(tuple(bytes.fromhex(child.replace(" ", ""))) for child in OFFSETS)
    node = Node(tuple(f32_from_bits(x) for x in PARENT), EXPONENT, offsets)
    inv_dir = tuple(f32_from_bits(x) for x in INV_DIR)
    direction = [float(F32(1) / r) for r in inv_dir]

    # origin moved along the ray by k tenths, each component rounded once to binary32 or
    # after every operation
    cases = []
    for k in range(STEPS):
        if rounding == "once":
            origin = tuple(F32(float(f32_from_bits(o)) + k * 0.1 * d) for o, d in zip(ORIGIN, direction))
        else:
            distance = F32(k) * F32(0.1)
            origin = tuple(f32_from_bits(o) + distance * F32(d) for o, d in zip(ORIGIN, direction))
        cases.append((Ray(origin, inv_dir, F32(0), f32_from_bits(T_MAX)), node))
    return cases


def file_cases(path):
    cases = []
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("//"):
            word = int(line, 16)
            cases.append((unpack_ray(word & (1 << 256) - 1), unpack_node(word >> 256 & (1 << 320) - 1)))
    return cases


# w, the largest E and the spread of |s * r| exponents over the axes with products
def figures(ray, node):
    width = None
    errors = []
    exponents = []
    for axis in range(3):
        s32 = scale(node.exponent[axis])
        r32 = flush(ray.inv_dir[axis])
        if no_products(r32, s32) or r32 == 0:
            continue
        product = abs(Fraction(float(op(np.multiply, s32, r32))))
        width = 255 * product if width is None else min(width, 255 * product)
        p = Fraction(float(flush(node.parent[axis])))
        o = Fraction(float(flush(ray.origin[axis])))
        s = Fraction(float(s32))
        r = Fraction(float(r32))
        errors.append(error_bound(p, s, r, round_nearest_even((p - o) * r, 24), s * r))
        exponents.append(log2_floor(s * r))
    if width is None:
        return None, None, None
    return width, max(errors), max(exponents) - min(exponents)


# near in the interface's sense, the error bound below w / 64 included, and no escape
def bound_applies(ray, node, plane_bits):
    width, error, spread = figures(ray, node)
    if width is None or not near(ray, node) or error >= width / 64:
        return False
    return not tile_escapes(ray, node, product_axes(ray, node)) and not tile_node(ray, node, plane_bits).escaped


# Every case is placed in slot index % 16 with nothing compared. The bench still compares
# the ray id of both results, so the expected words carry it.
def write_vectors(path, cases):
    lines = []
    for index, (ray, node) in enumerate(cases):
        slot = index % SLOTS
        placed = Node(node.parent, node.exponent, node.offsets, slot, 0)
        word = slot << 700 | slot << 636 | pack_node(placed) << 256 | pack_ray(ray)
        lines.append(f"{word:0178x}")
    with open(path, "w") as file:
        file.write("// tile resolution 03 vectors, nothing compared\n")
        file.write("\n".join(lines) + "\n")


def simulate(vectors, plane_bits, threads):
    command = ["make", "-f", "Makefile", "-f", "runs/tile_resolution_03/bound.mk", "bound-sweep",
               f"BOUND_VECTORS={vectors}", f"BOUND_PLANE_BITS={plane_bits}", f"THREADS={threads}"]
    print(" ".join(command))
    subprocess.run(command, cwd=ROOT, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    log = os.path.join(BUILD, f"{vectors}_{plane_bits}.log")
    if not os.path.exists(log):
        raise SystemExit(f"{log}: no simulation log")
    return open(log).read().splitlines()


# the monitor's results, each with its node and ray
def read_results(lines, plane_bits, cases):
    widths = [line for line in lines if line.startswith("bound tile widths")]
    if not widths or set(widths[0].split()[3:]) != {str(plane_bits)}:
        raise SystemExit(f"tile width {plane_bits} not confirmed by the log: {widths}")
    known = Counter()
    for ray, node in cases:
        known[(pack_ray(ray), pack_node(Node(node.parent, node.exponent, node.offsets)))] += 1
    seen = Counter()
    results = []
    for line in lines:
        if not line.startswith("bound result"):
            continue
        replay, result, node, ray = (int(field, 16) for field in line.split()[2:6])
        node = unpack_node(node)
        key = (ray, pack_node(Node(node.parent, node.exponent, node.offsets)))
        if key not in known:
            raise SystemExit(f"result for a node and ray not in the vectors: {line}")
        seen[(key, replay)] += 1
        results.append((unpack_ray(ray), node, replay, result))
    for key, number in known.items():
        for replay in (0, 1):
            if seen[(key, replay)] != number:
                raise SystemExit(f"{plane_bits} bits: {seen[(key, replay)]} results with replay {replay} "
                                 f"for a case listed {number} times")
    return results, [line for line in lines if line.startswith("BENCH FAIL")]


def classify(results, plane_bits):
    rows = []
    for ray, node, replay, result in results:
        width, error, spread = figures(ray, node)
        applies = bound_applies(ray, node, plane_bits)
        for c in range(4):
            hit = result >> (48 + c) & 1
            straddle = result >> (52 + c) & 1
            code = result >> (12 * c) & 0xFFF
            reference_hit, entry = reference_child(ray, node, c)
            bound = None
            if applies and hit and not straddle and reference_hit and Fraction(float(entry)) > width / 16:
                bound = code_down(Fraction(float(entry)) - width / 16)
            rows.append(dict(ray=ray, replay=replay, child=c, code=code, spread=spread, bound=bound,
                             decided="straddle" if straddle else "hit" if hit else "miss",
                             model=tile_node(ray, node, plane_bits).codes[c]))
    return rows


def report(rows, plane_bits, label):
    for name, group in (("spread of 2^6 or more", [r for r in rows if r["spread"] is not None and r["spread"] >= 6]),
                        ("spread below 2^6", [r for r in rows if r["spread"] is None or r["spread"] < 6])):
        if not group:
            continue
        hits = [r for r in group if r["bound"] is not None]
        below = [r for r in hits if code_value(r["code"]) < code_value(r["bound"])]
        model_below = [r for r in hits if code_value(r["model"]) < code_value(r["bound"])]
        steps = dict(sorted(Counter(r["bound"] - r["code"] for r in below).items()))
        children = dict(sorted(Counter(r["child"] for r in below).items()))
        decided = Counter(r["decided"] for r in group)
        print(f"{label} {plane_bits} bits, {name}: {len(group)} children ({decided['hit']} decided hits, "
              f"{decided['miss']} misses, {decided['straddle']} straddles), {len(hits)} decided hits under the "
              f"bound, {len(below)} below it ({sum(r['replay'] == 0 for r in below)} with replay off), "
              f"code steps below {steps}, children {children}, model's codes below it {len(model_below)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", help="a precision case file in place of the sweep")
    parser.add_argument("--rounding", choices=("once", "every"), default="once")
    parser.add_argument("--widths", type=int, nargs="+", default=[11, 12])
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    label = os.path.splitext(os.path.basename(args.cases))[0] if args.cases else "sweep"
    cases = file_cases(args.cases) if args.cases else sweep_cases(args.rounding)
    os.makedirs(BUILD, exist_ok=True)
    write_vectors(os.path.join(BUILD, f"{label}.hex"), cases)

    if not args.cases:
        ray, node = cases[0]
        width, error, spread = figures(ray, node)
        print(f"first ray: w {float(width):.4f}, w / 16 {float(width / 16):.4f}, E 2^{log2_floor(error)} "
              f"against w / 64 {float(width / 64):.4f}, exponents of |s * r| {spread} apart")
        for c in range(4):
            hit, entry = reference_child(ray, node, c)
            if hit:
                entry = Fraction(float(entry))
                bound = entry - width / 16
                print(f"first ray child {c}: reference entry {float(entry):.4f} (code {code_down(entry):03x}), "
                      f"bound {float(bound):.4f} (code {code_down(bound):03x})")
        print(f"sweep: {sum(bound_applies(r, n, args.widths[0]) for r, n in cases)} of {len(cases)} rays under the bound, "
              f"spreads {sorted({figures(r, n)[2] for r, n in cases})}")

    # spread nodes that are near but for the error bound
    ratios = []
    for ray, node in cases:
        width, error, spread = figures(ray, node)
        if width is not None and spread >= 6 and near(ray, node):
            ratios.append(float(error / (width / 64)))
    if ratios:
        print(f"{label}: {len(ratios)} near cases with a spread of 2^6 or more, E / (w / 64) from "
              f"{min(ratios):.3g} to {max(ratios):.3g}, {sum(x < 1 for x in ratios)} below 1")

    for plane_bits in args.widths:
        results, bench_fails = read_results(simulate(label, plane_bits, args.threads), plane_bits, cases)
        rows = classify(results, plane_bits)
        report(rows, plane_bits, label)
        if not args.cases:
            for r in rows:
                if r["ray"].origin == cases[0][0].origin and r["replay"] == 0:
                    print(f"{label} {plane_bits} bits first ray child {r['child']}: {r['decided']} code {r['code']:03x}"
                          + (f" ({float(code_value(r['code']))}), bound {r['bound']:03x}" if r["bound"] is not None else ""))

        # nothing is compared, so the bench's rule that every tile and child compare each verdict fails
        others = [line for line in bench_fails if not line.endswith("0 misses, 0 hits and 0 straddles compared")]
        print(f"{label} {plane_bits} bits: {len(results)} results read, {len(bench_fails) - len(others)} bench "
              f"failures of the coverage rule, {len(others)} others")
        for line in others[:3]:
            print(f"  {line[:160]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
