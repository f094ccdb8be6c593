#!/usr/bin/env python3
import argparse
import os
import re
import struct
import sys

import numpy as np

CHANNELS = 4
SLOTS = 16
RAY_ROUNDS = 9
CHANNEL_NODES = 1008

# Every candidate offers a ray load in every cycle, onto slot {k, 1, 1} of each column k
# in turn, or onto {0, 1, 1} alone in the one_slot candidates. No node uses a loaded slot,
# because a load that waits for the ray write register holds the nodes of its own slot.
# Row 0 nodes take {k, 0, 1} or alternate between both row 0 slots, and row 1 nodes take
# {k, 1, 0} or, where {k, 1, 1} is not loaded, alternate too. One node in 24 of each
# channel is a row 0 escape node on {k, 0, 0}, so four channels bring replay one
# straddling child every six cycles, its ceiling. The channel's node count is a multiple
# of 48, so the pattern holds across the wrap of the file.
RAY_PERCENT = 100
ESCAPE_PERIOD = 24
COLUMN_SLOTS = 0x8888
ONE_SLOT = 0x0008
CANDIDATES = {
    "random": {"rays": "random", "nodes": "random", "alternating": True, "loads": COLUMN_SLOTS, "seed": 21},
    "complement": {"rays": "complement", "nodes": "complement", "alternating": False, "loads": COLUMN_SLOTS,
                   "seed": 23},
    "complement_alternating": {"rays": "complement", "nodes": "complement", "alternating": True,
                               "loads": COLUMN_SLOTS, "seed": 24},
    "complement_one_slot": {"rays": "complement", "nodes": "complement", "alternating": True, "loads": ONE_SLOT,
                            "seed": 25},
    "paired": {"rays": "complement", "nodes": "paired", "alternating": False, "loads": COLUMN_SLOTS, "seed": 28},
    "paired_alternating": {"rays": "complement", "nodes": "paired", "alternating": True, "loads": COLUMN_SLOTS,
                           "seed": 29},
    "paired_one_slot": {"rays": "complement", "nodes": "paired", "alternating": True, "loads": ONE_SLOT,
                        "seed": 30},
}

# operand patterns of the two phases: mantissas 1.0101... and 1.1010..., biased exponents
# whose bits are complements (125 and 130, 121 and 134), and opposite signs
MANTISSA = (0x2AAAAA, 0x555555)
RAY_EXPONENT = (125, 130)
SCALE_EXPONENT = (121, 134)
PARENT_EXPONENT = (122, 133)
AXIS_SIGN = ((0, 1, 0), (1, 0, 1))


def float_bits(value):
    return struct.unpack(">I", struct.pack(">f", value))[0]


def bits_float(word):
    return struct.unpack(">f", struct.pack(">I", word & 0xFFFFFFFF))[0]


def pattern(sign, exponent, mantissa):
    return (sign << 31) | (exponent << 23) | (mantissa & 0x7FFFFF)


def set_field(word, low, width, value):
    mask = (1 << width) - 1
    return (word & ~(mask << low)) | ((int(value) & mask) << low)


def set_child(node, child, axis, low, high):
    node = set_field(node, 120 + 48 * child + 16 * axis, 8, low)
    return set_field(node, 120 + 48 * child + 16 * axis + 8, 8, high)


# rays
# Slots 2t and 2t+1 of tile t take the two phases, so a tile whose nodes alternate between
# its slots sees its operands change in every bit class from one node to the next. The
# loaded slots alternate phases by column instead, so consecutive loads are complements.
# A reload flips the low twelve bits of every origin and inverse direction in alternate
# rounds, so the ray registers and the mirror toggle.
def complement_ray(random, phase, round_index):
    ray = 0
    flip = 0xFFF if round_index % 2 else 0
    for axis in range(3):
        sign = AXIS_SIGN[phase][axis]
        ray = set_field(ray, 32 * axis, 32, pattern(sign ^ 1, RAY_EXPONENT[phase] - 2, MANTISSA[phase] ^ flip))
        ray = set_field(ray, 96 + 32 * axis, 32, pattern(sign, RAY_EXPONENT[phase], MANTISSA[phase] ^ flip))
    ray = set_field(ray, 192, 32, float_bits(0.0))
    ray = set_field(ray, 224, 32, float_bits(float(random.uniform(1.0e29, 1.0e30))))
    return ray


def random_ray(random):
    ray = 0
    direction = random.normal(size=3)
    direction /= np.linalg.norm(direction)
    for axis in range(3):
        ray = set_field(ray, 32 * axis, 32, float_bits(float(random.uniform(-100.0, 100.0))))
        ray = set_field(ray, 96 + 32 * axis, 32, float_bits(1.0 / float(direction[axis])))
    ray = set_field(ray, 224, 32, float_bits(1.0e30))
    return ray


def ray_phase(slot, loads):
    if loads >> slot & 1:
        return slot >> 2 & 1
    return slot & 1


def build_rays(parameters, random):
    rays = []
    for round_index in range(RAY_ROUNDS):
        for slot in range(SLOTS):
            if parameters["rays"] == "random":
                rays.append(random_ray(random))
            elif parameters["loads"] == ONE_SLOT and parameters["loads"] >> slot & 1:
                # one slot reloaded every cycle: each round the complement of the last
                rays.append(complement_ray(random, round_index & 1, 0))
            else:
                rays.append(complement_ray(random, ray_phase(slot, parameters["loads"]), round_index))
    return rays


def ray_origin(ray, axis):
    return bits_float(ray >> (32 * axis))


def ray_direction(ray, axis):
    return 1.0 / bits_float(ray >> (96 + 32 * axis))


# nodes
# complement: the parent origin, scale and offsets of one phase are the bit complements of
# the other's. Offsets are all ones on an axis with a positive inverse direction and all
# zeros on a negative one, so every plane product takes 255 |B| while |B| itself changes
# from 1.0101... to 1.1010... between consecutive nodes of a tile.
def complement_node(random, phase):
    node = 0
    for axis in range(3):
        mantissa = MANTISSA[phase] ^ int(random.integers(0, 1 << 6))
        node = set_field(node, 32 * axis, 32, pattern(AXIS_SIGN[phase][axis], PARENT_EXPONENT[phase], mantissa))
        node = set_field(node, 96 + 8 * axis, 8, SCALE_EXPONENT[phase])
    for child in range(4):
        for axis in range(3):
            offset = 0x00 if AXIS_SIGN[phase][axis] else 0xFF
            node = set_child(node, child, axis, offset, offset)
    return node


# a BVH node on the ray's path, so children hit and the distance stage works, with the
# phase's scale exponent on every axis
def aimed_node(random, phase, ray):
    node = 0
    exponent = SCALE_EXPONENT[phase]
    scale = 2.0 ** (exponent - 127)
    distance = float(random.uniform(20.0, 200.0)) * 255.0 * scale
    largest = max(abs(ray_direction(ray, axis)) for axis in range(3))
    for axis in range(3):
        target = ray_origin(ray, axis) + distance / largest * ray_direction(ray, axis)
        parent = target - float(random.uniform(60.0, 195.0)) * scale
        node = set_field(node, 32 * axis, 32, float_bits(parent))
        node = set_field(node, 96 + 8 * axis, 8, exponent)
    splits = [int(random.integers(64, 192)) for _ in range(3)]
    for child in range(4):
        for axis in range(3):
            if axis < 2 and (child >> axis) & 1:
                low, high = splits[axis], 255
            elif axis < 2:
                low, high = 0, splits[axis]
            else:
                low, high = 0, 255
            low += int(random.integers(0, 12))
            high -= int(random.integers(0, 12))
            node = set_child(node, child, axis, low, high)
    return node


# paired: an aimed parent whose one child pair covers the whole node and hits, while the
# other pair holds the bit complement of its offsets and is empty. The plane stage takes
# one pair a cycle, so its offsets flip every bit in every cycle. The hitting pair swaps
# between the two tiles of a column and every eighth node of a tile, so the node channel
# and each of the tile's eight store entries are also written with flipped offsets.
def paired_node(random, phase, ray, layout):
    node = aimed_node(random, phase, ray)
    for child in range(4):
        for axis in range(3):
            if child >> 1 == layout:
                node = set_child(node, child, axis, 0x00, 0xFF)
            else:
                node = set_child(node, child, axis, 0xFF, 0x00)
    return node


def random_node(random):
    node = 0
    for axis in range(3):
        node = set_field(node, 32 * axis, 32, float_bits(float(random.uniform(-1024.0, 1024.0))))
        node = set_field(node, 96 + 8 * axis, 8, int(random.integers(119, 132)))
    for child in range(4):
        for axis in range(3):
            node = set_child(node, child, axis, int(random.integers(0, 128)), int(random.integers(128, 256)))
    return node


# A y scale of 2^117 makes the tile give up on every non-empty child (Tile, section
# Escape), so one child goes to the binary32 re-test whatever the ray.
def escape_node(node):
    node = set_field(node, 96 + 8, 8, 244)
    for child in range(1, 4):
        node = set_child(node, child, 0, 200, 100)
    return node


def node_slot(parameters, channel, row, phase, escape):
    if escape:
        return 0
    if not parameters["alternating"]:
        return 1 - row
    if parameters["loads"] >> (channel << 2 | row << 1 | 1) & 1:
        return 0
    return phase


def build(parameters):
    random = np.random.default_rng(parameters["seed"])
    rays = build_rays(parameters, random)
    nodes = []
    for turn in range(CHANNEL_NODES):
        for channel in range(CHANNELS):
            row = turn & 1
            phase = (turn >> 1) & 1
            escape = turn % ESCAPE_PERIOD == ESCAPE_PERIOD - 2
            ray_id = (channel << 2) | (row << 1) | node_slot(parameters, channel, row, phase, escape)
            if parameters["loads"] >> ray_id & 1:
                raise SystemExit(f"virus_candidates: a node of ray id {ray_id} would wait for its loads")
            if parameters["nodes"] == "random":
                node = random_node(random)
            elif parameters["nodes"] == "paired":
                # an escape node needs child 0 to be non-empty
                layout = 0 if escape else row ^ ((turn >> 4) & 1)
                node = paired_node(random, phase, rays[ray_id], layout)
            else:
                node = complement_node(random, phase)
            if escape:
                node = escape_node(node)
            nodes.append(set_field(node, 312, 4, ray_id))
    return nodes, rays


def write(path, words, digits, header):
    with open(path, "w") as output:
        for line in header:
            output.write(f"// {line}\n")
        for word in words:
            output.write(f"{word:0{digits}x}\n")


def ray_path(node_path):
    return re.sub(r"(_nodes)?\.hex$", "", node_path) + ("_rays.hex" if node_path.endswith("_nodes.hex")
                                                         else ".rays.hex")


def plusargs(name):
    return f"+ray_percent={RAY_PERCENT} +ray_slots={CANDIDATES[name]['loads']:04x}"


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
    parser.add_argument("--plusargs", metavar="CANDIDATE")
    parser.add_argument("--pick", nargs="+", metavar="LOG")
    args = parser.parse_args()
    if args.list:
        print(" ".join(CANDIDATES))
        return 0
    if args.plusargs:
        print(plusargs(args.plusargs))
        return 0
    if args.pick and args.out:
        best, figures = pick(args.pick)
        nodes, rays = build(CANDIDATES[best])
        header = [f"generated by tests/cases/virus_candidates.py, candidate {best}, do not edit",
                  f"worst 200-cycle window of weighted switching {figures['wsa_window_per_cycle']} per cycle,",
                  f"cycles {figures['wsa_window_start_cycle']} to {figures['wsa_window_end_cycle']}, "
                  f"{figures['wsa_window_start_ns']} to {figures['wsa_window_end_ns']} ns of the virus run",
                  f"plusargs {plusargs(best)}"]
        write(args.out, nodes, 80, header)
        write(ray_path(args.out), rays, 64, header[:1])
        print(f"candidate {best} written to {args.out} and {ray_path(args.out)}")
        return 0
    if args.candidate not in CANDIDATES or not args.out:
        parser.error(f"give one of {', '.join(CANDIDATES)} and --out, or --pick and --out")
    nodes, rays = build(CANDIDATES[args.candidate])
    header = [f"generated by tests/cases/virus_candidates.py {args.candidate}, do not edit",
              f"plusargs {plusargs(args.candidate)}"]
    write(args.out, nodes, 80, header)
    write(ray_path(args.out), rays, 64, header)
    print(f"{len(nodes)} nodes and {len(rays)} rays of candidate {args.candidate} written to {args.out} "
          f"and {ray_path(args.out)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
