#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys

import numpy as np

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
CELL_GROUP = re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)")
PIN_GROUP = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)")
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
DECLARATIONS = {"input", "output", "inout", "wire"}
TIMESCALE = re.compile(rb"\$timescale\s*(\d+)\s*([munpf]?s)")
UNITS_NS = {b"s": 1e9, b"ms": 1e6, b"us": 1e3, b"ns": 1.0, b"ps": 1e-3, b"fs": 1e-6}


# liberty pin directions
def read_liberty(paths, direction="input"):
    pins = collections.defaultdict(set)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = CELL_GROUP.match(line)
                if match:
                    cell = match.group(1)
                    pins.setdefault(cell, set())
                    pin = None
                    continue
                match = PIN_GROUP.match(line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = DIRECTION.match(line)
                if match and cell and pin and match.group(1) == direction:
                    pins[cell].add(pin)
    return pins


# structural netlist
class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.instances = []

    def bits(self, name, high=None, low=None):
        if high is None:
            if name not in self.ranges:
                return [name]
            high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as netlist:
            text = re.sub(r"/\*.*?\*/", " ", netlist.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            module = Module(tokens[position + 1].lstrip("\\"))
            modules[module.name] = module
            position = parse_module(module, tokens, position + 2)
    return modules


def parse_module(module, tokens, position):
    while position < len(tokens) and tokens[position] != ";":
        position += 1
    position += 1
    while tokens[position] != "endmodule":
        token = tokens[position]
        if token in DECLARATIONS:
            position += 1
            span = None
            if tokens[position] == "[":
                span = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    if span:
                        module.ranges[tokens[position].lstrip("\\")] = span
                position += 1
            position += 1
        elif token == "assign":
            while tokens[position] != ";":
                position += 1
            position += 1
        else:
            master = token.lstrip("\\")
            position += 1
            if tokens[position] == "#":
                depth = 0
                while True:
                    if tokens[position] == "(":
                        depth += 1
                    elif tokens[position] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    position += 1
                position += 1
            name = tokens[position].lstrip("\\")
            position += 2
            connections = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1].lstrip("\\")
                    position += 3
                    depth = 1
                    expression = []
                    while True:
                        if tokens[position] == "(":
                            depth += 1
                        elif tokens[position] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        expression.append(tokens[position])
                        position += 1
                    connections[pin] = expression
                position += 1
            position += 2
            module.instances.append((master, name, connections))
    return position + 1


def expression_bits(module, expression):
    bits = []
    position = 0
    while position < len(expression):
        token = expression[position]
        if token in "{},":
            position += 1
            continue
        if "'" in token or token.isdigit():
            position += 1
            continue
        name = token.lstrip("\\")
        if position + 1 < len(expression) and expression[position + 1] == "[":
            high = int(expression[position + 2])
            if expression[position + 3] == ":":
                low = int(expression[position + 4])
                bits.extend(module.bits(name, high, low))
                position += 6
            else:
                bits.append(f"{name}[{high}]")
                position += 4
        else:
            bits.extend(module.bits(name))
            position += 1
    return bits


def fanouts(module, inputs):
    loads = collections.Counter()
    for master, _, connections in module.instances:
        if master not in inputs:
            continue
        for pin, expression in connections.items():
            if pin in inputs[master]:
                for bit in expression_bits(module, expression):
                    loads[bit] += 1
    return loads


# value change dump
def read_vcd(path, scopes, clock):
    weights = {}
    clock_id = None
    unit_ns = None
    stack = []
    seen = set()
    with open(path, "rb") as dump:
        for raw in dump:
            line = raw.split()
            if not line:
                continue
            match = TIMESCALE.search(raw)
            if match:
                unit_ns = int(match.group(1)) * UNITS_NS[match.group(2)]
            if line[0] == b"$scope":
                stack.append(line[2].decode())
            elif line[0] == b"$upscope":
                stack.pop()
            elif line[0] == b"$var":
                scope = ".".join(stack)
                identifier = line[3]
                name = line[4].decode().lstrip("\\")
                if f"{scope}.{name}" == clock:
                    clock_id = identifier
                loads = scopes.get(scope)
                if loads is None:
                    continue
                seen.add(scope)
                width = int(line[2])
                if width == 1:
                    bit_names = [name] if len(line) < 7 or line[5] == b"$end" else [name + line[5].decode()]
                else:
                    high, low = (int(part) for part in line[5].decode().strip("[]").split(":"))
                    step = -1 if high >= low else 1
                    bit_names = [f"{name}[{index}]" for index in range(high, low + step, step)]
                entry = weights.setdefault(identifier, [0] * width)
                for index, bit in enumerate(bit_names):
                    entry[index] += loads.get(bit, 0)
            elif line[0] == b"$enddefinitions":
                break
        if clock_id is None:
            raise SystemExit(f"wsa: clock {clock} not found in {path}")
        if unit_ns is None:
            raise SystemExit(f"wsa: no timescale on one line in {path}")
        missing = sorted(set(scopes) - seen)
        if missing:
            raise SystemExit(f"wsa: scopes {', '.join(missing)} not dumped in {path}")
        return weights, unit_ns, count_toggles(dump, weights, clock_id)


def count_toggles(dump, weights, clock_id):
    scalar = {identifier: entry[0] for identifier, entry in weights.items() if len(entry) == 1}
    vector = {identifier: entry for identifier, entry in weights.items() if len(entry) > 1}
    last = {}
    cycles = []
    edges = []
    current = 0
    block = 0
    block_time = 0
    rose = False
    clock_value = b"x"

    # everything at the time of a rising edge, flop outputs included, belongs to the
    # cycle that the edge starts, whatever its order inside the time block
    def flush():
        nonlocal current, block, rose
        if rose:
            if edges:
                cycles.append(current)
            current = 0
            edges.append(block_time)
            rose = False
        if edges:
            current += block
        block = 0

    for raw in dump:
        head = raw[:1]
        if head == b"#":
            flush()
            block_time = int(raw[1:])
            continue
        if head in b"01xzXZ" and len(raw) > 2:
            identifier = raw[1:].rstrip()
            value = head
            if identifier == clock_id:
                if value == b"1" and clock_value == b"0":
                    rose = True
                clock_value = value
            weight = scalar.get(identifier)
            if weight is None:
                continue
            previous = last.get(identifier, b"x")
            last[identifier] = value
            if weight and value != previous and value in b"01" and previous in b"01":
                block += weight
        elif head == b"b":
            text, identifier = raw[1:].split()
            entry = vector.get(identifier)
            if entry is None:
                continue
            fill = text[:1] if text[:1] in (b"x", b"z", b"X", b"Z") else b"0"
            text = text.rjust(len(entry), fill)[-len(entry):]
            previous = last.get(identifier)
            last[identifier] = text
            if previous is None:
                continue
            for index, weight in enumerate(entry):
                new = text[index:index + 1]
                old = previous[index:index + 1]
                if weight and new != old and new in b"01" and old in b"01":
                    block += weight
    flush()
    return np.array(cycles, dtype=np.int64), np.array(edges, dtype=np.int64)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", required=True, help="scope of the top in the dump")
    parser.add_argument("--clock", required=True, help="full name of the clock in the dump")
    parser.add_argument("--window", type=int, default=200)
    parser.add_argument("--cycles-out")
    args = parser.parse_args()

    inputs = read_liberty(args.liberty)
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        raise SystemExit(f"wsa: module {args.top} not in the netlists")

    scopes = {}
    pending = [(args.scope, args.top)]
    while pending:
        scope, name = pending.pop()
        module = modules[name]
        scopes[scope] = fanouts(module, inputs)
        for master, instance, _ in module.instances:
            if master in modules:
                pending.append((f"{scope}.{instance}", master))
            elif master not in inputs:
                raise SystemExit(f"wsa: {master} ({instance}) is neither a module nor a Liberty cell")

    weights, scale, (per_cycle, edges) = read_vcd(args.vcd, scopes, args.clock)
    if len(per_cycle) < args.window + 1:
        raise SystemExit(f"wsa: only {len(per_cycle)} clock cycles in {args.vcd}")
    weighted_nets = sum(1 for entry in weights.values() for weight in entry if weight)
    total_loads = sum(sum(loads.values()) for loads in scopes.values())
    if weighted_nets == 0:
        raise SystemExit("wsa: no net of the netlists matched the dump")

    sums = np.convolve(per_cycle, np.ones(args.window, dtype=np.int64), mode="valid")
    start = int(np.argmax(sums))
    end = start + args.window
    # cycle n of the bench is counted at the nth rising edge, which is edges[n - 1]
    print(f"wsa: {len(scopes)} scopes, {weighted_nets} nets with loads, {total_loads} loads, {len(per_cycle)} cycles")
    print(f"wsa: mean per cycle {per_cycle.mean():.0f}, peak cycle {per_cycle.max()} at cycle {int(np.argmax(per_cycle)) + 1}")
    print(f"wsa: worst {args.window}-cycle window {int(sums[start])} "
          f"({sums[start] / args.window:.0f} per cycle), cycles {start + 1} to {end}, "
          f"{edges[start] * scale:.3f} ns to {edges[end] * scale:.3f} ns")
    print(f"FIGURE wsa_window_per_cycle {sums[start] / args.window:.0f}")
    print(f"FIGURE wsa_window_start_cycle {start + 1}")
    print(f"FIGURE wsa_window_end_cycle {end}")
    print(f"FIGURE wsa_window_start_ns {edges[start] * scale:.3f}")
    print(f"FIGURE wsa_window_end_ns {edges[end] * scale:.3f}")
    if args.cycles_out:
        with open(args.cycles_out, "w") as output:
            output.write("cycle,time_ns,wsa\n")
            for index, value in enumerate(per_cycle):
                output.write(f"{index + 1},{edges[index] * scale:.3f},{value}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
