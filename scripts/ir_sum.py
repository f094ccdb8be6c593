#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")


def column(header, *words):
    for index, name in enumerate(header):
        text = name.strip().lower()
        if all(word in text for word in words):
            return index
    return None


# one row a node or pin: instance (may be empty), layer, x, y, voltage
def read_voltages(path):
    if not os.path.isfile(path):
        raise SystemExit(f"ir_sum: FAIL, {path} is missing")
    with open(path, newline="") as table:
        rows = list(csv.reader(table))
    if len(rows) < 2:
        raise SystemExit(f"ir_sum: FAIL, {path} holds no voltages")
    header = rows[0]
    voltage = column(header, "voltage")
    x = column(header, "x", "location")
    y = column(header, "y", "location")
    if voltage is None or x is None or y is None:
        raise SystemExit(f"ir_sum: FAIL, {path} has no voltage or location column: {header}")
    instance = column(header, "instance")
    layer = column(header, "layer")
    entries = []
    for number, row in enumerate(rows[1:], start=2):
        if not row:
            continue
        try:
            entries.append((row[instance].strip() if instance is not None else "",
                            row[layer].strip() if layer is not None else "",
                            float(row[x]), float(row[y]), float(row[voltage])))
        except (IndexError, ValueError):
            raise SystemExit(f"ir_sum: FAIL, line {number} of {path} cannot be read: {row}")
    return entries


def read_levels(path, instances):
    if not os.path.isfile(path):
        raise SystemExit(f"ir_sum: FAIL, {path} is missing")
    levels = {}
    with open(path, newline="") as table:
        for number, row in enumerate(csv.DictReader(table), start=2):
            try:
                levels[row["level"]] = float(row["power_mw"])
            except (KeyError, TypeError, ValueError):
                raise SystemExit(f"ir_sum: FAIL, line {number} of {path} cannot be read: {row}")
    missing = [level for level in ["top", *instances] if level not in levels]
    if missing or any(value <= 0.0 for value in levels.values()):
        raise SystemExit(f"ir_sum: FAIL, {path} lacks a power for {missing or 'a level'}")
    return levels


def run_power(path):
    if not os.path.isfile(path):
        raise SystemExit(f"ir_sum: FAIL, {path} is missing")
    with open(path) as report:
        figures = json.load(report).get("figures", {})
    power = figures.get("power_mw")
    if not isinstance(power, (int, float)) or power <= 0.0:
        raise SystemExit(f"ir_sum: FAIL, {path} gives no power_mw")
    return float(power)


# Each drop is scaled from its run's power to the scale times the virus's power in its
# window: the top's by the whole block, each tile instance's by its own. A run that drew
# more than the window is never scaled down.
def drop_factors(scale, levels_path, top_report, tile_report, instances, name):
    window = read_levels(levels_path, instances)
    top_run = run_power(top_report)
    tile_run = run_power(tile_report)
    block = sum(window.values())
    factor_top = scale * max(1.0, block / top_run)
    factor_tile = {instance: scale * max(1.0, window[instance] / tile_run) for instance in instances}
    print(f"{name}: top run {top_run:.3f} mW against {block:.3f} mW in the virus's window, drop x {factor_top:.4f}")
    for instance in instances:
        print(f"{name}: {instance} {window[instance]:.3f} mW in the window against {tile_run:.3f} mW in the "
              f"tile's run, drop x {factor_tile[instance]:.4f}")
    return factor_top, factor_tile


def drop(entries, supply, ground):
    voltages = [entry[4] for entry in entries]
    return max(voltages) if ground else supply - min(voltages)


# tile outlines from the top's DEF and the tile's LEF, for dumps without instance names
def tile_outlines(def_path, lef_path, master):
    scale = 1000.0
    places = {}
    with open(def_path) as design:
        for line in design:
            match = UNITS.match(line)
            if match:
                scale = float(match.group(1))
            match = COMPONENT.match(line)
            if match and match.group(2) == master:
                places[match.group(1)] = (int(match.group(3)) / scale, int(match.group(4)) / scale, match.group(5))
    width = height = None
    inside = False
    with open(lef_path) as abstract:
        for line in abstract:
            if line.strip().startswith(f"MACRO {master}"):
                inside = True
            match = SIZE.match(line)
            if inside and match:
                width, height = float(match.group(1)), float(match.group(2))
                break
    if width is None:
        raise SystemExit(f"ir_sum: FAIL, no size of {master} in {lef_path}")
    outlines = {}
    for name, (x, y, orientation) in places.items():
        rotated = orientation in ("R90", "R270", "MXR90", "MYR90")
        outlines[name] = (x, y, x + (height if rotated else width), y + (width if rotated else height))
    return outlines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="folder of the top's sign-off IR dumps")
    parser.add_argument("--tile", required=True, help="folder of the tile's sign-off IR dumps")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--ground", nargs="*", default=["VSS"])
    parser.add_argument("--supply", type=float, required=True, help="volts")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--scale", type=float, required=True,
                        help="power the limit is judged at over the virus's power in its window")
    parser.add_argument("--window-levels", required=True,
                        help="virus power in its window by level (top, each tile instance), mW")
    parser.add_argument("--top-report", required=True, help="the top's sign-off report, for its run's power")
    parser.add_argument("--tile-report", required=True, help="the tile's sign-off report, for its run's power")
    parser.add_argument("--def", dest="def_path", help="top DEF, for dumps without instance names")
    parser.add_argument("--lef", help="tile LEF, for dumps without instance names")
    parser.add_argument("--pin-layers", nargs="*", default=["M5", "M6"])
    args = parser.parse_args()

    limit = args.supply * args.limit_pct / 100.0
    outlines = None
    failures = 0

    factor_top, factor_tile = drop_factors(args.scale, args.window_levels, args.top_report, args.tile_report,
                                           args.instances, "ir_sum")
    print(f"ir_sum: limit {limit * 1e3:.2f} mV ({args.limit_pct}% of {args.supply} V)")
    print(f"{'instance':10} {'net':4} {'top mV':>8} {'tile mV':>8} {'sum mV':>8} {'% supply':>9}")
    for net in args.nets:
        ground = net in args.ground
        top = read_voltages(os.path.join(args.top, f"{net}.voltage.csv"))
        tile = read_voltages(os.path.join(args.tile, f"{net}.voltage.csv"))
        tile_drop = drop(tile, args.supply, ground)
        for instance in args.instances:
            pins = [entry for entry in top if entry[0] == instance or entry[0].startswith(instance + "/")]
            if not pins and not any(entry[0] for entry in top):
                if not args.def_path or not args.lef:
                    raise SystemExit(f"ir_sum: FAIL, {net} dump of the top names no instance; give --def and --lef")
                if outlines is None:
                    outlines = tile_outlines(args.def_path, args.lef, "btu_tile")
                if instance not in outlines:
                    raise SystemExit(f"ir_sum: FAIL, {instance} is not placed in {args.def_path}")
                left, bottom, right, top_edge = outlines[instance]
                pins = [entry for entry in top if entry[1] in args.pin_layers
                        and left <= entry[2] <= right and bottom <= entry[3] <= top_edge]
            if not pins:
                raise SystemExit(f"ir_sum: FAIL, no {net} pin of {instance} in the top's dump")
            top_drop = drop(pins, args.supply, ground)
            total = factor_top * top_drop + factor_tile[instance] * tile_drop
            verdict = "ok" if total <= limit else "FAIL"
            failures += verdict == "FAIL"
            print(f"{instance:10} {net:4} {top_drop * 1e3:8.2f} {tile_drop * 1e3:8.2f} "
                  f"{total * 1e3:8.2f} {100.0 * total / args.supply:9.3f} {verdict}")
    if failures:
        print(f"ir_sum: FAIL, {failures} instance rails above {args.limit_pct}% of the supply")
        return 1
    print(f"ir_sum: PASS, {len(args.instances)} instances within {args.limit_pct}% on {' and '.join(args.nets)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
