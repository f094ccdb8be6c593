#!/usr/bin/env python3
import argparse
import re
import sys

TIMESCALE = re.compile(rb"\$timescale\s*(\d+)\s*([munpf]?s)")
UNITS_PS = {b"s": 1e12, b"ms": 1e9, b"us": 1e6, b"ns": 1e3, b"ps": 1.0, b"fs": 1e-3}
PINS = ("ce_in", "we_in")


def fail(message):
    raise SystemExit(f"sram_access: FAIL, {message}")


# the nets on each macro instance's enable pins, from the top's netlist
def macro_nets(path, macro):
    with open(path) as netlist:
        text = netlist.read()
    instances = {}
    for match in re.finditer(rf"^\s*{re.escape(macro)}\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        name = match.group(1).lstrip("\\")
        nets = {}
        for pin in PINS:
            connection = re.search(rf"\.{pin}\s*\(\s*(\\\S+|\w+)\s*\)", match.group(2))
            if not connection:
                fail(f"{pin} of {name} is not connected to a net in {path}")
            nets[pin] = connection.group(1).lstrip("\\")
        instances[name] = nets
    if not instances:
        fail(f"no {macro} in {path}")
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("from_ns", type=float)
    parser.add_argument("to_ns", type=float)
    parser.add_argument("--netlist", required=True, help="the top's netlist")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--scope", required=True, help="scope of the top in the dump")
    parser.add_argument("--clock", required=True)
    args = parser.parse_args()

    instances = macro_nets(args.netlist, args.macro)
    wanted = {args.clock} | {net for nets in instances.values() for net in nets.values()}
    identifiers = {}
    path = []
    timescale = b""
    with open(args.vcd, "rb") as dump:
        for line in dump:
            fields = line.split()
            if fields[:1] == [b"$timescale"]:
                timescale = line
                while not timescale.rstrip().endswith(b"$end"):
                    timescale += next(dump)
            elif fields[:1] == [b"$scope"]:
                path.append(fields[2].decode())
            elif fields[:1] == [b"$upscope"]:
                path.pop()
            elif fields[:1] == [b"$var"] and "/".join(path) == args.scope:
                name = fields[4].decode().lstrip("\\")
                if name in wanted and len(fields) >= 6 and fields[3] not in identifiers:
                    identifiers[fields[3]] = name
            elif line.startswith(b"$enddefinitions"):
                break
        missing = wanted - set(identifiers.values())
        if missing:
            fail(f"{', '.join(sorted(missing))} not dumped in scope {args.scope} of {args.vcd}")
        match = TIMESCALE.search(timescale)
        if not match:
            fail(f"no timescale in {args.vcd}")
        unit_ps = int(match.group(1)) * UNITS_PS[match.group(2)]
        start = round(args.from_ns * 1000.0 / unit_ps)
        end = round(args.to_ns * 1000.0 / unit_ps)

        # a zero-delay netlist changes its registers at the edge's own time, so each edge
        # samples the values held before that time step
        values = dict.fromkeys(identifiers.values(), "x")
        before = dict(values)
        edges = 0
        counts = {name: {"enabled": 0, "writes": 0, "unknown": 0} for name in instances}
        time = 0
        for line in dump:
            head = line[:1]
            if head == b"#":
                time = int(line[1:])
                before = dict(values)
                if time > end:
                    break
                continue
            if head in b"01xzXZ" and len(line) > 2:
                identifier = line[1:].rstrip()
                value = head.decode().lower()
            else:
                continue
            name = identifiers.get(identifier)
            if name is None:
                continue
            if name == args.clock and value == "1" and values[name] == "0" and start < time <= end:
                edges += 1
                for instance, nets in instances.items():
                    enable = before[nets["ce_in"]]
                    write = before[nets["we_in"]]
                    if enable not in "01" or (enable == "1" and write not in "01"):
                        counts[instance]["unknown"] += 1
                    elif enable == "1":
                        counts[instance]["enabled"] += 1
                        counts[instance]["writes"] += write == "1"
            values[name] = value
    if time < end or edges == 0:
        fail(f"{args.vcd} ends before {args.to_ns} ns or holds no rising edge of {args.clock} in the window")

    failed = False
    for instance, count in counts.items():
        share = count["enabled"] / edges
        print(f"sram_access: {instance} enabled at {count['enabled']} of {edges} rising edges of {args.clock} "
              f"({100.0 * share:.1f}%), {count['writes']} writes, {count['enabled'] - count['writes']} reads, "
              f"{count['unknown']} unknown")
        print(f"FIGURE sram_access_pct {instance} {100.0 * share:.1f}")
        if count["unknown"]:
            print(f"sram_access: FAIL, {instance} has an unknown enable at {count['unknown']} edges")
            failed = True
        elif count["enabled"] < edges:
            print(f"sram_access: FAIL, {instance} is idle at {edges - count['enabled']} edges")
            failed = True
    if failed:
        return 1
    print(f"sram_access: PASS, every {args.macro} accessed at every rising edge of {args.clock} "
          f"from {args.from_ns} to {args.to_ns} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
