#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

from virus_wsa import read_liberty

TIMESCALE = re.compile(rb"\$timescale\s*(\d+)\s*([munpf]?s)")
UNITS_PS = {b"s": 1e12, b"ms": 1e9, b"us": 1e6, b"ns": 1e3, b"ps": 1.0, b"fs": 1e-3}
TOTAL = re.compile(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")
ANNOTATED = re.compile(r"^vcd\s+(\d+)\s*$")


# cut a dump to one window, restarted at time zero with the values it had at the start.
# Only the top's ports and the cells' outputs are kept: the timer carries activity from a
# driver to its loads, and reading every pin of the design takes it many minutes.
def cut_window(source, target, start_ns, end_ns, outputs, top_depth):
    header = []
    kept = set()
    values = {}
    depth = 0
    with open(source, "rb") as dump:
        for line in dump:
            fields = line.split()
            if fields[:1] == [b"$scope"]:
                depth += 1
            elif fields[:1] == [b"$upscope"]:
                depth -= 1
            elif fields[:1] == [b"$var"]:
                name = fields[4].decode()
                if not (depth == top_depth or (depth > top_depth and name in outputs)):
                    continue
                kept.add(fields[3])
            header.append(line)
            if line.startswith(b"$enddefinitions"):
                break
        match = TIMESCALE.search(b"".join(header))
        if not match:
            raise SystemExit(f"power_ratio: no timescale in {source}")
        unit_ps = int(match.group(1)) * UNITS_PS[match.group(2)]
        start = round(start_ns * 1000.0 / unit_ps)
        end = round(end_ns * 1000.0 / unit_ps)
        if end <= start:
            raise SystemExit(f"power_ratio: empty window {start_ns} to {end_ns} ns")
        with open(target, "wb") as output:
            output.writelines(header)
            time = 0
            inside = False
            for line in dump:
                head = line[:1]
                if head == b"#":
                    time = int(line[1:])
                    if not inside and time > start:
                        output.write(b"#0\n$dumpvars\n")
                        for identifier, value in values.items():
                            output.write(value + identifier + b"\n" if len(value) == 1
                                         else value + b" " + identifier + b"\n")
                        output.write(b"$end\n")
                        inside = True
                    if time > end:
                        break
                    if inside:
                        output.write(b"#%d\n" % (time - start))
                    continue
                if head in b"01xzXZ" and len(line) > 2:
                    identifier = line[1:].rstrip()
                    if identifier not in kept:
                        continue
                    if inside:
                        output.write(line)
                    else:
                        values[identifier] = head
                elif head in b"bBrR":
                    parts = line.split()
                    if len(parts) != 2 or parts[1] not in kept:
                        continue
                    if inside:
                        output.write(line)
                    else:
                        values[parts[1]] = parts[0]
            if not inside or time < end:
                raise SystemExit(f"power_ratio: {source} ends before {end_ns} ns")
            output.write(b"#%d\n" % (end - start))
    return len(kept)


def total_powers(log):
    powers = {}
    annotated = {}
    workload = None
    for line in log.splitlines():
        if line.startswith("workload "):
            workload = line.split()[1]
            continue
        match = ANNOTATED.match(line)
        if match and workload:
            annotated[workload] = int(match.group(1))
        match = TOTAL.match(line)
        if match and workload and workload not in powers:
            powers[workload] = float(match.group(4))
    return powers, annotated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--virus", nargs=3, metavar=("VCD", "FROM_NS", "TO_NS"), required=True)
    parser.add_argument("--sustained", nargs=3, metavar=("VCD", "FROM_NS", "TO_NS"), required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--spef-top", default="")
    parser.add_argument("--spef-tile", default="")
    parser.add_argument("--lef", action="append", default=[], help="for a timer that links through LEF")
    parser.add_argument("--timer", default="sta -no_splash -exit", help="command that runs a Tcl script")
    parser.add_argument("--ratio", type=float, required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    for path in [args.virus[0], args.sustained[0], args.sdc, *args.netlist, *args.liberty, *args.lef]:
        if not os.path.isfile(path):
            raise SystemExit(f"power_ratio: FAIL, {path} is missing")

    outputs = set()
    for pins in read_liberty(args.liberty, "output").values():
        outputs |= pins
    top_depth = len(args.scope.split("/"))
    windows = {}
    for name, (vcd, start, end) in (("virus", args.virus), ("sustained", args.sustained)):
        windows[name] = os.path.join(args.work, f"{name}_window.vcd")
        kept = cut_window(vcd, windows[name], float(start), float(end), outputs, top_depth)
        print(f"power_ratio: {name} window {start} to {end} ns of {vcd}, {kept} signals kept")

    environment = dict(os.environ, LIB_FILES=" ".join(args.liberty), NETLISTS=" ".join(args.netlist),
                       TOP=args.top, SDC=args.sdc, SCOPE=args.scope, SPEF_TOP=args.spef_top,
                       SPEF_TILE=args.spef_tile, VCD_VIRUS=windows["virus"],
                       VCD_SUSTAINED=windows["sustained"], LEF_FILES=" ".join(args.lef))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_ratio.tcl")
    run = subprocess.run(args.timer.split() + [script], env=environment, capture_output=True, text=True)
    log = run.stdout + run.stderr
    with open(os.path.join(args.work, "power.log"), "w") as output:
        output.write(log)
    powers, annotated = total_powers(log)
    if run.returncode != 0 or set(powers) != {"virus", "sustained"}:
        print(log[-3000:])
        raise SystemExit(f"power_ratio: FAIL, power not read for {sorted({'virus', 'sustained'} - set(powers))} "
                         f"(exit {run.returncode}), see {args.work}/power.log")
    for name in ("virus", "sustained"):
        print(f"power_ratio: {name} {powers[name] * 1e3:.3f} mW, {annotated.get(name, 0)} pins annotated from the dump")
        if not annotated.get(name):
            raise SystemExit(f"power_ratio: FAIL, no pin of the {name} run was annotated from its dump")
    ratio = powers["virus"] / powers["sustained"]
    print(f"FIGURE virus_power_mw {powers['virus'] * 1e3:.3f}")
    print(f"FIGURE sustained_power_mw {powers['sustained'] * 1e3:.3f}")
    print(f"FIGURE virus_power_ratio {ratio:.3f}")
    if ratio < args.ratio:
        print(f"power_ratio: FAIL, virus draws {ratio:.3f} times the sustained power, below {args.ratio}")
        return 1
    print(f"power_ratio: PASS, virus draws {ratio:.3f} times the sustained power, at least {args.ratio}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
