#!/usr/bin/env python3
# ============================================================================
# ir_map.py : map and table of static supply drop
# ============================================================================
import argparse
import collections
import csv
import math
import re
import struct
import sys
import zlib

import numpy

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------
# Tree and repair cells keep the prefixes that the layout stages give them.
# Every other cell is the netlist's own.
CLASSES = [
    ("clock tree",  re.compile(r"^clkbuf_|^clkload|^delaybuf")),
    ("hold buffer", re.compile(r"^hold\d")),
    ("repair",      re.compile(r"^(rebuffer|split|wire|max_cap|max_length|load_slew|input|output)\d*")),
    ("macro",       None),
    ("netlist",     None),
]


def class_of(instance, cell):
    if cell.startswith("fakeram"):
        return "macro"
    for name, pattern in CLASSES:
        if pattern is not None and pattern.match(instance):
            return name
    return "netlist"


def vt_of(cell):
    for suffix in ("SL", "L", "R"):
        if cell.endswith("_" + suffix):
            return suffix
    return "macro"


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_voltages(path, net, supply):
    names, xs, ys, drops = [], [], [], []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = supply - volts if net != "VSS" else volts
            names.append(row["Instance"].replace("\\", ""))
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(drop * 1000.0)
    if not names:
        sys.exit(f"no pins in {path}")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(drops)


def read_power(path):
    power = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = (row["cell"], float(row["total_w"]) * 1000.0)
    if not power:
        sys.exit(f"no instances in {path}")
    return power


def read_macros(path):
    macros = []
    scale = 1000.0
    in_components = False
    placed = re.compile(r"^\s*-\s+(\S+)\s+(fakeram\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = placed.match(line)
                if match:
                    macros.append((match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale))
    return macros, {cell for cell, _, _ in macros}


def read_lef_sizes(paths, cells):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro in cells and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_grid(path, net):
    # Via bottoms by name, from the VIAS section
    bottoms = {}
    straps, vias = [], []
    section = None
    current = None
    scale = 1000.0
    metal = re.compile(r"\b(M\d)\b")
    shape = re.compile(r"(?:\+ ROUTED|NEW) (M\d) (\d+) \+ SHAPE (\w+) \( (\d+) (\d+) \)(?: \( (\S+) (\S+) \))? ?([A-Za-z]\w*)?")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith(("VIAS", "SPECIALNETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "VIAS" and line.lstrip().startswith("- "):
                layers = sorted(set(metal.findall(line)), key=lambda name: int(name[1:]))
                bottoms[line.split()[1]] = layers[0]
            elif section == "SPECIALNETS":
                name = re.match(r"\s*- (\S+)", line)
                if name:
                    current = name.group(1)
                found = shape.search(line)
                if current != net or not found:
                    continue
                layer, width, kind, x, y, x_end, y_end, via = found.groups()
                x, y = int(x) / scale, int(y) / scale
                if via:
                    vias.append((bottoms.get(via, layer), x, y))
                elif layer == "M9" and kind == "STRIPE":
                    top = y if y_end in (None, "*") else int(y_end) / scale
                    straps.append((x, int(width) / scale, min(y, top), max(y, top)))
    return straps, vias


def stack_table(straps, vias, worst, window):
    # Stacks start with an M2 via on the centre line of an M9 strap
    x0, y0 = worst
    print(f"\nVias within {window:g} um of x {x0:.3f} y {y0:.3f}")
    near = [via for via in vias if abs(via[1] - x0) <= window and abs(via[2] - y0) <= window]
    for layer in sorted({via[0] for via in near}, key=lambda name: int(name[1:])):
        print(f"  from {layer:<4} {sum(1 for via in near if via[0] == layer):6d}")
    print(f"{'M9 strap x (um)':>16} {'stacks on rails':>16}")
    for x, width, bottom, top in sorted(straps):
        if abs(x - x0) <= window:
            count = sum(1 for layer, vx, vy in near if layer == "M2" and abs(vx - x) < 0.001)
            print(f"{x:16.3f} {count:16d}")


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
def colour(fraction):
    # Blue through green and yellow to red
    stops = [(0.0, (40, 40, 160)), (0.35, (40, 170, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def draw(path, xs, ys, drops, scale_mv, pixel, macros, sizes, worst):
    width = int(math.ceil(xs.max() / pixel)) + 4
    height = int(math.ceil(ys.max() / pixel)) + 4
    worst_drop = numpy.full((height, width), -1.0)
    columns = (xs / pixel).astype(int)
    rows = (ys / pixel).astype(int)
    numpy.maximum.at(worst_drop, (rows, columns), drops)

    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    for row, column in zip(*numpy.nonzero(worst_drop >= 0)):
        image[row, column] = colour(worst_drop[row, column] / scale_mv)

    # Macro outlines in black
    for cell, x, y in macros:
        if cell not in sizes:
            continue
        macro_width, macro_height = sizes[cell]
        left, right = int(x / pixel), int((x + macro_width) / pixel)
        bottom, top = int(y / pixel), int((y + macro_height) / pixel)
        image[bottom:top + 1, left] = 0
        image[bottom:top + 1, min(right, width - 1)] = 0
        image[bottom, left:right + 1] = 0
        image[min(top, height - 1), left:right + 1] = 0

    # Worst point as a white cross
    column, row = int(worst[0] / pixel), int(worst[1] / pixel)
    for step in range(-4, 5):
        for dr, dc in ((step, 0), (0, step)):
            if 0 <= row + dr < height and 0 <= column + dc < width:
                image[row + dr, column + dc] = (255, 255, 255) if abs(step) > 1 else (0, 0, 0)

    # Scale bar along the bottom
    bar = numpy.full((12, width, 3), 255, dtype=numpy.uint8)
    for column in range(width):
        bar[2:10, column] = colour(column / (width - 1))
    write_png(path, numpy.concatenate([image[::-1], bar]))


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def tile_table(names, xs, ys, drops, power, tile, count):
    keys = list(zip((xs // tile).astype(int), (ys // tile).astype(int)))
    worst = collections.defaultdict(float)
    total = collections.defaultdict(float)
    pins = collections.Counter()
    tile_power = collections.defaultdict(float)
    seen = set()
    for name, key, drop in zip(names, keys, drops):
        worst[key] = max(worst[key], drop)
        total[key] += drop
        pins[key] += 1
        if name not in seen and name in power:
            seen.add(name)
            tile_power[key] += power[name][1]
    ranked = sorted(worst, key=lambda key: -worst[key])[:count]
    print(f"\nWorst {count} tiles of {tile:g} um")
    print(f"{'x (um)':>15} {'y (um)':>15} {'worst (mV)':>11} {'mean (mV)':>10} {'power (mW)':>11}")
    for key in ranked:
        x_span = f"{key[0] * tile:g}-{(key[0] + 1) * tile:g}"
        y_span = f"{key[1] * tile:g}-{(key[1] + 1) * tile:g}"
        print(f"{x_span:>15} {y_span:>15} {worst[key]:11.3f} {total[key] / pins[key]:10.3f} {tile_power[key]:11.3f}")


def power_table(title, power, chosen):
    by_class = collections.defaultdict(lambda: [0, 0.0])
    by_vt = collections.defaultdict(lambda: [0, 0.0])
    for name in chosen:
        cell, watts = power[name]
        if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        entry = by_class[class_of(name, cell)]
        entry[0] += 1
        entry[1] += watts
        entry = by_vt[vt_of(cell)]
        entry[0] += 1
        entry[1] += watts
    print(f"\n{title}")
    print(f"{'class':<14} {'cells':>8} {'power (mW)':>11}")
    for name, _ in CLASSES:
        cells, watts = by_class.get(name, (0, 0.0))
        print(f"{name:<14} {cells:8d} {watts:11.3f}")
    for vt in ("SL", "L", "R"):
        cells, watts = by_vt.get(vt, (0, 0.0))
        print(f"{'Vt ' + vt:<14} {cells:8d} {watts:11.3f}")
    total = sum(watts for _, watts in by_class.values())
    print(f"{'total':<14} {sum(cells for cells, _ in by_class.values()):8d} {total:11.3f}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Map the static drop of one supply net.")
    parser.add_argument("--run", required=True, help="output folder of the sign-off run")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--def", dest="def_file", help="layout, for the macro outlines")
    parser.add_argument("--lef", nargs="*", default=[], help="macro LEF files, for their sizes")
    parser.add_argument("--png", help="picture to write")
    parser.add_argument("--scale-mv", type=float, default=7.0, help="drop at the red end")
    parser.add_argument("--pixel", type=float, default=0.81, help="um per pixel, three rows")
    parser.add_argument("--tile", type=float, default=10.0, help="tile edge of the table in um")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--radius", type=float, default=10.0, help="radius of local power around the worst pin")
    parser.add_argument("--window", type=float, default=10.0, help="half side of the via count around the worst pin")
    parser.add_argument("--at", type=float, nargs=2, metavar=("X", "Y"), help="count vias here instead")
    args = parser.parse_args()

    names, xs, ys, drops = read_voltages(f"{args.run}/ir/{args.net}.voltage.csv", args.net, args.supply)
    power = read_power(f"{args.run}/power/instances.tsv")

    worst = int(numpy.argmax(drops))
    print(f"{args.net}: {len(names)} pins, worst {drops[worst]:.3f} mV "
          f"({drops[worst] / args.supply / 10.0:.3f}%) at x {xs[worst]:.3f} y {ys[worst]:.3f} ({names[worst]})")
    print(f"mean drop {drops.mean():.3f} mV, pins over 5 mV {int((drops > 5.0).sum())}")

    tile_table(names, xs, ys, drops, power, args.tile, args.tiles)
    power_table("Power of the whole block", power, power.keys())

    near = numpy.hypot(xs - xs[worst], ys - ys[worst]) <= args.radius
    local = {name for name, inside in zip(names, near) if inside and name in power}
    power_table(f"Power within {args.radius:g} um of the worst pin", power, local)

    if args.def_file:
        straps, vias = read_grid(args.def_file, args.net)
        stack_table(straps, vias, args.at or (xs[worst], ys[worst]), args.window)

    if args.png:
        macros, sizes = ([], {})
        if args.def_file:
            macros, cells = read_macros(args.def_file)
            sizes = read_lef_sizes(args.lef, cells)
        draw(args.png, xs, ys, drops, args.scale_mv, args.pixel, macros, sizes, (xs[worst], ys[worst]))
        print(f"\nmap {args.png}: red at {args.scale_mv:g} mV, {args.pixel:g} um per pixel")


if __name__ == "__main__":
    main()
