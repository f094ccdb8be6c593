#!/usr/bin/env python3
import argparse
import collections
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
SCAN_INPUT = re.compile(r"^scan(_\w+)?_in$")
SCAN_OUTPUT = re.compile(r"^scan(_\w+)?_out$")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = collections.OrderedDict()
        self.ranges = {}
        self.instances = []
        self.loads = collections.defaultdict(list)
        self.port_of_net = collections.defaultdict(list)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def expression_bits(module, tokens):
    if tokens and tokens[0] == "{":
        parts = []
        depth = 0
        current = []
        for token in tokens[1:-1]:
            if token == "{":
                depth += 1
            elif token == "}":
                depth -= 1
            if token == "," and depth == 0:
                parts.append(current)
                current = []
            else:
                current.append(token)
        parts.append(current)
        return [bit for part in parts for bit in expression_bits(module, part)]
    if not tokens:
        return []
    if "'" in tokens[0]:
        width = int(tokens[0].split("'")[0])
        return ["<constant>"] * width
    name = tokens[0]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return [f"{name}[{tokens[2]}]"]
    if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":":
        high, low = int(tokens[2]), int(tokens[4])
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if len(tokens) == 1:
        return module.bits(name)
    raise ValueError(f"{module.name}: cannot read expression {' '.join(tokens)}")


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as netlist:
            text = re.sub(r"//[^\n]*|/\*.*?\*/|^\s*`[^\n]*", " ", netlist.read(), flags=re.S | re.M)
        tokens = TOKEN.findall(text)
        position = 0
        module = None
        while position < len(tokens):
            end = position
            while end < len(tokens) and tokens[end] not in (";", "endmodule"):
                end += 1
            statement = tokens[position:end]
            if end < len(tokens) and tokens[end] == "endmodule":
                if statement:
                    raise ValueError(f"{path}: statement without ';' before endmodule")
                module = None
                position = end + 1
                continue
            position = end + 1
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                module = Module(statement[1])
                modules[module.name] = module
            elif module is None:
                continue
            elif head in DECLARATIONS:
                rest = statement[1:]
                span = None
                if rest and rest[0] == "[":
                    span = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for name in [token for token in rest if token != ","]:
                    if span:
                        module.ranges[name] = span
                    if head in ("input", "output", "inout"):
                        module.ports[name] = head
            elif head == "assign":
                equals = statement.index("=")
                targets = expression_bits(module, statement[1:equals])
                sources = expression_bits(module, statement[equals + 1:])
                for target, source in zip(targets, sources):
                    module.instances.append(("assign", f"assign {target}", {"A": source, "Y": target}))
            elif head in ("parameter", "localparam"):
                continue
            else:
                master, name = statement[0], statement[1]
                connections = {}
                body = statement[3:-1]
                index = 0
                while index < len(body):
                    if body[index] != ".":
                        index += 1
                        continue
                    pin = body[index + 1]
                    depth = 0
                    start = index + 3
                    stop = start
                    while stop < len(body):
                        if body[stop] == "(":
                            depth += 1
                        if body[stop] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        stop += 1
                    connections[pin] = body[start:stop]
                    index = stop + 1
                module.instances.append((master, name, connections))

    # bit-blast connections once every port width is known
    for module in modules.values():
        blasted = []
        for master, name, connections in module.instances:
            pins = {}
            for pin, expression in connections.items():
                bits = expression_bits(module, expression) if isinstance(expression, list) else [expression]
                child = modules.get(master)
                if child:
                    pin_bits = child.bits(pin)
                elif len(bits) == 1:
                    pin_bits = [pin]
                else:
                    pin_bits = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                if len(pin_bits) != len(bits):
                    raise ValueError(f"{module.name}/{name}: pin {pin} has {len(bits)} bits, expected {len(pin_bits)}")
                pins.update(zip(pin_bits, bits))
            blasted.append((master, name, pins))
        module.instances = blasted
        for number, (master, name, pins) in enumerate(module.instances):
            child = modules.get(master)
            for pin, net in pins.items():
                if child:
                    port = pin.split("[")[0]
                    if child.ports.get(port) == "input":
                        module.loads[net].append((number, pin))
                elif pin in ("A", "SI"):
                    module.loads[net].append((number, pin))
        for port, direction in module.ports.items():
            if direction == "output" and SCAN_OUTPUT.match(port):
                for bit in module.bits(port):
                    module.port_of_net[bit].append(bit)
    return modules


def next_stop(modules, path, net):
    frontier = [(path, net, 0)]
    found = []
    seen = set()
    while frontier:
        path, net, inversions = frontier.pop()
        if (tuple(name for name, _ in path), net) in seen:
            continue
        seen.add((tuple(name for name, _ in path), net))
        module = modules[path[-1][1]]
        for number, pin in module.loads.get(net, []):
            master, name, pins = module.instances[number]
            if master in modules:
                frontier.append((path + [(name, master)], pin, inversions))
            elif pin == "SI" and SCAN_FLOP.match(master):
                found.append(("flop", path, name, pins, inversions))
            elif pin == "A" and (master == "assign" or BUFFER.match(master)):
                frontier.append((path, pins["Y"], inversions))
            elif pin == "A" and INVERTER.match(master):
                frontier.append((path, pins["Y"], inversions + 1))
        for port in module.port_of_net.get(net, []):
            if len(path) == 1:
                found.append(("port", path, port, None, inversions))
                continue
            parent = modules[path[-2][1]]
            instance = path[-1][0]
            for master, name, pins in parent.instances:
                if name == instance and port in pins:
                    frontier.append((path[:-1], pins[port], inversions))
    return found


def trace(modules, top, port_bit):
    path = [("", top)]
    net = port_bit
    length = 0
    inversions = 0
    flops = []
    while True:
        found = next_stop(modules, path, net)
        if len(found) != 1:
            where = "/".join(name for name, _ in path[1:]) or top
            what = ", ".join(f"{kind} {name}" for kind, _, name, _, _ in found) or "nothing"
            raise SystemExit(f"scan: FAIL, chain from {port_bit} forks or ends after {length} flops "
                             f"at net {net} in {where}: reaches {what}")
        kind, path, name, pins, extra = found[0]
        inversions += extra
        if kind == "port":
            return name, length, inversions % 2, flops
        length += 1
        inversions += 1
        flops.append("/".join([step for step, _ in path[1:]] + [name]))
        if length > 1000000:
            raise SystemExit(f"scan: FAIL, chain from {port_bit} loops")
        net = pins.get("QN")
        if net is None:
            raise SystemExit(f"scan: FAIL, {name} has no QN connection")


def count_scan_flops(modules, name):
    total = 0
    for master, _, _ in modules[name].instances:
        if master in modules:
            total += count_scan_flops(modules, master)
        elif SCAN_FLOP.match(master):
            total += 1
    return total


TESTBENCH = """`timescale 1ns/1ps

module btu_scan_tb;

  localparam int CHAINS = {chains};
  localparam int LONGEST = {longest};
  localparam int CYCLES = LONGEST + {margin};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};

{declarations}

  logic drive [CHAINS];
  logic observe [CHAINS];
{links}

  {top} dut (
{connections}
  );

  // shift clock, 100 MHz as in the shift mode
{clocks}

  int compared = 0;
  int errors = 0;
  int unknown = 0;
  logic [31:0] state [CHAINS];
  bit stream [CHAINS][CYCLES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1F35_A7C9 ^ (32'h9E37_79B9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        stream[chain][cycle] = state[chain][0];
        state[chain] = {{1'b0, state[chain][31:1]}} ^ (state[chain][0] ? 32'hA300_0001 : 32'h0);
      end
    end

    // a bit driven before edge t leaves the chain after edge t + LENGTH
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge {shift_clock});
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          compared++;
          if ($isunknown(observe[chain]))
            unknown++;
          if (observe[chain] !== (stream[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin
            errors++;
            if (errors <= 10)
              $error("chain %0d: cycle %0d reads %b, expected %b", chain, cycle, observe[chain],
                     stream[chain][cycle - LENGTH[chain]] ^ INVERT[chain]);
          end
        end
        drive[chain] = stream[chain][cycle];
      end
    end

    if (errors == 0 && compared > 0)
      $display("scan check PASS: %0d chains, %0d bits compared after %0d shift cycles", CHAINS, compared, CYCLES);
    else
      $display("scan check FAIL: %0d of %0d bits wrong, %0d unknown", errors, compared, unknown);
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", default=[], help="input toggled as the shift clock")
    parser.add_argument("--set", action="append", default=[], help="NAME=VALUE held during shift")
    parser.add_argument("--max-length", type=int, default=0)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--testbench", help="write the shift testbench here")
    arguments = parser.parse_args()

    modules = read_netlists(arguments.netlists)
    if arguments.top not in modules:
        raise SystemExit(f"scan: FAIL, no module {arguments.top} in {' '.join(arguments.netlists)}")
    top = modules[arguments.top]
    for master, name, _ in top.instances:
        if not SCAN_FLOP.match(master) and master not in modules and not master.endswith(("_R", "_L", "_SL")) and master != "assign":
            print(f"scan: note, {name} ({master}) is a box, any chain through it is not traced")

    chains = []
    for port, direction in top.ports.items():
        if direction == "input" and SCAN_INPUT.match(port):
            for bit in top.bits(port):
                chains.append((bit,) + trace(modules, arguments.top, bit))
    if not chains:
        raise SystemExit("scan: FAIL, no scan input port")

    failed = False
    on_chains = set()
    print(f"scan: {arguments.top}, {len(chains)} chains")
    print(f"  {'input':18} {'output':18} {'flops':>6} {'inverts':>8}")
    for source, sink, length, invert, flops in chains:
        print(f"  {source:18} {sink:18} {length:6d} {'yes' if invert else 'no':>8}")
        expected = source.replace("_in", "_out", 1)
        if sink != expected:
            print(f"scan: FAIL, {source} reaches {sink}, not {expected}")
            failed = True
        if arguments.max_length and length > arguments.max_length:
            print(f"scan: FAIL, {source} holds {length} flops, above {arguments.max_length}")
            failed = True
        repeated = on_chains.intersection(flops)
        if repeated:
            print(f"scan: FAIL, {source} shares {len(repeated)} flops with another chain")
            failed = True
        on_chains.update(flops)
    total = count_scan_flops(modules, arguments.top)
    print(f"scan: {len(on_chains)} of {total} scan flops lie on the chains")
    if len(on_chains) != total:
        print(f"scan: FAIL, {total - len(on_chains)} scan flops are on no chain")
        failed = True
    if arguments.testbench:
        held = dict(item.split("=", 1) for item in arguments.set)
        inputs = {source for source, *_ in chains}
        declarations = []
        connections = []
        for port, direction in top.ports.items():
            width = len(top.bits(port))
            vector = f"[{top.ranges[port][0]}:{top.ranges[port][1]}] " if port in top.ranges else ""
            carries_chain = any(bit in inputs for bit in top.bits(port))
            if direction == "input" and not carries_chain:
                value = "1'b0" if port in arguments.clock else held.get(port, "'0")
                declarations.append(f"  logic {vector}{port} = {value};")
            else:
                declarations.append(f"  wire {vector}{port};")
            connections.append(f"    .{port}({port})")
        links = []
        for number, (source, sink, *_) in enumerate(chains):
            links.append(f"  assign {source} = drive[{number}];")
            links.append(f"  assign observe[{number}] = {sink};")
        clocks = [f"  always #5.0 {clock} = ~{clock};" for clock in arguments.clock]
        if not clocks:
            raise SystemExit("scan: FAIL, no --clock given for the testbench")
        text = TESTBENCH.format(
            chains=len(chains), longest=max(length for _, _, length, _, _ in chains), margin=arguments.margin,
            lengths=", ".join(str(length) for _, _, length, _, _ in chains),
            inverts=", ".join(f"1'b{invert}" for _, _, _, invert, _ in chains),
            declarations="\n".join(declarations), links="\n".join(links), top=arguments.top,
            connections=",\n".join(connections), clocks="\n".join(clocks), shift_clock=arguments.clock[0])
        with open(arguments.testbench, "w") as output:
            output.write(text)
        print(f"scan: testbench written to {arguments.testbench}")
    if failed:
        print("scan: FAIL, chain rules broken, see above")
        return 1
    print("scan: chains traced, no rule broken")
    return 0


if __name__ == "__main__":
    sys.exit(main())
