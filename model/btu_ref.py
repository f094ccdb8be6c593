import math
from dataclasses import dataclass
from fractions import Fraction

import numpy as np

F32 = np.float32
MIN_NORMAL = 2.0 ** -126
MISS_CODE = 0x7F8
ESCAPE_LIMIT = Fraction(2) ** 125
INF = math.inf


@dataclass
class Ray:
    origin: tuple
    inv_dir: tuple
    t_min: float
    t_max: float


@dataclass
class Node:
    parent: tuple
    exponent: tuple
    offsets: tuple
    ray_id: int = 0
    tag: int = 0


@dataclass
class TileNode:
    verdicts: list
    codes: list
    escaped: bool


# binary32 helpers

def flush(x):
    x = F32(x)
    if x != 0 and abs(x) < MIN_NORMAL:
        return F32(math.copysign(0.0, float(x)))
    return x


def op(function, *arguments):
    with np.errstate(all="ignore"):
        return flush(function(*[F32(a) for a in arguments]))


def scale(exponent):
    return F32(2.0 ** (min(max(exponent, 1), 254) - 127))


def f32_from_bits(bits):
    return np.array([bits & 0xFFFFFFFF], dtype=np.uint32).view(np.float32)[0]


def bits_from_f32(value):
    return int(np.array([value], dtype=np.float32).view(np.uint32)[0])


def child_offsets(node, child):
    q = node.offsets[child]
    return [(q[2 * axis], q[2 * axis + 1]) for axis in range(3)]


def child_empty(node, child):
    return any(lo > hi for lo, hi in child_offsets(node, child))


def no_products(r, s):
    return bool(np.isinf(r)) or bool(np.isinf(op(np.multiply, s, r)))


# distance code

def log2_floor(x):
    x = abs(Fraction(x))
    e = x.numerator.bit_length() - x.denominator.bit_length()
    if Fraction(2) ** e > x:
        e -= 1
    return e


def code_value(code):
    sign = -1 if code & 0x800 else 1
    field = (code >> 3) & 0xFF
    mantissa = code & 7
    if field == 0xFF:
        return sign * INF
    if field == 0:
        return Fraction(0)
    return sign * Fraction(8 + mantissa, 8) * Fraction(2) ** (field - 127)


def code_down(x):
    if x == INF:
        return MISS_CODE
    if x == -INF:
        return 0xFF8
    x = Fraction(x)
    if x >= 0:
        if x < MIN_NORMAL:
            return 0x000
        e = log2_floor(x)
        if e > 127:
            return 0x7F7
        mantissa = math.floor(x / Fraction(2) ** (e - 3)) - 8
        return ((e + 127) << 3) | mantissa
    y = -x
    if y <= MIN_NORMAL:
        return 0x808
    e = log2_floor(y)
    mantissa = math.ceil(y / Fraction(2) ** (e - 3)) - 8
    if mantissa == 8:
        e += 1
        mantissa = 0
    if e > 127:
        return 0xFF8
    return 0x800 | ((e + 127) << 3) | mantissa


# binary32 reference test

def reference_child(ray, node, child):
    if child_empty(node, child):
        return False, None
    t_min = flush(ray.t_min)
    t_max = flush(ray.t_max)
    entry = t_min
    exit_ = t_max
    for axis, (q_lo, q_hi) in enumerate(child_offsets(node, child)):
        p = flush(node.parent[axis])
        s = scale(node.exponent[axis])
        o = flush(ray.origin[axis])
        r = flush(ray.inv_dir[axis])
        lo = op(np.add, p, op(np.multiply, F32(q_lo), s))
        hi = op(np.add, p, op(np.multiply, F32(q_hi), s))
        if no_products(r, s):
            if not (lo <= o and o <= hi):
                return False, None
            continue
        t1 = op(np.multiply, op(np.subtract, lo, o), r)
        t2 = op(np.multiply, op(np.subtract, hi, o), r)
        entry = max(entry, min(t1, t2))
        exit_ = min(exit_, max(t1, t2))
    if entry <= exit_:
        return True, entry
    return False, None


def reference_code(ray, node, child):
    hit, entry = reference_child(ray, node, child)
    return code_down(Fraction(float(entry))) if hit else MISS_CODE


# reduced-precision test

def round_nearest_even(x, bits):
    if x == 0:
        return Fraction(0)
    unit = Fraction(2) ** (log2_floor(x) - bits + 1)
    return round(x / unit) * unit


def grid_floor(x, exponent):
    x = Fraction(x)
    if exponent >= 0:
        return x.numerator // (x.denominator << exponent)
    return (x.numerator << -exponent) // x.denominator


def grid_ceil(x, exponent):
    return -grid_floor(-Fraction(x), exponent)


# power of two above |x|, from its exponent alone
def power_bound(x):
    if x == 0:
        return Fraction(0)
    return Fraction(2) ** (log2_floor(x) + 1)


def next_power(x):
    e = log2_floor(x)
    return Fraction(2) ** (e if Fraction(2) ** e == x else e + 1)


def flat_band(p, s):
    # a subnormal sum is flushed without rounding, so its error can reach 2^-126
    extent = abs(p) + 255 * s
    half_ulp = Fraction(2) ** (log2_floor(extent) - 24)
    return max(half_ulp, Fraction(MIN_NORMAL))


def error_bound(p, s, r, a, b):
    extent = abs(p) + 255 * s
    products = power_bound(extent) * power_bound(r)
    planes = power_bound(a) + power_bound(b) * 256
    flushed = power_bound(r) + 1
    return next_power(Fraction(2) ** -21 * (products + planes) + Fraction(2) ** -123 * flushed)


def tile_node(ray, node, plane_bits, reference_distance="latest_near"):
    limit = 2 ** (plane_bits + 1)

    def lower(k):
        if k > limit:
            return limit
        return -INF if k < -limit else k

    def upper(k):
        if k < -limit:
            return -limit
        return INF if k > limit else k

    empty = [child_empty(node, c) for c in range(4)]
    escaped = TileNode(["miss" if e else "straddle" for e in empty],
                       [MISS_CODE if e else code_down(-INF) for e in empty], True)

    # per-axis setup
    axes = []
    for axis in range(3):
        p = Fraction(float(flush(node.parent[axis])))
        s32 = scale(node.exponent[axis])
        s = Fraction(float(s32))
        o = Fraction(float(flush(ray.origin[axis])))
        r32 = flush(ray.inv_dir[axis])
        if abs(p) + 255 * s >= ESCAPE_LIMIT:
            return escaped
        if no_products(r32, s32):
            axes.append(dict(products=False, p=p, s=s, o=o, band=flat_band(p, s)))
            continue
        r = Fraction(float(r32))
        if r == 0:
            return escaped
        a = round_nearest_even((p - o) * r, 24)
        b = s * r
        if abs(a) >= ESCAPE_LIMIT:
            return escaped
        near = a if r > 0 else a + 255 * b
        axes.append(dict(products=True, a=a, b=b, r=r, near=near,
                         error=error_bound(p, s, r, a, b)))
    product_axes = [x for x in axes if x["products"]]
    if not product_axes:
        return escaped

    # window and reference distance
    window = min(log2_floor(next_power(256 * abs(x["b"]))) for x in product_axes)
    step_exponent = window - plane_bits
    step = Fraction(2) ** step_exponent
    if reference_distance == "latest_near":
        t0 = grid_floor(max(x["near"] for x in product_axes), step_exponent) * step
    else:
        t0 = grid_floor(min(x["a"] for x in product_axes), step_exponent) * step
    if abs(t0) >= ESCAPE_LIMIT:
        return escaped
    fine = step_exponent - 8

    # ray limits relative to t0
    t_min = Fraction(float(flush(ray.t_min))) - t0
    t_max = Fraction(float(flush(ray.t_max))) - t0
    t_min_dn = lower(grid_floor(t_min, step_exponent))
    t_min_up = upper(grid_ceil(t_min, step_exponent))
    t_max_dn = lower(grid_floor(t_max, step_exponent))
    t_max_up = upper(grid_ceil(t_max, step_exponent))

    for x in product_axes:
        x["a_dn"] = grid_floor(x["a"] - t0, fine)
        x["a_up"] = grid_ceil(x["a"] - t0, fine)
        x["b_dn"] = grid_floor(x["b"], fine)
        x["b_up"] = grid_ceil(x["b"], fine)
        x["e_up"] = grid_ceil(x["error"], fine)

    def plane_low(x, q):
        return lower((x["a_dn"] + q * x["b_dn"] - x["e_up"]) // 256)

    def plane_high(x, q):
        return upper(-((-(x["a_up"] + q * x["b_up"] + x["e_up"])) // 256))

    # flat-axis thresholds on q
    for x in axes:
        if x["products"]:
            continue
        x["lo_sure_in"] = grid_floor((x["o"] - x["p"] - x["band"]) / x["s"], 0)
        x["lo_sure_out"] = grid_floor((x["o"] - x["p"] + x["band"]) / x["s"], 0)
        x["hi_sure_in"] = grid_ceil((x["o"] - x["p"] + x["band"]) / x["s"], 0)
        x["hi_sure_out"] = grid_ceil((x["o"] - x["p"] - x["band"]) / x["s"], 0)

    verdicts = []
    codes = []
    for c in range(4):
        if empty[c]:
            verdicts.append("miss")
            codes.append(MISS_CODE)
            continue
        out_entry, out_exit = t_min_dn, t_max_up
        in_entry, in_exit = t_min_up, t_max_dn
        flat_miss = False
        flat_unsure = False
        for x, (q_lo, q_hi) in zip(axes, child_offsets(node, c)):
            if not x["products"]:
                if q_lo > x["lo_sure_out"] or q_hi < x["hi_sure_out"]:
                    flat_miss = True
                elif not (q_lo <= x["lo_sure_in"] and q_hi >= x["hi_sure_in"]):
                    flat_unsure = True
                continue
            q_near, q_far = (q_lo, q_hi) if x["r"] > 0 else (q_hi, q_lo)
            out_entry = max(out_entry, plane_low(x, q_near))
            out_exit = min(out_exit, plane_high(x, q_far))
            in_entry = max(in_entry, plane_high(x, q_near))
            in_exit = min(in_exit, plane_low(x, q_far))
        if flat_miss or out_entry > out_exit:
            verdicts.append("miss")
            codes.append(MISS_CODE)
            continue
        bound = -INF if out_entry == -INF else t0 + out_entry * step
        codes.append(code_down(bound))
        if not flat_unsure and in_entry <= in_exit:
            verdicts.append("hit")
        else:
            verdicts.append("straddle")
    return TileNode(verdicts, codes, False)


# node result

def node_result(ray, node, plane_bits, replay_enable=1):
    tile = tile_node(ray, node, plane_bits)
    hit_mask = 0
    straddle_mask = 0
    codes = list(tile.codes)
    for c, verdict in enumerate(tile.verdicts):
        if verdict == "hit":
            hit_mask |= 1 << c
        elif verdict == "straddle":
            straddle_mask |= 1 << c
            if not replay_enable:
                hit_mask |= 1 << c
            else:
                codes[c] = reference_code(ray, node, c)
                if codes[c] != MISS_CODE:
                    hit_mask |= 1 << c
    return pack_result(codes, hit_mask, straddle_mask, node.tag, node.ray_id)


def pack_result(codes, hit_mask, straddle_mask, tag, ray_id):
    word = 0
    for c, code in enumerate(codes):
        word |= code << (12 * c)
    return word | hit_mask << 48 | straddle_mask << 52 | tag << 56 | ray_id << 60


def unpack_result(word):
    return dict(codes=[(word >> (12 * c)) & 0xFFF for c in range(4)],
                hit_mask=(word >> 48) & 15, straddle_mask=(word >> 52) & 15,
                tag=(word >> 56) & 15, ray_id=(word >> 60) & 15)


# port formats

def unpack_ray(data):
    field = [f32_from_bits(data >> (32 * i)) for i in range(8)]
    return Ray(tuple(field[0:3]), tuple(field[3:6]), field[6], field[7])


def pack_ray(ray):
    values = list(ray.origin) + list(ray.inv_dir) + [ray.t_min, ray.t_max]
    return sum(bits_from_f32(v) << (32 * i) for i, v in enumerate(values))


def unpack_node(data):
    parent = tuple(f32_from_bits(data >> (32 * i)) for i in range(3))
    exponent = tuple((data >> (96 + 8 * i)) & 0xFF for i in range(3))
    offsets = tuple(tuple((data >> (120 + 48 * c + 8 * k)) & 0xFF for k in range(6))
                    for c in range(4))
    return Node(parent, exponent, offsets, (data >> 312) & 15, (data >> 316) & 15)


def pack_node(node):
    data = sum(bits_from_f32(v) << (32 * i) for i, v in enumerate(node.parent))
    data |= sum(e << (96 + 8 * i) for i, e in enumerate(node.exponent))
    for c, child in enumerate(node.offsets):
        data |= sum(q << (120 + 48 * c + 8 * k) for k, q in enumerate(child))
    return data | node.ray_id << 312 | node.tag << 316


# port ordering

def order_transfers(loads, packets, nodes):
    # loads (cycle, ray_id, ray), packets (cycle, address, value), nodes (cycle, channel, node)
    ray_cycles = [t[0] for t in loads] + [t[0] for t in packets]
    if len(ray_cycles) != len(set(ray_cycles)):
        raise ValueError("two ray-channel transfers in one cycle")
    answers = []
    for cycle, channel, node in nodes:
        slot = (channel << 2) | (node.ray_id & 3)
        applied = [t for t in loads if t[1] == slot and t[0] <= cycle]
        ray = max(applied, key=lambda t: t[0])[2] if applied else None
        replay_enable = 1
        settings = [t for t in packets if t[1] == 0 and t[0] <= cycle]
        if settings:
            replay_enable = max(settings, key=lambda t: t[0])[2] & 1
        answers.append(dict(ray_id=slot, ray=ray, generation=len(applied) % 4,
                            replay_enable=replay_enable))
    return answers
