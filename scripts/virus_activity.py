#!/usr/bin/env python3
import argparse
import re
import sys

TIMESCALE = re.compile(rb"\$timescale\s*(\d+)\s*([munpf]?s)")
UNITS_PS = {b"s": 1e12, b"ms": 1e9, b"us": 1e6, b"ns": 1e3, b"ps": 1.0, b"fs": 1e-3}


# One pass over the dump writes one file for each root scope: the root's subtree over the
# window, restarted at time zero with the values it had at the start of the window.
def split_dump(source, roots, start_ns, end_ns):
    headers = {root: [] for root in roots}
    readers = {}
    path = []
    timescale = []
    with open(source, "rb") as dump:
        for line in dump:
            fields = line.split()
            if fields[:1] == [b"$timescale"]:
                timescale.append(line)
                if not line.rstrip().endswith(b"$end"):
                    for more in dump:
                        timescale.append(more)
                        if more.rstrip().endswith(b"$end"):
                            break
                continue
            closing = "/".join(path)
            if fields[:1] == [b"$scope"]:
                path.append(fields[2].decode())
            elif fields[:1] == [b"$upscope"]:
                path.pop()
            name = closing if fields[:1] == [b"$upscope"] else "/".join(path)
            for root in roots:
                if not (name == root or name.startswith(root + "/")):
                    continue
                if fields[:1] in ([b"$scope"], [b"$upscope"], [b"$var"]):
                    headers[root].append(line)
                if fields[:1] == [b"$var"]:
                    readers.setdefault(fields[3], set()).add(root)
            if line.startswith(b"$enddefinitions"):
                break
        match = TIMESCALE.search(b"".join(timescale))
        if not match:
            raise SystemExit(f"virus_activity: no timescale in {source}")
        unit_ps = int(match.group(1)) * UNITS_PS[match.group(2)]
        start = round(start_ns * 1000.0 / unit_ps)
        end = round(end_ns * 1000.0 / unit_ps)
        outputs = {}
        for root, header in headers.items():
            if not header:
                raise SystemExit(f"virus_activity: no scope {root} in {source}")
            outputs[root] = open(roots[root], "wb")
            outputs[root].writelines(timescale)
            outputs[root].writelines(header)
            outputs[root].write(b"$enddefinitions $end\n")
        values = {}
        time = 0
        inside = False
        for line in dump:
            head = line[:1]
            if head == b"#":
                time = int(line[1:])
                if not inside and time > start:
                    for output in outputs.values():
                        output.write(b"#0\n$dumpvars\n")
                    for identifier, value in values.items():
                        text = value + identifier + b"\n" if len(value) == 1 else value + b" " + identifier + b"\n"
                        for root in readers[identifier]:
                            outputs[root].write(text)
                    for output in outputs.values():
                        output.write(b"$end\n")
                    inside = True
                if time > end:
                    break
                if inside:
                    for output in outputs.values():
                        output.write(b"#%d\n" % (time - start))
                continue
            if head in b"01xzXZ" and len(line) > 2:
                identifier = line[1:].rstrip()
                value = head
            elif head in b"bBrR":
                parts = line.split()
                if len(parts) != 2:
                    continue
                identifier = parts[1]
                value = parts[0]
            else:
                continue
            if identifier not in readers:
                continue
            if inside:
                for root in readers[identifier]:
                    outputs[root].write(line)
            else:
                values[identifier] = value
        if not inside or time < end:
            raise SystemExit(f"virus_activity: {source} ends before {end_ns} ns")
        for output in outputs.values():
            output.write(b"#%d\n" % (end - start))
            output.close()
    return {root: len(header) for root, header in headers.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("from_ns", type=float)
    parser.add_argument("to_ns", type=float)
    parser.add_argument("--scope", required=True, help="scope of the top in the dump")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder for btu_top.vcd and one file per tile instance")
    args = parser.parse_args()
    roots = {args.scope: f"{args.out}/btu_top.vcd"}
    for instance in args.instances:
        roots[f"{args.scope}/{instance}"] = f"{args.out}/btu_tile_{instance}.vcd"
    lines = split_dump(args.vcd, roots, args.from_ns, args.to_ns)
    for root, path in roots.items():
        print(f"virus_activity: {root} from {args.from_ns} to {args.to_ns} ns, {lines[root]} header lines, "
              f"written to {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
