#!/usr/bin/env python3
import argparse
import collections
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)", re.IGNORECASE)
MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)")
INSTANCE = re.compile(r"^\s*(\\\S+|\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule",
            "logic", "supply0", "supply1", "tri", "parameter", "localparam"}


def read_modules(paths):
    modules = collections.OrderedDict()
    current = None
    for path in paths:
        with open(path) as netlist:
            for line in netlist:
                match = MODULE.match(line)
                if match:
                    current = modules.setdefault(match.group(1), collections.Counter())
                    continue
                if line.strip().startswith("endmodule"):
                    current = None
                    continue
                if current is None:
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    current[match.group(1)] += 1
    return modules


def flatten(modules, top, totals, weight=1, seen=()):
    if top in seen:
        raise SystemExit(f"slvt: module {top} instantiates itself")
    for master, count in modules[top].items():
        if master in modules:
            flatten(modules, master, totals, weight * count, seen + (top,))
        else:
            totals[master] += weight * count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", help="module to count, by default the one no other instantiates")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share, percent of cells")
    arguments = parser.parse_args()

    modules = read_modules(arguments.netlists)
    if not modules:
        raise SystemExit("slvt: FAIL, no module found in " + " ".join(arguments.netlists))
    top = arguments.top
    if top is None:
        used = {master for counts in modules.values() for master in counts}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise SystemExit("slvt: FAIL, give --top, the netlists hold " + ", ".join(roots))
        top = roots[0]
    if top not in modules:
        raise SystemExit(f"slvt: FAIL, no module {top}")

    totals = collections.Counter()
    flatten(modules, top, totals)

    logic = collections.Counter()
    physical = collections.Counter()
    macros = collections.Counter()
    for master, count in totals.items():
        match = CELL.match(master)
        if not match:
            macros[master] += count
        elif PHYSICAL.match(match.group(1)):
            physical[FLAVOURS[match.group(2)]] += count
        else:
            logic[FLAVOURS[match.group(2)]] += count

    cells = logic + physical
    total = sum(cells.values())
    if total == 0:
        raise SystemExit(f"slvt: FAIL, {top} holds no ASAP7 cell")

    print(f"slvt: {top}, standard cells by threshold voltage")
    print(f"  {'flavour':8} {'logic':>8} {'physical':>9} {'all':>8} {'share':>7}")
    for flavour in FLAVOURS.values():
        share = 100.0 * cells[flavour] / total
        print(f"  {flavour:8} {logic[flavour]:8d} {physical[flavour]:9d} {cells[flavour]:8d} {share:6.2f}%")
    print(f"  {'total':8} {sum(logic.values()):8d} {sum(physical.values()):9d} {total:8d}")
    print("  physical cells are taps, fillers and decaps, and count as cells")
    for master, count in sorted(macros.items()):
        print(f"  not counted: {count} x {master} (macro or hardened block)")

    share = 100.0 * cells["SLVT"] / total
    logic_total = sum(logic.values())
    if logic_total:
        print(f"slvt: SLVT is {100.0 * logic['SLVT'] / logic_total:.2f}% of logic cells alone")
    if share > arguments.limit:
        print(f"slvt: FAIL, SLVT is {share:.2f}% of cells, above {arguments.limit:g}%")
        return 1
    print(f"slvt: PASS, SLVT is {share:.2f}% of cells, at most {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
