#!/usr/bin/env python3
import math
import sys
import traceback

import numpy as np

from btu_ref import (F32, MISS_CODE, Node, Ray, code_down, code_value, node_result,
                     order_transfers, pack_node, pack_ray, reference_child, reference_code,
                     tile_node, unpack_node, unpack_ray, unpack_result)
from sweep import aimed_ray, bvh_node

TESTS = []
SEED = 5


def test(function):
    TESTS.append(function)
    return function


def check_sound(ray, node, plane_bits):
    tile = tile_node(ray, node, plane_bits)
    for c, verdict in enumerate(tile.verdicts):
        hit, _ = reference_child(ray, node, c)
        code = reference_code(ray, node, c)
        where = f"child {c}, {verdict}, PLANE_BITS {plane_bits}, {ray}, {node}"
        if verdict == "hit":
            assert hit, "tile hit, reference miss: " + where
            assert code_value(tile.codes[c]) <= code_value(code), "distance above reference: " + where
        elif verdict == "miss":
            assert not hit, "tile miss, reference hit: " + where
        elif not tile.escaped:
            assert code_value(tile.codes[c]) <= code_value(code) or not hit, where
    return tile


def unit_node(offsets, parent=(0.0, 0.0, 0.0), exponent=(119, 119, 119)):
    return Node(tuple(F32(x) for x in parent), exponent, tuple(offsets), 0, 0)


def ray(origin, inv_dir, t_min=0.0, t_max=1e30):
    return Ray(tuple(F32(x) for x in origin), tuple(F32(x) for x in inv_dir), F32(t_min), F32(t_max))


FULL = (0, 255, 0, 255, 0, 255)
EMPTY = (255, 0, 0, 255, 0, 255)


# hand-worked reference values

@test
def code_values():
    assert code_down(1.0) == 0x3F8
    assert code_down(-1.0) == 0xBF8
    assert code_down(-1.1) == 0xBF9
    assert code_down(2.9375) == 0x403
    assert code_down(0.0) == 0x000
    assert code_down(-0.0) == 0x000
    assert code_down(1e-40) == 0x000
    assert code_down(-1e-40) == 0x808
    assert code_down(2.0 ** 128 - 2.0 ** 104) == 0x7F7
    assert code_down(-(2.0 ** 128 - 2.0 ** 104)) == 0xFF8
    assert code_value(MISS_CODE) == math.inf


@test
def reference_hand_worked():
    node = unit_node([FULL, (0, 255, 0, 255, 0, 100), EMPTY, (0, 10, 0, 255, 0, 255)])
    x_ray = ray((-2.9375, 0.5, 0.5), (1.0, math.inf, math.inf))

    # child 0: entry 2.9375 is code 2.75
    assert reference_child(x_ray, node, 0) == (True, F32(2.9375))
    assert reference_code(x_ray, node, 0) == 0x403

    # child 1: z = 0.5 lies above its top plane 100/256
    assert reference_child(x_ray, node, 1) == (False, None)
    assert reference_code(x_ray, node, 2) == MISS_CODE

    # child 3: entry 2.9375, exit 2.9375 + 10/256
    hit, entry = reference_child(x_ray, node, 3)
    assert hit and entry == F32(2.9375)

    # exit below entry by t_max, and t_min above t_max
    assert not reference_child(ray((-2.9375, 0.5, 0.5), (1.0, math.inf, math.inf), 0, 2.9), node, 0)[0]
    assert not reference_child(ray((-2.9375, 0.5, 0.5), (1.0, math.inf, math.inf), 5, 4), node, 0)[0]

    # negative direction enters at the high plane
    back = ray((3.0, 0.5, 0.5), (-1.0, math.inf, math.inf))
    assert reference_child(back, node, 0) == (True, F32(3.0 - 255 / 256))


@test
def reference_signed_zero_and_planes():
    node = unit_node([FULL, (0, 0, 0, 255, 0, 255), (1, 255, 0, 255, 0, 255), FULL])

    # origin -0 on the plane lo = +0 of a flat axis is inside
    on_plane = ray((-0.0, 0.5, -3.0), (math.inf, math.inf, 1.0))
    assert reference_child(on_plane, node, 0)[0]
    assert reference_child(on_plane, node, 1)[0]
    assert not reference_child(on_plane, node, 2)[0]

    # -inf inverse direction is also flat
    minus = ray((0.0, 0.5, -3.0), (-math.inf, math.inf, 1.0))
    assert reference_child(minus, node, 1)[0]

    # entry -0 (t_min) gives code +0
    inside = ray((0.5, 0.5, 0.5), (1.0, 1.0, 1.0), -0.0)
    hit, entry = reference_child(inside, node, 0)
    assert hit and entry == 0 and reference_code(inside, node, 0) == 0x000


@test
def reference_round_to_even_on_flat_axis():
    # p = 1024, s = 2^-15, o = 1024 + 2^-13: fl(p + q*s) = o for q = 3, 4, 5
    o = 1024.0 + 2.0 ** -13
    node = unit_node([(0, 255, 5, 20, 0, 255), (0, 255, 0, 3, 0, 255), (0, 255, 0, 2, 0, 255), EMPTY],
                     parent=(0.0, 1024.0, 0.0), exponent=(119, 112, 119))
    flat = ray((-3.0, o, 0.5), (1.0, math.inf, math.inf))
    assert reference_child(flat, node, 0)[0]
    assert reference_child(flat, node, 1)[0]
    assert not reference_child(flat, node, 2)[0]


# review cases

@test
def review_flat_axis_rounding():
    o = 1024.0 + 2.0 ** -13
    node = unit_node([(0, 255, 5, 20, 0, 255), (0, 255, 0, 3, 0, 255), (0, 255, 0, 2, 0, 255), EMPTY],
                     parent=(0.0, 1024.0, 0.0), exponent=(119, 112, 119))
    flat = ray((-3.0, o, 0.5), (1.0, math.inf, math.inf))
    for plane_bits in range(8, 17):
        tile = check_sound(flat, node, plane_bits)
        assert tile.verdicts[0] in ("hit", "straddle")
        assert tile.verdicts[1] in ("hit", "straddle")


@test
def review_nearly_axis_parallel():
    # node 1 unit wide, 100 units away along x, direction (1, 2^-20, 0)
    offsets = [(0, 127, 0, 127, 0, 255), (128, 255, 0, 127, 0, 255),
               (0, 127, 128, 255, 0, 255), (128, 255, 128, 255, 0, 255)]
    node = unit_node(offsets, parent=(100.0, 0.0, 0.0))
    grazing = ray((0.0, 0.25 - 100 * 2.0 ** -20, 0.5), (1.0, 2.0 ** 20, math.inf))
    for plane_bits in range(8, 17):
        latest = check_sound(grazing, node, plane_bits)
        assert "straddle" not in latest.verdicts, latest.verdicts
        assert latest.verdicts == ["hit", "hit", "miss", "miss"]
        earliest = tile_node(grazing, node, plane_bits, reference_distance="smallest")
        assert all(v == "straddle" for v in earliest.verdicts[:2]), earliest.verdicts


@test
def review_overflowing_plane_distance():
    # o = 0, p = -8 on y, s = 2^-3, r = 2^126: A = -2^129
    node = unit_node([FULL, (0, 255, 0, 200, 0, 255), EMPTY, (0, 255, 70, 80, 0, 255)],
                     parent=(0.0, -8.0, 0.0), exponent=(119, 124, 119))
    steep = ray((-1.0, 0.0, 0.5), (1.0, 2.0 ** 126, math.inf))
    for plane_bits in (8, 12, 16):
        tile = check_sound(steep, node, plane_bits)
        assert tile.escaped
        assert tile.verdicts == ["straddle", "straddle", "miss", "straddle"]


@test
def flushed_plane_on_flat_axis():
    # fl(p + 2*s) = 2^-127 is subnormal and reads as +0, so lo <= o holds for o = 0
    p = -1.5 * 2.0 ** -126
    node = unit_node([(0, 255, 2, 9, 0, 255), EMPTY, EMPTY, EMPTY],
                     parent=(0.0, p, 0.0), exponent=(119, 1, 119))
    flat = ray((-3.0, 0.0, 0.5), (1.0, math.inf, math.inf))
    assert reference_child(flat, node, 0)[0]
    for plane_bits in (8, 16):
        assert check_sound(flat, node, plane_bits).verdicts[0] != "miss"


# random workloads

@test
def random_nodes():
    rng = np.random.default_rng(SEED)
    decided = 0
    for _ in range(400):
        distance = 10 ** rng.uniform(1, 3)
        node, centre, extent = bvh_node(rng)
        r = aimed_ray(rng, centre, extent, distance)
        tile = check_sound(r, node, int(rng.integers(8, 17)))
        decided += sum(v != "straddle" for v in tile.verdicts)
    assert decided > 1400


@test
def small_nodes_far_from_origin():
    # plane rounding of the binary32 test reaches many steps of the window here
    rng = np.random.default_rng(SEED + 6)
    for _ in range(300):
        node, centre, extent = bvh_node(rng, radius=2.0 ** rng.uniform(12, 22))
        r = aimed_ray(rng, centre, extent, 10 ** rng.uniform(1, 3))
        check_sound(r, node, int(rng.integers(8, 17)))


@test
def axis_parallel_rays():
    rng = np.random.default_rng(SEED + 1)
    for _ in range(300):
        distance = 10 ** rng.uniform(1, 3)
        node, centre, extent = bvh_node(rng)
        direction = np.zeros(3)
        axis = int(rng.integers(3))
        direction[axis] = rng.choice([-1.0, 1.0])
        if rng.random() < 0.3:
            direction[(axis + 1) % 3] = -0.0
        check_sound(aimed_ray(rng, centre, extent, distance, direction=direction),
                    node, int(rng.integers(8, 17)))


@test
def nearly_axis_parallel_rays():
    rng = np.random.default_rng(SEED + 2)
    for _ in range(300):
        distance = 10 ** rng.uniform(1, 3)
        node, centre, extent = bvh_node(rng)
        direction = rng.choice([-1.0, 1.0], 3) * 2.0 ** -rng.uniform(8, 30, 3)
        direction[int(rng.integers(3))] = rng.choice([-1.0, 1.0])
        check_sound(aimed_ray(rng, centre, extent, distance, direction=direction),
                    node, int(rng.integers(8, 17)))


@test
def origins_on_flat_planes():
    rng = np.random.default_rng(SEED + 3)
    for _ in range(300):
        node, centre, extent = bvh_node(rng)
        axis = int(rng.integers(3))
        direction = np.zeros(3)
        direction[(axis + 1) % 3] = 1.0
        r = aimed_ray(rng, centre, extent, 10 ** rng.uniform(1, 3), direction=direction)
        child = int(rng.integers(4))
        q = node.offsets[child][2 * axis + int(rng.integers(2))]
        s = F32(2.0 ** (node.exponent[axis] - 127))
        plane = F32(node.parent[axis] + F32(q) * s)
        origin = list(r.origin)
        origin[axis] = plane
        origin[(axis + 2) % 3] = F32(centre[(axis + 2) % 3])
        check_sound(Ray(tuple(origin), r.inv_dir, r.t_min, r.t_max), node, int(rng.integers(8, 17)))


# replay merge and port order

@test
def replay_merge():
    rng = np.random.default_rng(SEED + 4)
    merged = 0
    for _ in range(150):
        node, centre, extent = bvh_node(rng)
        r = aimed_ray(rng, centre, extent, 10 ** rng.uniform(1, 3))
        plane_bits = int(rng.integers(8, 11))
        on = unpack_result(node_result(r, node, plane_bits, 1))
        off = unpack_result(node_result(r, node, plane_bits, 0))
        reference = sum(reference_child(r, node, c)[0] << c for c in range(4))
        assert on["hit_mask"] == reference
        assert on["straddle_mask"] == off["straddle_mask"]
        assert off["hit_mask"] == on["hit_mask"] & ~off["straddle_mask"] | off["straddle_mask"]
        for c in range(4):
            if on["straddle_mask"] >> c & 1:
                assert on["codes"][c] == reference_code(r, node, c)
                merged += 1
    assert merged > 0


@test
def replay_disabled_reports_straddles_as_hits():
    node = unit_node([FULL, (0, 255, 0, 200, 0, 255), EMPTY, (0, 255, 70, 80, 0, 255)],
                     parent=(0.0, -8.0, 0.0), exponent=(119, 124, 119))
    steep = ray((-1.0, 0.0, 0.5), (1.0, 2.0 ** 126, math.inf))
    off = unpack_result(node_result(steep, node, 12, 0))
    on = unpack_result(node_result(steep, node, 12, 1))
    assert off["hit_mask"] == 0b1011 and off["straddle_mask"] == 0b1011
    assert on["straddle_mask"] == 0b1011
    assert on["hit_mask"] == sum(reference_child(steep, node, c)[0] << c for c in range(4))
    assert on["codes"][2] == MISS_CODE


@test
def port_order():
    old = ray((0, 0, 0), (1, 1, 1))
    new = ray((1, 1, 1), (1, 1, 1))
    node = unit_node([FULL] * 4)
    node.ray_id = 2
    loads = [(5, 2, old), (10, 2, new)]
    packets = [(12, 0, 0), (13, 7, 1), (20, 0, 3)]
    nodes = [(9, 0, node), (10, 0, node), (11, 0, node), (12, 0, node), (13, 0, node), (20, 0, node),
             (10, 1, node)]
    answers = order_transfers(loads, packets, nodes)
    assert [a["ray"] is new for a in answers[:6]] == [False, True, True, True, True, True]
    assert [a["generation"] for a in answers[:3]] == [1, 2, 2]
    assert [a["replay_enable"] for a in answers[:6]] == [1, 1, 1, 0, 0, 1]
    assert answers[6]["ray_id"] == 6 and answers[6]["ray"] is None
    try:
        order_transfers(loads, [(10, 0, 1)], nodes)
    except ValueError:
        pass
    else:
        raise AssertionError("two ray-channel transfers in one cycle accepted")


@test
def port_formats():
    rng = np.random.default_rng(SEED + 5)
    node, centre, extent = bvh_node(rng)
    node.ray_id, node.tag = 9, 12
    r = aimed_ray(rng, centre, extent, 30)
    assert unpack_node(pack_node(node)) == node
    back = unpack_ray(pack_ray(r))
    assert back.origin == r.origin and back.inv_dir == r.inv_dir
    result = unpack_result(node_result(r, node, 12))
    assert result["tag"] == 12 and result["ray_id"] == 9


def main():
    passed = failed = 0
    for function in TESTS:
        try:
            function()
            passed += 1
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=2)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
