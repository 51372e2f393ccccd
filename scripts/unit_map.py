#!/usr/bin/env python3
# ============================================================================
# unit_map.py : picture and table of where the units are placed
# ============================================================================
import argparse
import collections
import re
import struct
import sys
import zlib

import numpy

# ----------------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------------
# Registers and macros keep their module path in the flat netlist. Other
# cells carry synthesized names and take the unit of the nearest named cell,
# counted in net hops. Nets of more than MAX_FANOUT pins (clocks, scan
# enable, stall copies) are not walked, since they join every unit.
MAX_FANOUT = 16

GROUPS = [
    ("lane 0",           (230, 25, 75)),
    ("lane 1",           (245, 130, 49)),
    ("lane 2",           (225, 190, 0)),
    ("lane 3",           (60, 180, 75)),
    ("lane 4",           (66, 200, 240)),
    ("fetch path",       (67, 99, 216)),
    ("front end",        (145, 30, 180)),
    ("weight broadcast", (240, 50, 230)),
    ("fill side",        (154, 99, 36)),
    ("control",          (120, 120, 120)),
]
GROUP_OF_UNIT = {
    "u_index_fetch": "fetch path",
    "u_bank_arb":    "fetch path",
    "u_cb_fetch":    "fetch path",
    "u_sched":       "front end",
    "u_addr":        "front end",
    "u_return":      "front end",
    "u_weight_seq":  "weight broadcast",
    "u_fill_cdc":    "fill side",
    "u_cfg":         "fill side",
    "u_ctrl":        "control",
}
UNIT_ORDER = [f"g_lane[{lane}].u_lane" for lane in range(5)] + list(GROUP_OF_UNIT)

BACKGROUND = (255, 255, 255)
CORE       = (236, 236, 236)
MACRO      = (90, 90, 90)
UNASSIGNED = (200, 200, 200)
CENTRE     = (0, 0, 0)

SKIPPED_MASTERS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SPARE_NAME      = re.compile(r"^spare_")


# SRAMs stand where the floorplan put them, so the table counts standard
# cells alone.
def is_macro(width, height):
    return width > 5.0 and height > 5.0


def unit_of(name):
    match = re.match(r"^(g_lane\[\d+\]\.u_lane)\.", name)
    if match:
        return match.group(1)
    match = re.match(r"^(u_[a-z_]+)\.", name)
    if match and match.group(1) in GROUP_OF_UNIT:
        return match.group(1)
    return None


def group_of(unit):
    if unit.startswith("g_lane["):
        return "lane " + unit[7:unit.index("]")]
    return GROUP_OF_UNIT[unit]


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------
def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units_per_micron = 1000
    die = []
    cells = {}
    nets = []
    section = None
    net = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units_per_micron = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    die = list(zip(numbers[0::2], numbers[1::2]))
                elif stripped.startswith("COMPONENTS"):
                    section = "components"
                elif stripped.startswith("NETS"):
                    section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "components":
                match = component.match(line)
                if stripped.startswith("- ") and not match:
                    sys.exit(f"unit_map: unread component line: {stripped[:80]}")
                if match:
                    name = match.group(1).replace("\\", "")
                    cells[name] = (match.group(2), int(match.group(4)), int(match.group(5)), match.group(6))
            elif section == "nets":
                if stripped.startswith("- "):
                    net = []
                    nets.append(net)
                    stripped = stripped[2:].split(None, 1)[1] if len(stripped.split(None, 1)) > 1 else ""
                if net is None:
                    continue
                for instance, _ in connection.findall(stripped.split("+", 1)[0]):
                    if instance != "PIN":
                        net.append(instance.replace("\\", ""))
                if ";" in stripped or "+" in stripped:
                    net = None
    if not cells or not nets or not die:
        sys.exit(f"unit_map: no components, nets or die area read from {path}")
    return units_per_micron, die, cells, nets


# ----------------------------------------------------------------------------
# Units of unnamed cells
# ----------------------------------------------------------------------------
def assign_units(cells, nets):
    unit = {}
    for name, (master, *_) in cells.items():
        if SKIPPED_MASTERS.match(master) or SPARE_NAME.match(name):
            continue
        found = unit_of(name)
        unit[name] = found
    neighbours = collections.defaultdict(list)
    for members in nets:
        members = [member for member in members if member in unit]
        if 2 <= len(members) <= MAX_FANOUT:
            for member in members:
                neighbours[member].append(members)
    frontier = sorted(name for name, found in unit.items() if found)
    while frontier:
        reached = {}
        for name in frontier:
            for members in neighbours[name]:
                for member in members:
                    if unit[member] is None and member not in reached:
                        reached[member] = unit[name]
        for member, found in reached.items():
            unit[member] = found
        frontier = sorted(reached)
    return unit


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def write_table(path, cells, unit, sizes, units_per_micron, source):
    rows = []
    for name_of_unit in UNIT_ORDER:
        members = [name for name, found in unit.items() if found == name_of_unit]
        if not members:
            sys.exit(f"unit_map: no cell of {name_of_unit} found")
        xs0, ys0, xs1, ys1, areas = [], [], [], [], []
        registers = 0
        for name in members:
            master, x, y, orient = cells[name]
            width, height = sizes.get(master, (0.0, 0.0))
            if is_macro(width, height):
                continue
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0 = x / units_per_micron
            y0 = y / units_per_micron
            xs0.append(x0)
            ys0.append(y0)
            xs1.append(x0 + width)
            ys1.append(y0 + height)
            areas.append(width * height)
            if unit_of(name) and re.match(r"^(DFF|SDF|DHL|DLL)", master):
                registers += 1
        xs0, ys0, xs1, ys1, areas = map(numpy.array, (xs0, ys0, xs1, ys1, areas))
        centre_x = float(numpy.sum((xs0 + xs1) / 2 * areas) / numpy.sum(areas))
        centre_y = float(numpy.sum((ys0 + ys1) / 2 * areas) / numpy.sum(areas))
        core_x = numpy.percentile((xs0 + xs1) / 2, [5, 95])
        core_y = numpy.percentile((ys0 + ys1) / 2, [5, 95])
        rows.append((name_of_unit, group_of(name_of_unit),
                     len(areas), registers, f"{numpy.sum(areas):,.0f}",
                     f"{xs0.min():.0f}-{xs1.max():.0f} x {ys0.min():.0f}-{ys1.max():.0f}",
                     f"{core_x[0]:.0f}-{core_x[1]:.0f} x {core_y[0]:.0f}-{core_y[1]:.0f}",
                     f"{centre_x:.0f}, {centre_y:.0f}"))
    header = ("Unit", "Group", "Cells", "Registers", "Area (um2)", "Bounding box (um)", "90% box (um)", "Centre x, y (um)")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    with open(path, "w") as table:
        table.write(f".. Written by scripts/unit_map.py from {source}\n\n")
        table.write(rule + "\n")
        table.write("  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip() + "\n")
        table.write(rule + "\n")
        for row in rows:
            table.write("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() + "\n")
        table.write(rule + "\n")
    return rows


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
def write_png(path, image):
    height, width, _ = image.shape
    colours, indices = numpy.unique(image.reshape(-1, 3), axis=0, return_inverse=True)
    if len(colours) > 256:
        sys.exit("unit_map: more than 256 colours")
    rows = indices.reshape(height, width).astype(numpy.uint8)
    raw = b"".join(b"\x00" + row.tobytes() for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        png.write(chunk(b"PLTE", colours.astype(numpy.uint8).tobytes()))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def draw(path, width_px, die, core_boxes, cells, unit, sizes, units_per_micron, centres):
    die_width = max(x for x, _ in die) / units_per_micron
    die_height = max(y for _, y in die) / units_per_micron
    scale = width_px / die_width
    height_px = int(round(die_height * scale))
    image = numpy.zeros((height_px, width_px, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND

    def fill(x0, y0, x1, y1, colour):
        column0 = int(numpy.floor(x0 * scale))
        column1 = max(int(numpy.ceil(x1 * scale)), column0 + 1)
        row0 = height_px - max(int(numpy.ceil(y1 * scale)), int(numpy.floor(y0 * scale)) + 1)
        row1 = height_px - int(numpy.floor(y0 * scale))
        image[max(row0, 0):max(row1, 0), max(column0, 0):max(column1, 0)] = colour

    for box in core_boxes:
        fill(*box, CORE)
    colour_of_group = dict(GROUPS)
    macros = []
    for name, (master, x, y, orient) in cells.items():
        if name not in unit:
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        x0 = x / units_per_micron
        y0 = y / units_per_micron
        if is_macro(width, height):
            macros.append((x0, y0, x0 + width, y0 + height))
            continue
        found = unit[name]
        colour = colour_of_group[group_of(found)] if found else UNASSIGNED
        fill(x0, y0, x0 + width, y0 + height, colour)
    for x0, y0, x1, y1 in macros:
        fill(x0, y0, x1, y1, MACRO)
    for centre_x, centre_y in centres:
        fill(centre_x - 1.6, centre_y - 0.4, centre_x + 1.6, centre_y + 0.4, CENTRE)
        fill(centre_x - 0.4, centre_y - 1.6, centre_x + 0.4, centre_y + 1.6, CENTRE)
    write_png(path, image)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Picture and table of the units' placement")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--width", type=int, default=520)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    units_per_micron, die, cells, nets = read_def(arguments.def_file)
    missing = sorted({master for master, *_ in cells.values()} - set(sizes))
    if missing:
        sys.exit(f"unit_map: no LEF size for {missing[:5]}")
    unit = assign_units(cells, nets)
    rows = write_table(arguments.table, cells, unit, sizes, units_per_micron, arguments.def_file)

    # The die's L stands in for the core's in the picture.
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    notch = [(x, y) for x, y in die if 0 < x < max(xs) and 0 < y < max(ys)]
    right = max(xs) / units_per_micron
    top = max(ys) / units_per_micron
    notch_x, notch_y = (notch[0][0] / units_per_micron, notch[0][1] / units_per_micron) if notch else (right, top)
    core_boxes = [(0.0, 0.0, right, notch_y), (0.0, notch_y, notch_x, top)]
    centres = [tuple(float(value) for value in row[-1].split(", ")) for row in rows]
    draw(arguments.png, arguments.width, die, core_boxes, cells, unit, sizes, units_per_micron, centres)

    unassigned = sum(1 for found in unit.values() if found is None)
    spares = sum(1 for name in cells if SPARE_NAME.match(name))
    print(f"unit_map: {len(unit)} cells, {unassigned} on no unit, {len(rows)} units, {spares} spare cells apart")


if __name__ == "__main__":
    main()
