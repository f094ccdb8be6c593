#!/usr/bin/env python3
import argparse
import os
import re
import struct
import sys

import numpy as np

VECTORS = 4096
CHANNELS = 4

# Replay is filled by escape nodes, one straddling child in about 24 nodes at four nodes
# a cycle. Odd periods spread them over all eight tiles.
CANDIDATES = {
    "random": {"style": "random", "escape_period": 23, "escape_children": 1, "seed": 11},
    "alternating": {"style": "alternating", "escape_period": 23, "escape_children": 1, "seed": 12},
    "alternating_burst": {"style": "alternating", "escape_period": 93, "escape_children": 4, "seed": 13},
    "alternating_dense": {"style": "alternating", "escape_period": 19, "escape_children": 1, "seed": 14},
}


def float_bits(value):
    return struct.unpack(">I", struct.pack(">f", value))[0]


def set_field(node, low, width, value):
    mask = (1 << width) - 1
    return (node & ~(mask << low)) | ((int(value) & mask) << low)


def set_parent(node, axis, origin, exponent):
    node = set_field(node, 32 * axis, 32, float_bits(origin))
    return set_field(node, 96 + 8 * axis, 8, exponent)


def set_child(node, child, axis, low, high):
    node = set_field(node, 120 + 48 * child + 16 * axis, 8, low)
    return set_field(node, 120 + 48 * child + 16 * axis + 8, 8, high)


# product axes (x, z)
def product_axis(random, phase, style):
    if style == "random":
        exponent = int(random.integers(119, 132))
        magnitude = float(random.uniform(0.25, 1024.0))
        sign = -1.0 if random.integers(2) else 1.0
        return sign * magnitude, exponent
    # the two phases mirror exponent and sign, so most bits of both fields flip
    exponent = 121 if phase == 0 else 130
    magnitude = float(random.uniform(0.25, 2.0)) * (1.0 if phase == 0 else 512.0)
    return (magnitude if phase == 0 else -magnitude), exponent


# flat axis (y): the bench's virus rays have an infinite y inverse and an origin on a
# multiple of 1/16, so every plane is kept on an odd multiple of 1/32 to avoid a tie
def flat_axis(random, phase, style):
    whole = int(random.integers(0, 1000))
    origin = whole + 1.0 / 32.0
    if style == "random":
        exponent = int(random.integers(123, 131))
        return (origin if random.integers(2) else -origin), exponent
    exponent = 123 if phase == 0 else 130
    return (origin if phase == 0 else -origin), exponent


def offsets(random, phase, style):
    low = int(random.integers(0, 128))
    high = int(random.integers(128, 256))
    if style == "alternating" and phase == 1:
        low ^= 0x7F
        high ^= 0x7F
    return low, high


def regular_node(random, phase, style):
    node = 0
    for axis in (0, 2):
        origin, exponent = product_axis(random, phase, style)
        node = set_parent(node, axis, origin, exponent)
    origin, exponent = flat_axis(random, phase, style)
    node = set_parent(node, 1, origin, exponent)
    for child in range(4):
        for axis in range(3):
            node = set_child(node, child, axis, *offsets(random, phase, style))
    return node


# A y scale of 2^117 makes the tile give up on every non-empty child, while the y slab
# from -2^117 to 2^117 still holds the ray, so the re-test decides it from x and z.
def escape_node(random, phase, style, children):
    node = regular_node(random, phase, style)
    node = set_parent(node, 1, -(2.0 ** 117), 244)
    for child in range(4):
        node = set_child(node, child, 1, 0, 2)
        if child >= children:
            node = set_child(node, child, 0, 200, 100)
    return node


def build(parameters):
    random = np.random.default_rng(parameters["seed"])
    nodes = []
    for index in range(VECTORS):
        channel = index % CHANNELS
        turn = index // CHANNELS
        row = turn & 1
        slot = (turn >> 1) & 1
        phase = (turn >> 1) & 1
        if index % parameters["escape_period"] == parameters["escape_period"] - 1:
            node = escape_node(random, phase, parameters["style"], parameters["escape_children"])
        else:
            node = regular_node(random, phase, parameters["style"])
        node = set_field(node, 312, 4, (channel << 2) | (row << 1) | slot)
        nodes.append(node)
    return nodes


def write(path, nodes, header):
    with open(path, "w") as output:
        for line in header:
            output.write(f"// {line}\n")
        for node in nodes:
            output.write(f"{node:080x}\n")


# the candidate whose worst window of weighted switching is highest
def pick(logs):
    figures = {}
    for log in logs:
        name = os.path.basename(log).split(".")[0]
        with open(log) as text:
            found = dict(re.findall(r"^FIGURE (wsa_\w+) (\S+)$", text.read(), re.M))
        if name not in CANDIDATES or "wsa_window_per_cycle" not in found:
            raise SystemExit(f"virus_candidates: no window of a known candidate in {log}")
        figures[name] = found
        print(f"{name}: {found['wsa_window_per_cycle']} per cycle, cycles {found['wsa_window_start_cycle']} "
              f"to {found['wsa_window_end_cycle']}")
    if set(figures) != set(CANDIDATES):
        raise SystemExit(f"virus_candidates: candidates {sorted(set(CANDIDATES) - set(figures))} have no log")
    best = max(figures, key=lambda name: float(figures[name]["wsa_window_per_cycle"]))
    return best, figures[best]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("candidate", nargs="?")
    parser.add_argument("--out")
    parser.add_argument("--list", action="store_true")
    parser.add_argument("--pick", nargs="+", metavar="LOG")
    args = parser.parse_args()
    if args.list:
        print(" ".join(CANDIDATES))
        return 0
    if args.pick and args.out:
        best, figures = pick(args.pick)
        write(args.out, build(CANDIDATES[best]), [
            f"generated by tests/cases/virus_candidates.py, candidate {best}, do not edit",
            f"worst 200-cycle window of weighted switching {figures['wsa_window_per_cycle']} per cycle,",
            f"cycles {figures['wsa_window_start_cycle']} to {figures['wsa_window_end_cycle']}, "
            f"{figures['wsa_window_start_ns']} to {figures['wsa_window_end_ns']} ns of the virus run"])
        print(f"candidate {best} written to {args.out}")
        return 0
    if args.candidate not in CANDIDATES or not args.out:
        parser.error(f"give one of {', '.join(CANDIDATES)} and --out, or --pick and --out")
    write(args.out, build(CANDIDATES[args.candidate]),
          [f"generated by tests/cases/virus_candidates.py {args.candidate}, do not edit"])
    print(f"{VECTORS} nodes of candidate {args.candidate} written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
