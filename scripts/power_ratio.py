#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys

from virus_wsa import read_liberty

TIMESCALE = re.compile(rb"\$timescale\s*(\d+)\s*([munpf]?s)")
UNITS_PS = {b"s": 1e12, b"ms": 1e9, b"us": 1e6, b"ns": 1e3, b"ps": 1.0, b"fs": 1e-3}
GROUP = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")
ANNOTATED = re.compile(r"^vcd\s+(\d+)\s*$")
GROUPS = ("clock", "sequential", "combinational", "macro")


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


def report_groups(log):
    groups = {}
    workload = None
    for line in log.splitlines():
        if line.startswith("workload "):
            workload = line.split()[1]
            groups[workload] = {}
            continue
        match = GROUP.match(line)
        if match and workload and match.group(1) not in groups[workload]:
            groups[workload][match.group(1)] = float(match.group(5))
    return groups


def annotated_counts(log):
    counts = {}
    workload = None
    for line in log.splitlines():
        if line.startswith("workload "):
            workload = line.split()[1]
            continue
        match = ANNOTATED.match(line)
        if match and workload:
            counts[workload] = int(match.group(1))
    return counts


# power of every leaf cell, summed by level (top or tile instance) and by group
def level_groups(path, kinds, tiles):
    sums = {}
    with open(path) as report:
        for line in report:
            match = INSTANCE.match(line)
            if not match:
                continue
            try:
                total = float(match.group(4))
            except ValueError:
                continue
            name = match.group(5).replace("\\", "")
            level = name.split("/", 1)[0] if "/" in name and name.split("/", 1)[0] in tiles else "top"
            group = kinds.get(name, "combinational")
            sums.setdefault(level, dict.fromkeys(GROUPS, 0.0))[group] += total
    return sums


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", nargs=4, action="append", required=True,
                        metavar=("NAME", "VCD", "FROM_NS", "TO_NS"))
    parser.add_argument("--virus", default="virus", help="workload judged against the others")
    parser.add_argument("--against", default="sustained", help="workload that the ratio divides by")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile-instances", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--spef-top", default="")
    parser.add_argument("--spef-tile", default="")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script")
    parser.add_argument("--macro", required=True, help="name of the SRAM macro")
    parser.add_argument("--macro-mw", type=float, required=True, help="power of each SRAM, in place of its Liberty figure")
    parser.add_argument("--min-annotated", type=float, required=True,
                        help="share of the cells' output pins that must take their activity from the dump")
    parser.add_argument("--ratio", type=float, required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    names = [workload[0] for workload in args.workload]
    if args.virus not in names or args.against not in names:
        raise SystemExit(f"power_ratio: FAIL, workloads {names} lack {args.virus} or {args.against}")
    os.makedirs(args.work, exist_ok=True)
    for path in [args.sdc, *args.netlist, *args.liberty, *args.lef, args.spef_top, args.spef_tile,
                 *[workload[1] for workload in args.workload]]:
        if path and not os.path.isfile(path):
            raise SystemExit(f"power_ratio: FAIL, {path} is missing")

    outputs = set()
    for pins in read_liberty(args.liberty, "output").values():
        outputs |= pins
    top_depth = len(args.scope.split("/"))
    for name, vcd, start, end in args.workload:
        kept = cut_window(vcd, os.path.join(args.work, f"{name}_window.vcd"), float(start), float(end),
                          outputs, top_depth)
        print(f"power_ratio: {name} window {start} to {end} ns of {vcd}, {kept} signals kept")

    environment = dict(os.environ, LIB_FILES=" ".join(args.liberty), NETLISTS=" ".join(args.netlist),
                       TOP=args.top, SDC=args.sdc, SCOPE=args.scope, SPEF_TOP=args.spef_top,
                       SPEF_TILE=args.spef_tile, TILE_INSTANCES=" ".join(args.tile_instances),
                       LEF_FILES=" ".join(args.lef), WORKLOADS=" ".join(names), WORK=args.work,
                       MACRO=args.macro)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_ratio.tcl")
    run = subprocess.run(args.timer.split() + [script], env=environment, capture_output=True, text=True)
    log = run.stdout + run.stderr
    with open(os.path.join(args.work, "power.log"), "w") as output:
        output.write(log)
    groups = report_groups(log)
    if run.returncode != 0 or set(groups) != set(names) or any("Total" not in groups[name] for name in names):
        print(log[-3000:])
        raise SystemExit(f"power_ratio: FAIL, power not read for every workload (exit {run.returncode}), "
                         f"see {args.work}/power.log")

    # names: every cell output must take its activity from the dump
    with open(os.path.join(args.work, "drivers.txt")) as text:
        drivers = set(text.read().replace("\\", "").split())
    failed = False
    counts = annotated_counts(log)
    for name in names:
        with open(os.path.join(args.work, f"{name}_unannotated.txt")) as text:
            missing = drivers & set(text.read().replace("\\", "").split())
        share = 1.0 - len(missing) / len(drivers)
        print(f"power_ratio: {name} {counts.get(name, 0)} pins annotated from the dump, "
              f"{len(drivers) - len(missing)} of {len(drivers)} cell outputs ({100.0 * share:.3f}%)")
        if share < args.min_annotated:
            print(f"power_ratio: FAIL, {len(missing)} cell outputs of the {name} run have no activity from "
                  f"its dump, for example {', '.join(sorted(missing)[:3])}")
            failed = True

    # a clock gate is both sequential and on the clock network; the timer counts it as clock
    precedence = ("macro", "clock", "sequential")
    kinds = {}
    with open(os.path.join(args.work, "groups.txt")) as text:
        for line in text:
            kind, cell = line.replace("\\", "").split()
            if cell not in kinds or precedence.index(kind) < precedence.index(kinds[cell]):
                kinds[cell] = kind
    macros = sum(1 for kind in kinds.values() if kind == "macro")

    totals = {}
    for name in names:
        sums = level_groups(os.path.join(args.work, f"{name}_instances.txt"), kinds, set(args.tile_instances))
        summed = sum(sum(level.values()) for level in sums.values())
        reported = groups[name]["Total"]
        print(f"power_ratio: {name} cells sum to {summed * 1e3:.3f} mW against {reported * 1e3:.3f} mW reported")
        if abs(summed - reported) > 0.005 * reported:
            print(f"power_ratio: FAIL, the {name} cells do not add up to the reported total")
            failed = True
        liberty_macro = sums["top"]["macro"]
        sums["top"]["macro"] = macros * args.macro_mw * 1e-3
        totals[name] = sum(sum(level.values()) for level in sums.values())
        print(f"power_ratio: {name} macros {liberty_macro * 1e3:.3f} mW from Liberty, taken as "
              f"{macros} x {args.macro_mw} mW")
        print(f"{'level':<10} " + " ".join(f"{group:>13}" for group in GROUPS) + f" {'total':>9}")
        with open(os.path.join(args.work, f"{name}_levels.csv"), "w", newline="") as table:
            writer = csv.writer(table)
            writer.writerow(["level", "power_mw"])
            for level in ["top", *args.tile_instances]:
                row = sums.get(level, dict.fromkeys(GROUPS, 0.0))
                print(f"{level:<10} " + " ".join(f"{row[group] * 1e3:13.3f}" for group in GROUPS) +
                      f" {sum(row.values()) * 1e3:9.3f}")
                writer.writerow([level, f"{sum(row.values()) * 1e3:.3f}"])
        timer = groups[name]
        print(f"power_ratio: {name} groups of the timer, clock {timer['Clock'] * 1e3:.3f}, sequential "
              f"{timer['Sequential'] * 1e3:.3f}, combinational {timer['Combinational'] * 1e3:.3f}, macro "
              f"{timer['Macro'] * 1e3:.3f} mW")
        print(f"FIGURE {name}_power_mw {totals[name] * 1e3:.3f}")

    ratio = totals[args.virus] / totals[args.against]
    for name in names:
        if name != args.virus:
            print(f"FIGURE {args.virus}_over_{name} {totals[args.virus] / totals[name]:.3f}")
    print(f"FIGURE virus_power_ratio {ratio:.3f}")
    if failed:
        print("power_ratio: FAIL, see above")
        return 1
    if ratio < args.ratio:
        print(f"power_ratio: FAIL, {args.virus} draws {ratio:.3f} times the {args.against} power, below {args.ratio}")
        return 1
    print(f"power_ratio: PASS, {args.virus} draws {ratio:.3f} times the {args.against} power, at least {args.ratio}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
