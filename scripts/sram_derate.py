#!/usr/bin/env python3
"""Ratios of SS and FF to TT cell delay over the kit's SRAM-Vt cells."""
import glob
import gzip
import os
import re
import statistics

LIB_DIR = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lib", "NLDM")
FAMILIES = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
CORNERS = ["TT", "SS", "FF"]


def middle_delays(path):
    """Mean of each cell's cell_rise and cell_fall at the table's third slew and third load."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    delays = {}
    starts = list(re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text))
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        points = []
        for table in re.finditer(r'cell_(?:rise|fall)\s*\(\s*\w+\s*\)\s*\{(.*?)\}', body, re.S):
            values = re.search(r'values\s*\((.*?)\)\s*;', table.group(1), re.S)
            if not values:
                continue
            rows = [[float(item) for item in row.strip('"').split(",")]
                    for row in re.findall(r'"[^"]*"', values.group(1))]
            if len(rows) >= 4 and len(rows[0]) >= 4:
                points.append(rows[2][2])
        if points:
            delays[match.group(1)] = statistics.mean(points)
    return delays


def main():
    slow, fast = [], []
    for family in FAMILIES:
        corner = {}
        for name in CORNERS:
            files = sorted(glob.glob(os.path.join(LIB_DIR, f"asap7sc7p5t_{family}_SRAM_{name}_nldm_*.lib*")))
            if not files:
                raise SystemExit(f"no {family} SRAM-Vt Liberty for {name} in {LIB_DIR}")
            corner[name] = middle_delays(files[0])
        for cell in set(corner["TT"]) & set(corner["SS"]) & set(corner["FF"]):
            slow.append(corner["SS"][cell] / corner["TT"][cell])
            fast.append(corner["FF"][cell] / corner["TT"][cell])
    if len(slow) < 100:
        raise SystemExit(f"only {len(slow)} cells found in all three corners")
    print(f"cells {len(slow)}")
    print(f"SS/TT median {statistics.median(slow):.3f} highest decile {statistics.quantiles(slow, n=10)[-1]:.3f} max {max(slow):.3f}")
    print(f"FF/TT median {statistics.median(fast):.3f} lowest decile {statistics.quantiles(fast, n=10)[0]:.3f} min {min(fast):.3f}")


if __name__ == "__main__":
    main()
