#!/usr/bin/env python3
import argparse
import csv
import os
import re
import struct
import sys
import zlib

import numpy as np

from ir_sum import drop_factors

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")
DIE = re.compile(r"^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
MACRO = re.compile(r"^\s*MACRO\s+(\S+)")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")

# 5 x 7 glyphs, one string of five bits a row
GLYPHS = {
    " ": ["00000"] * 7,
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    ",": ["00000", "00000", "00000", "00000", "01100", "00100", "01000"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    "_": ["00000", "00000", "00000", "00000", "00000", "00000", "11111"],
    "%": ["11001", "11010", "00010", "00100", "01000", "01011", "10011"],
    "(": ["00010", "00100", "01000", "01000", "01000", "00100", "00010"],
    ")": ["01000", "00100", "00010", "00010", "00010", "00100", "01000"],
    ":": ["00000", "01100", "01100", "00000", "01100", "01100", "00000"],
    "/": ["00001", "00010", "00010", "00100", "01000", "01000", "10000"],
    "=": ["00000", "00000", "11111", "00000", "11111", "00000", "00000"],
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11111", "00010", "00100", "00010", "00001", "10001", "01110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "B": ["11110", "10001", "10001", "11110", "10001", "10001", "11110"],
    "C": ["01110", "10001", "10000", "10000", "10000", "10001", "01110"],
    "D": ["11100", "10010", "10001", "10001", "10001", "10010", "11100"],
    "E": ["11111", "10000", "10000", "11110", "10000", "10000", "11111"],
    "F": ["11111", "10000", "10000", "11110", "10000", "10000", "10000"],
    "G": ["01110", "10001", "10000", "10111", "10001", "10001", "01111"],
    "H": ["10001", "10001", "10001", "11111", "10001", "10001", "10001"],
    "I": ["01110", "00100", "00100", "00100", "00100", "00100", "01110"],
    "J": ["00111", "00010", "00010", "00010", "00010", "10010", "01100"],
    "K": ["10001", "10010", "10100", "11000", "10100", "10010", "10001"],
    "L": ["10000", "10000", "10000", "10000", "10000", "10000", "11111"],
    "M": ["10001", "11011", "10101", "10101", "10001", "10001", "10001"],
    "N": ["10001", "10001", "11001", "10101", "10011", "10001", "10001"],
    "O": ["01110", "10001", "10001", "10001", "10001", "10001", "01110"],
    "P": ["11110", "10001", "10001", "11110", "10000", "10000", "10000"],
    "Q": ["01110", "10001", "10001", "10001", "10101", "10010", "01101"],
    "R": ["11110", "10001", "10001", "11110", "10100", "10010", "10001"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "T": ["11111", "00100", "00100", "00100", "00100", "00100", "00100"],
    "U": ["10001", "10001", "10001", "10001", "10001", "10001", "01110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "W": ["10001", "10001", "10001", "10101", "10101", "10101", "01010"],
    "X": ["10001", "10001", "01010", "00100", "01010", "10001", "10001"],
    "Y": ["10001", "10001", "01010", "00100", "00100", "00100", "00100"],
    "Z": ["11111", "00001", "00010", "00100", "01000", "10000", "11111"],
}

# dark blue through cyan, green and yellow to red
RAMP = np.array([[0, 0, 130], [0, 90, 255], [0, 210, 210], [40, 200, 40], [250, 230, 0], [255, 120, 0], [200, 0, 0]],
                dtype=float)
BACKGROUND = (255, 255, 255)
EMPTY = (200, 200, 200)
INK = (0, 0, 0)


def fail(message):
    raise SystemExit(f"ir_map: FAIL, {message}")


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def draw_text(image, x, y, text, scale=2):
    for character in text.upper():
        glyph = GLYPHS.get(character, GLYPHS[" "])
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    top = y + row * scale
                    left = x + column * scale
                    image[top:top + scale, left:left + scale] = INK
        x += 6 * scale


def text_width(text, scale=2):
    return len(text) * 6 * scale


def colours(values, low, high):
    span = high - low if high > low else 1.0
    position = np.clip((values - low) / span, 0.0, 1.0) * (len(RAMP) - 1)
    index = np.minimum(position.astype(int), len(RAMP) - 2)
    fraction = (position - index)[..., None]
    return (RAMP[index] * (1 - fraction) + RAMP[index + 1] * fraction).astype(np.uint8)


# one row a pin: instance, x, y, volts
def read_voltages(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path, newline="") as table:
        reader = csv.reader(table)
        header = [name.strip().lower() for name in next(reader, [])]
        try:
            instance = header.index("instance")
            x = header.index("x location")
            y = header.index("y location")
            voltage = header.index("voltage")
        except ValueError:
            fail(f"{path} lacks an instance, location or voltage column")
        names, points = [], []
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            try:
                points.append((float(row[x]), float(row[y]), float(row[voltage])))
            except (IndexError, ValueError):
                fail(f"line {number} of {path} cannot be read")
            names.append(row[instance].strip())
    if not points:
        fail(f"{path} holds no voltages")
    return names, np.array(points)


def to_drop(volts, supply, ground):
    return volts if ground else supply - volts


def read_design(def_path, lef_paths):
    sizes = {}
    for lef_path in lef_paths:
        macro = None
        with open(lef_path) as abstract:
            for line in abstract:
                match = MACRO.match(line)
                if match:
                    macro = match.group(1)
                match = SIZE.match(line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    scale, die, macros = 1000.0, None, {}
    with open(def_path) as design:
        for line in design:
            match = UNITS.match(line)
            if match:
                scale = float(match.group(1))
            match = DIE.match(line)
            if match:
                die = [int(value) / scale for value in match.groups()]
            match = COMPONENT.match(line)
            if match and match.group(2) in sizes:
                width, height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match.group(3)) / scale, int(match.group(4)) / scale
                macros[match.group(1)] = (match.group(2), x, y, x + width, y + height, match.group(5))
    if die is None:
        fail(f"{def_path} has no die area")
    return die, macros


# worst drop in each bin
# Bins are two rows tall, so that each holds a rail of both nets.
def raster(points, drops, left, bottom, width, height, bin_um):
    columns = int(np.ceil(width / bin_um))
    rows = int(np.ceil(height / bin_um))
    column = np.clip(((points[:, 0] - left) / bin_um).astype(int), 0, columns - 1)
    row = np.clip(((bottom + height - points[:, 1]) / bin_um).astype(int), 0, rows - 1)
    flat = np.full(rows * columns, -np.inf)
    np.maximum.at(flat, row * columns + column, drops)
    flat[np.isinf(flat)] = np.nan
    return flat.reshape(rows, columns)


def picture(path, grid, title, lines, supply, zoom):
    grid = grid.repeat(zoom, axis=0).repeat(zoom, axis=1)
    rows, columns = grid.shape
    low = float(np.nanmin(grid))
    high = float(np.nanmax(grid))
    margin, bar_width, bar_gap = 16, 24, 16
    header = 16 * (1 + len(lines)) + 8
    label_width = text_width("00.00 mV (0.00%)")
    width = max(margin + columns + bar_gap + bar_width + 8 + label_width + margin,
                margin + max(text_width(line) for line in [title] + lines) + margin)
    height = header + max(rows, 160) + margin
    image = np.full((height, width, 3), BACKGROUND, dtype=np.uint8)
    draw_text(image, margin, 4, title)
    for number, line in enumerate(lines, start=1):
        draw_text(image, margin, 4 + 16 * number, line)

    map_image = np.empty((rows, columns, 3), dtype=np.uint8)
    map_image[:] = EMPTY
    known = ~np.isnan(grid)
    map_image[known] = colours(grid[known], low, high)
    image[header:header + rows, margin:margin + columns] = map_image

    bar_left = margin + columns + bar_gap
    levels = np.linspace(high, low, rows)[:, None].repeat(bar_width, axis=1)
    image[header:header + rows, bar_left:bar_left + bar_width] = colours(levels, low, high)
    for step in range(5):
        value = low + (high - low) * (4 - step) / 4
        y = header + int(round((rows - 1) * step / 4))
        image[y, bar_left - 4:bar_left + bar_width + 4] = INK
        label = f"{value * 1e3:.2f} mV ({100 * value / supply:.2f}%)"
        draw_text(image, bar_left + bar_width + 8, max(header, min(y - 7, header + rows - 14)), label)
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="folder of the top's sign-off IR dumps")
    parser.add_argument("--tile", required=True, help="folder of the tile's sign-off IR dumps")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the tile and of the SRAM")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--ground", nargs="*", default=["VSS"])
    parser.add_argument("--supply", type=float, required=True, help="volts")
    parser.add_argument("--scale", type=float, required=True,
                        help="power the maps are drawn at over the virus's power in its window")
    parser.add_argument("--window-levels", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--bin-um", type=float, default=1.08)
    parser.add_argument("--zoom", type=int, default=2, help="pixels a bin in the top's picture")
    parser.add_argument("--tile-zoom", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, macros = read_design(args.def_path, args.lef)
    missing = [name for name in args.instances if name not in macros]
    if missing:
        fail(f"{' '.join(missing)} not placed in {args.def_path}")
    os.makedirs(args.out, exist_ok=True)

    factor_top, factor_tile = drop_factors(args.scale, args.window_levels, args.top_report, args.tile_report,
                                           args.instances, "ir_map")
    top, tile, instance_drop = {}, {}, {}
    for net in args.nets:
        ground = net in args.ground
        names, points = read_voltages(os.path.join(args.top, f"{net}.voltage.csv"))
        top[net] = (names, points, factor_top * to_drop(points[:, 2], args.supply, ground))
        _, tile_points = read_voltages(os.path.join(args.tile, f"{net}.voltage.csv"))
        tile[net] = (tile_points, to_drop(tile_points[:, 2], args.supply, ground))
        rows = {name: index for index, name in enumerate(names)}
        for name in list(args.instances) + [name for name in macros if name not in args.instances]:
            if name not in rows:
                fail(f"no {net} pin of {name} in the top's dump")
            instance_drop[(name, net)] = float(top[net][2][rows[name]])

    def total(name, net):
        return instance_drop[(name, net)] + factor_tile[name] * float(tile[net][1].max())

    worst = max(args.instances, key=lambda name: max(total(name, net) for net in args.nets))
    print(f"ir_map: worst tile instance {worst}")

    # top, each macro drawn at the top's drop where its current is drawn
    left, bottom, right, top_edge = die
    for net in args.nets:
        names, points, drops = top[net]
        inside = np.array([name not in macros for name in names])
        grid = raster(points[inside], drops[inside], left, bottom, right - left, top_edge - bottom, args.bin_um)
        for name, (_, x0, y0, x1, y1, _) in macros.items():
            column0 = int(round((x0 - left) / args.bin_um))
            column1 = int(round((x1 - left) / args.bin_um))
            row0 = int(round((top_edge - y1) / args.bin_um))
            row1 = int(round((top_edge - y0) / args.bin_um))
            grid[row0:row1, column0:column1] = instance_drop[(name, net)]
        worst_index = int(np.argmax(drops))
        x, y = points[worst_index, 0], points[worst_index, 1]
        lines = [f"{net} drop x {factor_top:.3f}, worst {drops[worst_index] * 1e3:.2f} mV "
                 f"at {names[worst_index]} ({x:.1f}, {y:.1f})",
                 "macros drawn at their pin node"]
        path = os.path.join(args.out, f"ir_top_{net}.png")
        picture(path, grid, f"btu_top {net}", lines, args.supply, args.zoom)
        print(f"ir_map: {path} worst {drops[worst_index] * 1e3:.2f} mV at {names[worst_index]} ({x:.2f}, {y:.2f})")

    # worst tile instance, as placed
    _, x0, y0, x1, y1, orientation = macros[worst]
    for net in args.nets:
        points, drops = tile[net]
        drops = factor_tile[worst] * drops
        placed = points.copy()
        tile_width, tile_height = x1 - x0, y1 - y0
        if orientation in ("FS", "S"):
            placed[:, 1] = tile_height - placed[:, 1]
        if orientation in ("FN", "S"):
            placed[:, 0] = tile_width - placed[:, 0]
        summed = drops + instance_drop[(worst, net)]
        grid = raster(placed, summed, 0.0, 0.0, tile_width, tile_height, args.bin_um)
        worst_index = int(np.argmax(summed))
        lines = [f"top x {factor_top:.3f}: {instance_drop[(worst, net)] * 1e3:.2f} mV, "
                 f"tile x {factor_tile[worst]:.3f}: up to {drops.max() * 1e3:.2f} mV",
                 f"sum {summed[worst_index] * 1e3:.2f} mV ({100 * summed[worst_index] / args.supply:.2f}%), "
                 f"as placed ({orientation})"]
        path = os.path.join(args.out, f"ir_tile_{net}.png")
        picture(path, grid, f"{worst} {net}", lines, args.supply, args.tile_zoom)
        print(f"ir_map: {path} worst {summed[worst_index] * 1e3:.2f} mV at tile "
              f"({points[worst_index, 0]:.2f}, {points[worst_index, 1]:.2f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
