#!/usr/bin/env python3
"""Draw the static drop of the merged grid, one panel for each supply net, into a PNG.

usage: drop_map.py DIR --def MERGED.def --macro-lef LEF ... --regions REGIONS.txt --net VDD=1.2 --net VSS=0
                   --tap VDD="TopMetal2 1 370.24;..." --scale 1.25 --supply 1.2 --limit 2 --solver NAME --out PNG

DIR holds NET.voltage.csv of one solver. Each pixel is one bin of the die and
shows the worst drop of the cell pins in it (a rise over 0 V for a ground
net), at SCALE times the solved power. Bins without a cell pin are grey.
"""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
EMPTY = (224, 224, 224)
COLOURS = [(0.0, (48, 18, 59)), (0.2, (70, 134, 251)), (0.4, (27, 229, 181)),
           (0.6, (164, 252, 60)), (0.8, (251, 128, 34)), (1.0, (122, 4, 3))]
TEXT_UM = 40.0
PANEL_GAP_UM = 260.0
BAR_UM = 90.0


class MapError(Exception):
    pass


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, first), (high, second) in zip(COLOURS, COLOURS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(a + t * (b - a) for a, b in zip(first, second))
    return COLOURS[-1][1]


def read_drops(path, feed, scale):
    drops = []
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            if next(reader, None) != HEADER:
                raise MapError(f"{path}: unexpected header")
            for line, row in enumerate(reader, start=2):
                try:
                    x, y, volts = float(row[3]), float(row[4]), float(row[5])
                    if len(row) != 6 or not all(math.isfinite(v) for v in (x, y, volts)):
                        raise ValueError
                except (ValueError, IndexError):
                    raise MapError(f"{path}:{line}: cannot parse '{','.join(row)}'")
                drops.append((x, y, 1000.0 * scale * abs(feed - volts)))
    except OSError as error:
        raise MapError(f"cannot read {path}: {error.strerror}")
    if not drops:
        raise MapError(f"{path}: no pins")
    return drops


def read_layout(def_path, lefs):
    sizes = {}
    for path in lefs:
        macro = None
        try:
            for line in Path(path).read_text().splitlines():
                tokens = line.split()
                if tokens[:1] == ["MACRO"]:
                    macro = tokens[1]
                elif tokens[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(tokens[1]), float(tokens[3]))
        except OSError as error:
            raise MapError(f"cannot read {path}: {error.strerror}")
    try:
        text = Path(def_path).read_text()
    except OSError as error:
        raise MapError(f"cannot read {def_path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise MapError(f"{def_path}: no UNITS or no rectangular DIEAREA")
    scale = float(units.group(1))
    die_box = [int(v) / scale for v in die.groups()]
    macros = []
    for name, master, x, y, orientation in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if master in sizes:
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(x) / scale, int(y) / scale
            macros.append((x, y, x + width, y + height))
    return die_box, macros


def main():
    parser = argparse.ArgumentParser(description="drop map of the merged grid")
    parser.add_argument("dir")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of the macros to outline")
    parser.add_argument("--regions", required=True)
    parser.add_argument("--net", action="append", default=[], help="NET=VOLTS at the feed points")
    parser.add_argument("--tap", action="append", default=[], help="NET=LAYER X Y;LAYER X Y;...")
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent of the supply")
    parser.add_argument("--solver", required=True)
    parser.add_argument("--bin", type=float, default=10.0, help="bin size in um")
    parser.add_argument("--width", type=int, default=1100, help="picture width in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        die, macros = read_layout(args.def_file, args.macro_lef)
        regions = {}
        for line in Path(args.regions).read_text().splitlines():
            name, _, box = line.partition("=")
            values = [float(v) for v in box.split(",")] if box else []
            if len(values) != 4:
                raise MapError(f"{args.regions}: cannot parse '{line}'")
            regions[name] = values
        taps = {}
        for item in args.tap:
            net, _, points = item.partition("=")
            for point in points.split(";"):
                fields = point.split()
                if len(fields) != 3:
                    raise MapError(f"--tap {item}: want NET=LAYER X Y;...")
                taps.setdefault(net, []).append((float(fields[1]), float(fields[2])))
        nets = []
        for item in args.net:
            net, _, volts = item.partition("=")
            try:
                feed = float(volts)
            except ValueError:
                raise MapError(f"--net {item}: want NET=VOLTS")
            nets.append((net, feed, read_drops(Path(args.dir) / f"{net}.voltage.csv", feed, args.scale)))
        if not nets:
            raise MapError("no --net given")
    except (MapError, OSError, ValueError) as error:
        print(f"drop_map: error: {error}", file=sys.stderr)
        return 1

    worst = max(drop for net, feed, drops in nets for x, y, drop in drops)
    top = max(1.0, math.ceil(worst))
    limit_mv = 10 * args.limit * args.supply
    columns = math.ceil((die[2] - die[0]) / args.bin)
    rows = math.ceil((die[3] - die[1]) / args.bin)
    height = die[3] - die[1]

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("drop_map")
    outline = layout.layer(1, 0)
    partition = layout.layer(2, 0)
    macro = layout.layer(3, 0)
    marks = layout.layer(4, 0)
    text = layout.layer(5, 0)
    worst_mark = layout.layer(6, 0)
    generator = db.TextGenerator.default_generator()
    magnification = TEXT_UM / generator.dheight()

    def label(string, x, y, size=1.0):
        region = generator.text(string, layout.dbu, magnification * size)
        cell.shapes(text).insert(region.moved(round(x / layout.dbu), round(y / layout.dbu)))

    images = []
    for index, (net, feed, drops) in enumerate(nets):
        # panels stand one above the other, the first on top
        base = -index * (height + PANEL_GAP_UM)
        worst_bin = {}
        for x, y, drop in drops:
            column = min(max(int((x - die[0]) / args.bin), 0), columns - 1)
            row = min(max(int((y - die[1]) / args.bin), 0), rows - 1)
            worst_bin[(column, row)] = max(drop, worst_bin.get((column, row), 0.0))
        red, green, blue = [], [], []
        for row in range(rows):
            for column in range(columns):
                value = worst_bin.get((column, row))
                rgb = EMPTY if value is None else colour(value / top)
                red.append(float(rgb[0]))
                green.append(float(rgb[1]))
                blue.append(float(rgb[2]))
        image = lay.Image(columns, rows, red, green, blue)
        image.matrix = db.Matrix3d(args.bin, 0, die[0] + columns * args.bin / 2,
                                   0, args.bin, base + die[1] + rows * args.bin / 2, 0, 0, 1)
        image.min_value = 0
        image.max_value = 255
        images.append(image)

        cell.shapes(outline).insert(db.DBox(die[0], base + die[1], die[2], base + die[3]))
        for name, (x1, y1, x2, y2) in regions.items():
            cell.shapes(partition).insert(db.DBox(x1, base + y1, x2, base + y2))
            label(name, x1 + 15, base + y2 - TEXT_UM - 15, 0.8)
        for x1, y1, x2, y2 in macros:
            cell.shapes(macro).insert(db.DBox(x1, base + y1, x2, base + y2))
        for x, y in taps.get(net, []):
            cell.shapes(marks).insert(db.DBox(x - 25, base + y - 25, x + 25, base + y + 25))

        peak = max(drops, key=lambda item: item[2])
        cell.shapes(worst_mark).insert(db.DBox(peak[0] - 45, base + peak[1] - 45, peak[0] + 45, base + peak[1] + 45))
        kind = "drop" if feed > 0 else "rise"
        label(f"{net} {kind} in millivolts at {args.scale:g} x peak power: worst {peak[2]:.2f} "
              f"({100 * peak[2] / (1000 * args.supply):.3f}%), limit {limit_mv:g} ({args.limit:g}%), "
              f"{args.solver} solution", die[0], base + die[3] + 40)

        # colour bar at the right of each panel
        steps = 64
        bar = lay.Image(1, steps, *[[float(colour((step + 0.5) / steps)[k]) for step in range(steps)]
                                    for k in range(3)])
        bar_x = die[2] + 60
        bar.matrix = db.Matrix3d(BAR_UM, 0, bar_x + BAR_UM / 2, 0, height / steps, base + die[1] + height / 2,
                                 0, 0, 1)
        bar.min_value = 0
        bar.max_value = 255
        images.append(bar)
        cell.shapes(outline).insert(db.DBox(bar_x, base + die[1], bar_x + BAR_UM, base + die[3]))
        for tick in range(0, int(top) + 1, max(1, int(top) // 6)):
            y = base + die[1] + height * tick / top
            cell.shapes(outline).insert(db.DBox(bar_x + BAR_UM, y - 2, bar_x + BAR_UM + 25, y + 2))
            label(f"{tick}", bar_x + BAR_UM + 35, y - TEXT_UM / 2, 0.8)

    bottom = -(len(nets) - 1) * (height + PANEL_GAP_UM) + die[1]
    label("grey: no cell pin. black squares: the net's taps. white frame: the worst pin. "
          "outlines: partitions and SRAMs.",
          die[0], bottom - TEXT_UM - 40, 0.8)

    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "false")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.add_missing_layers()
    styles = {1: (0x000000, 2, 1), 2: (0x000000, 3, 1), 3: (0x404040, 1, 1), 4: (0x000000, 1, 0),
              5: (0x000000, 1, 0), 6: (0xffffff, 3, 1)}
    entry = view.begin_layers()
    while not entry.at_end():
        properties = entry.current()
        frame, line, pattern = styles[properties.source_layer]
        properties.frame_color = frame
        properties.fill_color = frame
        properties.width = line
        properties.dither_pattern = pattern
        view.set_layer_properties(entry, properties)
        entry.next()
    for image in images:
        view.insert_image(image)
    view.max_hier()
    box = db.DBox(die[0] - 40, bottom - 2 * TEXT_UM - 80, die[2] + 420, die[3] + TEXT_UM + 80)
    view.zoom_box(box)
    view.save_image(args.out, args.width, round(args.width * box.height() / box.width()))
    print(f"drop_map: {args.dir}, worst {worst:.3f} mV at {args.scale:g} times, scale 0 to {top:g} mV -> {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
