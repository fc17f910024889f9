#!/usr/bin/env python3
"""Check a hand-off GDS or LEF abstract against the level that it stands for.

usage: check_handoff_views.py gds GDS CELL [--partition GDS CELL COUNT]
       check_handoff_views.py lef LEF --def ROUTED.def --supply-layer LAYER [--taps POWER_SOURCES.toml]

gds: the file has the one top cell CELL, and every cell placed in it holds
shapes or instances, so that no macro or partition stands there as an empty
abstract. With --partition, CELL places the partition COUNT times, and the
partition cell matches the partition's own GDS shape for shape on every layer,
and every cell under it holds at least the shapes that it has there.

lef: the macro is named as the DEF's design and is as large as its die; it
has a pin for every pin of the DEF, a power and a ground pin with shapes on
the supply layer, and an obstruction on every layer that the DEF's wiring
uses. With --taps, each feed point of the grid lies on a shape of its net's
pin.
"""

import argparse
import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


def read_gds(path):
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    return layout


def cell_contents(layout, name):
    """{cell name: ({(layer, datatype): set of shapes}, instances)} of the cell and every cell under it."""
    top = layout.cell(name)
    if top is None:
        raise CheckError(f"no cell {name}")
    contents = {}
    for index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(index)
        shapes = {}
        for layer in layout.layer_indexes():
            if not cell.shapes(layer).is_empty():
                info = layout.get_info(layer)
                shapes[(info.layer, info.datatype)] = [str(shape) for shape in cell.shapes(layer).each()]
        contents[cell.name] = (shapes, cell.child_instances())
    return contents


def same_cell(own, merged):
    """'same', 'more' where the merged cell holds every shape of its own and more, or None."""
    if own[1] != merged[1]:
        return None
    if own[0].keys() == merged[0].keys() and all(sorted(own[0][layer]) == sorted(merged[0][layer]) for layer in own[0]):
        return "same"
    if all(set(shapes) <= set(merged[0].get(layer, ())) for layer, shapes in own[0].items()):
        return "more"
    return None


def placements(layout, parent, child):
    counts = {}

    def count(index):
        if index not in counts:
            total = 0
            for instance in layout.cell(index).each_inst():
                size = instance.cell_inst.size()
                if instance.cell_index == child:
                    total += size
                else:
                    total += size * count(instance.cell_index)
            counts[index] = total
        return counts[index]

    return count(parent)


def check_gds(arguments):
    problems = []
    layout = read_gds(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.cell]:
        raise CheckError(f"{arguments.gds} has the top cells {tops}, not {arguments.cell} alone")
    top = layout.cell(arguments.cell)
    placed = {instance.cell.name for instance in top.each_inst()}
    empty = sorted(name for name in placed if layout.cell(name).is_empty())
    if empty:
        problems.append(f"cells placed in {arguments.cell} with nothing in them: {', '.join(empty[:10])}")
    print(f"gds: {arguments.gds} top cell {arguments.cell}, {len(placed)} cells placed in it")

    if arguments.partition:
        source, name, expected = arguments.partition
        partition = layout.cell(name)
        if partition is None:
            raise CheckError(f"{arguments.gds} has no cell {name}")
        found = placements(layout, top.cell_index(), partition.cell_index())
        if found != int(expected):
            problems.append(f"{arguments.cell} places {name} {found} times, not {expected}")
        own = cell_contents(read_gds(source), name)
        merged = cell_contents(layout, name)
        more = []
        for cell in sorted(set(own) | set(merged)):
            if cell not in merged:
                problems.append(f"{name}'s cell {cell} is missing from {arguments.gds}")
            elif cell not in own:
                problems.append(f"{cell} stands under {name} in {arguments.gds} but not in {source}")
            else:
                match = same_cell(own[cell], merged[cell])
                if match is None or (match == "more" and cell == name):
                    problems.append(f"{cell} differs between {source} and {arguments.gds}")
                elif match == "more":
                    more.append(cell)
        print(f"gds: {name} placed {found} times, {len(merged)} cells under it against {len(own)} in {source}")
        # The merge joins the cells of one name from every GDS that it reads into
        # one, so a library cell that the top uses too can hold its shapes twice,
        # or the shapes of another version of that cell beside its own.
        if more:
            print(f"gds: {len(more)} library cells under {name} hold more than their shapes in {source},"
                  f" such as {more[0]}")
    return problems


def lef_macro(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    if len(macros) != 1:
        raise CheckError(f"{path} holds {len(macros)} macros")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if size is None:
        raise CheckError(f"{path} gives no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        body = match.group(2)
        use = re.search(r"USE (\w+) ;", body)
        rectangles = {}
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                rectangles.setdefault(layer, []).append(tuple(float(word) for word in words[1:5]))
        pins[match.group(1)] = (use.group(1) if use else "SIGNAL", rectangles)
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    blocked = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    return macros[0], (float(size.group(1)), float(size.group(2))), pins, blocked


def def_layout(path):
    design = None
    units = None
    die = None
    pins = set()
    wired = set()
    section = None
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("PINS", "NETS", "SPECIALNETS") and len(words) == 3:
                    section = words[0]
                elif words[0] == "END" and len(words) == 2 and words[1] == section:
                    section = None
                elif section == "PINS" and words[0] == "-":
                    pins.add(words[1])
                elif section in ("NETS", "SPECIALNETS"):
                    wired.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\w+)", line))
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    if None in (design, units, die) or not pins or not wired:
        raise CheckError(f"{path}: no design, units, die area, pins or wiring found")
    size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    return design, size, pins, wired


def check_taps(path, pins):
    """Every feed point of the supply grid lies on a pin shape of its net."""
    import tomllib

    try:
        sources = tomllib.loads(Path(path).read_text())["power"]["sources"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"no power sources in {path}: {error}")
    problems = []
    count = 0
    for net, points in sources.items():
        for layer, x, y in points:
            count += 1
            shapes = pins.get(net, ("", {}))[1].get(layer, [])
            if not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in shapes):
                problems.append(f"the {net} tap at ({x}, {y}) on {layer} is on no {net} pin shape")
    if not count:
        problems.append(f"{path} gives no tap")
    print(f"lef: {count} taps of {path} checked against the supply pins")
    return problems


def check_lef(arguments):
    problems = []
    macro, size, pins, blocked = lef_macro(arguments.lef)
    design, die, def_pins, wired = def_layout(arguments.def_file)
    if macro != design:
        problems.append(f"the macro is {macro}, the DEF's design {design}")
    if any(abs(a - b) > 0.001 for a, b in zip(size, die)):
        problems.append(f"the macro is {size[0]} x {size[1]} um, the die {die[0]} x {die[1]} um")
    missing = sorted(def_pins - set(pins))
    if missing:
        problems.append(f"{len(missing)} pins of the DEF have no LEF pin, first {missing[0]}")
    extra = sorted(set(pins) - def_pins)
    if extra:
        problems.append(f"{len(extra)} LEF pins are not in the DEF, first {extra[0]}")
    for use in ("POWER", "GROUND"):
        supply = [name for name, (kind, rectangles) in pins.items()
                  if kind == use and rectangles.get(arguments.supply_layer)]
        if not supply:
            problems.append(f"no {use} pin with shapes on {arguments.supply_layer}")
    if arguments.taps:
        problems += check_taps(arguments.taps, pins)
    unblocked = sorted(wired - blocked)
    if unblocked:
        problems.append(f"the DEF wires {', '.join(unblocked)} without an obstruction in the LEF")
    print(f"lef: {macro} {size[0]} x {size[1]} um, {len(pins)} pins, "
          f"obstructions on {', '.join(sorted(blocked))}; the DEF wires {', '.join(sorted(wired))}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    kinds = parser.add_subparsers(dest="kind", required=True)
    gds = kinds.add_parser("gds")
    gds.add_argument("gds")
    gds.add_argument("cell")
    gds.add_argument("--partition", nargs=3, metavar=("GDS", "CELL", "COUNT"))
    lef = kinds.add_parser("lef")
    lef.add_argument("lef")
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--supply-layer", required=True)
    lef.add_argument("--taps")
    arguments = parser.parse_args()

    try:
        problems = check_gds(arguments) if arguments.kind == "gds" else check_lef(arguments)
    except CheckError as error:
        problems = [str(error)]
    for problem in problems:
        print(f"{arguments.kind}: {problem}")
    print(f"{arguments.kind}: {'FAIL' if problems else 'pass'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
