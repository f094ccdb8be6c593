#!/usr/bin/env python3
import argparse
import re
import sys

TIMESCALE = re.compile(rb"\$timescale\s*(\d+)\s*([munpf]?s)")
UNITS_PS = {b"s": 1e12, b"ms": 1e9, b"us": 1e6, b"ns": 1e3, b"ps": 1.0, b"fs": 1e-3}


def fail(message):
    raise SystemExit(f"channel_accept: FAIL, {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("from_ns", type=float)
    parser.add_argument("to_ns", type=float)
    parser.add_argument("--scope", required=True, help="scope of the top in the dump")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--channels", type=int, required=True)
    parser.add_argument("--valid", required=True, help="valid port, with {} for the channel number")
    parser.add_argument("--ready", required=True, help="ready port, with {} for the channel number")
    args = parser.parse_args()
    if args.channels < 1 or "{}" not in args.valid or "{}" not in args.ready:
        fail("give at least one channel and port names with {} for the channel number")
    if args.to_ns <= args.from_ns:
        fail(f"window {args.from_ns} to {args.to_ns} ns is empty")

    ports = {channel: (args.valid.format(channel), args.ready.format(channel)) for channel in range(args.channels)}
    wanted = {args.clock} | {name for pair in ports.values() for name in pair}
    identifiers = {}
    path = []
    timescale = b""
    try:
        dump = open(args.vcd, "rb")
    except OSError as error:
        fail(f"cannot read {args.vcd}: {error.strerror}")
    with dump:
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
                if name in wanted:
                    if fields[2] != b"1":
                        fail(f"{name} is {fields[2].decode()} bits wide in {args.vcd}, not one")
                    identifiers.setdefault(fields[3], name)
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
        accepted = dict.fromkeys(ports, 0)
        unknown = dict.fromkeys(ports, 0)
        idle = {channel: [] for channel in ports}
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
            elif head in b"bBrR$" or not line.strip():
                continue
            else:
                fail(f"cannot read the line {line.decode(errors='replace').rstrip()!r} at {time} in {args.vcd}")
            name = identifiers.get(identifier)
            if name is None:
                continue
            if name == args.clock and value == "1" and values[name] == "0" and start < time <= end:
                edges += 1
                for channel, (valid, ready) in ports.items():
                    pair = before[valid] + before[ready]
                    if pair == "11":
                        accepted[channel] += 1
                    elif set(pair) <= set("01"):
                        idle[channel].append(time)
                    else:
                        unknown[channel] += 1
            values[name] = value
    if time < end or edges == 0:
        fail(f"{args.vcd} ends before {args.to_ns} ns or holds no rising edge of {args.clock} in the window")

    failed = False
    for channel, (valid, ready) in ports.items():
        share = accepted[channel] / edges
        print(f"channel_accept: channel {channel} ({valid}, {ready}) accepted a node at {accepted[channel]} of "
              f"{edges} rising edges of {args.clock} ({share:.3f} a cycle), {unknown[channel]} unknown")
        print(f"FIGURE channel_accept_per_cycle {channel} {share:.3f}")
        if unknown[channel]:
            print(f"channel_accept: FAIL, channel {channel} has an unknown valid or ready at {unknown[channel]} edges")
            failed = True
        elif accepted[channel] < edges:
            first = idle[channel][0] * unit_ps / 1000.0
            print(f"channel_accept: FAIL, channel {channel} accepts no node at {edges - accepted[channel]} edges, "
                  f"the first at {first:.3f} ns")
            failed = True
    if failed:
        return 1
    print(f"channel_accept: PASS, every channel accepted a node at every rising edge of {args.clock} "
          f"from {args.from_ns} to {args.to_ns} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
