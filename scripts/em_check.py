#!/usr/bin/env python3
"""usage: em_check.py IR_DIR --def ROUTED.def --tech-lef TECH.lef [--macro-lef LEF ...] [--net NET ...]
                   [--cut-reading cut|both]"""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN_UM = 20.0
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class CheckError(Exception):
    pass


BLOCKS = {"LAYER", "VIA", "VIARULE", "MACRO", "PIN", "PORT", "OBS", "SITE", "UNITS",
          "PROPERTYDEFINITIONS", "NONDEFAULTRULE", "SPACING", "END"}


def lef_statements(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")

    # block openers and END lines carry no semicolon, so they are taken a line at a time
    pending = []
    for line in lines:
        tokens = line.split("#", 1)[0].replace(";", " ; ").split()
        if not tokens:
            continue
        if not pending and tokens[0].upper() in BLOCKS and ";" not in tokens and len(tokens) <= 3:
            yield tokens
            continue
        for token in tokens:
            if token == ";":
                if pending:
                    yield pending
                pending = []
            else:
                pending.append(token)
    if pending:
        raise CheckError(f"{path}: statement without its semicolon at the end")


def number(token, where):
    try:
        return float(token)
    except ValueError:
        raise CheckError(f"{where}: '{token}' is not a number")


def table_lookup(keys, values, key):
    below = [value for limit_key, value in zip(keys, values) if limit_key <= key]
    above = [value for limit_key, value in zip(keys, values) if limit_key >= key]
    # between two entries the lower limit is taken
    return min(([below[-1]] if below else []) + ([above[0]] if above else []))


def read_tech_lef(path):
    layers = {}
    order = []
    vias = {}
    current = None
    via = None
    skip = None
    pending_keys = None
    for tokens in lef_statements(path):
        head = tokens[0]

        # blocks of no interest
        if skip is not None:
            if tokens == ["END", skip]:
                skip = None
            continue

        # layers
        if current is not None:
            where = f"{path}: {current['name']}"
            if tokens == ["END", current["name"]]:
                layers[current["name"]] = current
                order.append(current["name"])
                current = None
            elif head == "TYPE":
                current["type"] = tokens[1]
            elif tokens[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                if len(tokens) == 3:
                    current["limit"] = number(tokens[2], where)
                elif tokens[2] in ("WIDTH", "CUTAREA"):
                    pending_keys = [number(t, where) for t in tokens[3:]]
                else:
                    raise CheckError(f"{where}: cannot parse '{' '.join(tokens)}'")
            elif head == "TABLEENTRIES" and pending_keys is not None:
                current["keys"] = pending_keys
                current["values"] = [number(t, where) for t in tokens[1:]]
                if len(current["values"]) != len(pending_keys):
                    raise CheckError(f"{where}: {len(current['values'])} table entries for {len(pending_keys)} keys")
                pending_keys = None
            continue

        # fixed vias
        if via is not None:
            if tokens == ["END", via["name"]]:
                vias[via["name"]] = via
                via = None
            elif head == "LAYER":
                via["layer"] = tokens[1]
            elif head == "RECT":
                values = tokens[3:] if tokens[1] == "MASK" else tokens[1:]
                via["rects"].append((via["layer"], [number(t, f"{path}: VIA {via['name']}") for t in values[:4]]))
            elif head in ("POLYGON", "VIARULE", "CUTSIZE"):
                via["unread"] = head
            continue

        if head == "LAYER":
            current = {"name": tokens[1], "type": None, "limit": None, "keys": None, "values": None}
        elif head.upper() == "VIA":
            via = {"name": tokens[1], "layer": None, "rects": [], "unread": None}
        elif head.upper() == "VIARULE" or head in ("SITE", "NONDEFAULTRULE", "MACRO"):
            skip = tokens[1]
        elif head in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            skip = head

    for via in vias.values():
        via["pads"] = [(layer, box) for layer, box in via["rects"] if layers.get(layer, {}).get("type") == "ROUTING"]
        cuts = [(layer, box) for layer, box in via["rects"] if layers.get(layer, {}).get("type") == "CUT"]
        cut_layers = {layer for layer, box in cuts}
        via["cut_layer"] = cut_layers.pop() if len(cut_layers) == 1 else None
        via["cuts"] = [box for layer, box in cuts]
        if via["unread"]:
            via["problem"] = f"its {via['unread']} form is not read"
        elif not cuts:
            via["problem"] = "no cut shape"
        elif via["cut_layer"] is None:
            via["problem"] = f"cut shapes on {len(cut_layers)} layers"
        else:
            via["problem"] = None
    return layers, order, vias


def read_macro_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        block = None
        for tokens in lef_statements(path):
            head = tokens[0]
            if head == "MACRO":
                macro = {"name": tokens[1], "size": None, "class": None, "pins": defaultdict(list)}
                macros[tokens[1]] = macro
            elif macro is None:
                continue
            elif head == "CLASS" and pin is None:
                macro["class"] = tokens[1]
            elif head == "SIZE":
                macro["size"] = (number(tokens[1], path), number(tokens[3], path))
            elif head == "PIN":
                pin = tokens[1]
            elif head in ("PORT", "OBS"):
                block = head
            elif tokens == ["END"]:
                block = None
            elif head == "END" and tokens[1:] == [pin]:
                pin = None
            elif head == "END" and tokens[1:] == [macro["name"]]:
                macro = None
            elif block == "PORT" and head == "LAYER":
                layer = tokens[1]
            elif block == "PORT" and head == "RECT":
                values = tokens[3:] if tokens[1] == "MASK" else tokens[1:]
                box = [number(t, f"{path}: {macro['name']} {pin}") for t in values[:4]]
                macro["pins"][pin].append((layer, box))
    for name, macro in macros.items():
        if macro["size"] is None:
            raise CheckError(f"macro {name} has no SIZE")
    return macros


def def_sections(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    sections = {}
    for name in ("VIAS", "COMPONENTS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        sections[name] = match.group(1) if match else ""
    if not sections["SPECIALNETS"]:
        raise CheckError(f"{path}: no SPECIALNETS section")
    return int(units.group(1)), sections


def def_vias(section, layers, lef_vias, units):
    vias = {}
    for name, via in lef_vias.items():
        if via["problem"]:
            vias[name] = {"problem": f"via {name} of the technology LEF: {via['problem']}, so its cut area is unknown"}
            continue
        boxes = [[v * units for v in box] for box in via["cuts"]]
        pads = [(layer, [v * units for v in box]) for layer, box in via["pads"]]
        vias[name] = {"cut_layer": via["cut_layer"], "cuts": len(boxes), "box": bounding(boxes), "pads": pads,
                      "area": sum(box_area(box) for box in via["cuts"]), "problem": None}
    for statement in section.split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise CheckError(f"VIAS: cannot parse '{' '.join(tokens[:6])}'")
        name = tokens[1]
        fields = " ".join(tokens[2:])
        if "+ VIARULE" in fields:
            size = re.search(r"\+ CUTSIZE (\d+) (\d+)", fields)
            stack = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", fields)
            spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", fields)
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", fields)
            origin = re.search(r"\+ ORIGIN (-?\d+) (-?\d+)", fields)
            if not size:
                raise CheckError(f"VIAS {name}: no CUTSIZE, so its cut area is unknown")
            if not (stack and spacing):
                raise CheckError(f"VIAS {name}: cannot parse '{fields}'")
            if "+ PATTERN" in fields:
                raise CheckError(f"VIAS {name}: cut patterns are not read")
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            width = columns * int(size.group(1)) + (columns - 1) * int(spacing.group(1))
            height = rows * int(size.group(2)) + (rows - 1) * int(spacing.group(2))
            dx, dy = (int(origin.group(1)), int(origin.group(2))) if origin else (0, 0)
            box = [dx - width / 2, dy - height / 2, dx + width / 2, dy + height / 2]
            # the landing pads: the cut array grown by each layer's enclosure, moved by its offset
            enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", fields)
            offset = re.search(r"\+ OFFSET (-?\d+) (-?\d+) (-?\d+) (-?\d+)", fields)
            if not enclosure:
                raise CheckError(f"VIAS {name}: no ENCLOSURE in '{fields}'")
            grow = [int(v) for v in enclosure.groups()]
            shift = [int(v) for v in offset.groups()] if offset else [0, 0, 0, 0]
            pads = []
            for index, layer in ((0, stack.group(1)), (1, stack.group(3))):
                gx, gy = grow[2 * index], grow[2 * index + 1]
                sx, sy = shift[2 * index], shift[2 * index + 1]
                pads.append((layer, [box[0] - gx + sx, box[1] - gy + sy, box[2] + gx + sx, box[3] + gy + sy]))
            cut_area = int(size.group(1)) * int(size.group(2)) / units ** 2
            vias[name] = {"cut_layer": stack.group(2), "cuts": rows * columns, "box": box, "pads": pads,
                          "area": rows * columns * cut_area, "problem": None}
        else:
            cuts = []
            for layer, points in re.findall(r"\+ RECT (\S+)\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*){2})", fields):
                if layers.get(layer, {}).get("type") == "CUT":
                    values = [int(v) for v in re.findall(r"-?\d+", points)]
                    cuts.append((layer, values))
            if "+ POLYGON" in fields or not cuts or len({layer for layer, box in cuts}) != 1:
                raise CheckError(f"VIAS {name}: cannot find its cut shapes, so its cut area is unknown")
            pads = []
            for layer, points in re.findall(r"\+ RECT (\S+)\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*){2})", fields):
                if layers.get(layer, {}).get("type") == "ROUTING":
                    pads.append((layer, bounding([[int(v) for v in re.findall(r"-?\d+", points)]])))
            vias[name] = {"cut_layer": cuts[0][0], "cuts": len(cuts), "box": bounding([box for layer, box in cuts]),
                          "pads": pads, "area": sum(box_area(box) for layer, box in cuts) / units ** 2,
                          "problem": None}
    return vias


def box_area(box):
    return abs(box[2] - box[0]) * abs(box[3] - box[1])


def bounding(boxes):
    return [min(min(b[0], b[2]) for b in boxes), min(min(b[1], b[3]) for b in boxes),
            max(max(b[0], b[2]) for b in boxes), max(max(b[1], b[3]) for b in boxes)]


def place_box(box, x, y, orientation, size):
    width, height = size
    x1, y1, x2, y2 = box
    corners = []
    for px, py in ((x1, y1), (x2, y2)):
        corners.append({
            "N": (px, py), "S": (width - px, height - py),
            "FN": (width - px, py), "FS": (px, height - py),
            "W": (height - py, px), "E": (py, width - px),
            "FW": (height - py, width - px), "FE": (py, px),
        }[orientation])
    (ax, ay), (bx, by) = corners
    return [x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)]


def def_components(section, macros, units):
    placed = []
    for statement in section.split(";"):
        tokens = statement.split()
        if len(tokens) < 3 or tokens[0] != "-" or tokens[2] not in macros:
            continue
        match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match or match.group(3) not in ORIENTATIONS:
            raise CheckError(f"COMPONENTS {tokens[1]}: no placement")
        placed.append((tokens[1], tokens[2], int(match.group(1)), int(match.group(2)), match.group(3)))
    return placed


def def_net(section, net):
    for statement in section.split(";"):
        tokens = statement.split()
        if len(tokens) >= 2 and tokens[0] == "-" and tokens[1] == net:
            return tokens
    raise CheckError(f"SPECIALNETS: no net {net}")


def coordinate(token, previous, where):
    if token == "*":
        if previous is None:
            raise CheckError(f"{where}: '*' with no point before it")
        return previous
    try:
        return int(token)
    except ValueError:
        raise CheckError(f"{where}: '{token}' is not a coordinate")


def parse_net(tokens, via_defs):
    net = tokens[1]
    where = f"SPECIALNETS {net}"
    connections = set()
    shapes = []
    via_places = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        connections.add((tokens[index + 1], tokens[index + 2]))
        index += 4
    layer = None
    width = 0
    point = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                step = 3 if keyword == "SHIELD" else 2
                layer, width, point = tokens[index + step], int(tokens[index + step + 1]), None
                index += step + 2
            elif keyword in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "VOLTAGE"):
                index += 3
            elif keyword == "RECT":
                values = [int(t) for t in tokens[index + 3:index + 11] if t not in ("(", ")")]
                if len(values) != 4:
                    raise CheckError(f"{where}: cannot parse '+ RECT'")
                shapes.append((tokens[index + 2], bounding([values]), 0))
                index += 11
            else:
                raise CheckError(f"{where}: cannot parse '+ {keyword}'")
        elif token == "NEW":
            layer, width, point = tokens[index + 1], int(tokens[index + 2]), None
            index += 3
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3):
                raise CheckError(f"{where}: cannot parse point '{' '.join(values)}'")
            x = coordinate(values[0], point[0] if point else None, where)
            y = coordinate(values[1], point[1] if point else None, where)
            if point is not None and width > 0:
                if point[0] != x and point[1] != y:
                    raise CheckError(f"{where}: diagonal wire on {layer}")
                half = width / 2
                box = [min(point[0], x) - half, min(point[1], y) - half, max(point[0], x) + half, max(point[1], y) + half]
                shapes.append((layer, box, width))
            point = (x, y)
            index = end + 1
        elif token in via_defs:
            if point is None:
                raise CheckError(f"{where}: via {token} with no point")
            columns, rows, step_x, step_y = 1, 1, 0, 0
            if index + 1 < len(tokens) and tokens[index + 1] == "DO":
                columns, rows = int(tokens[index + 2]), int(tokens[index + 4])
                step_x, step_y = int(tokens[index + 6]), int(tokens[index + 7])
                index += 7
            for column in range(columns):
                for row in range(rows):
                    via_places.append((token, point[0] + column * step_x, point[1] + row * step_y))
            index += 1
        else:
            raise CheckError(f"{where}: cannot parse '{token}'")
    return connections, shapes, via_places


class Index:
    def __init__(self, units):
        self.size = BIN_UM * units
        self.bins = defaultdict(list)

    def add(self, key, box, item):
        for bx in range(int(box[0] // self.size), int(box[2] // self.size) + 1):
            for by in range(int(box[1] // self.size), int(box[3] // self.size) + 1):
                self.bins[(key, bx, by)].append(item)

    def near(self, key, x, y):
        return self.bins.get((key, int(x // self.size), int(y // self.size)), [])

    def within(self, key, box):
        columns = range(int(box[0] // self.size), int(box[2] // self.size) + 1)
        rows = range(int(box[1] // self.size), int(box[3] // self.size) + 1)
        if len(columns) * len(rows) > 400:
            raise CheckError(f"a crossing of {len(columns) * len(rows)} bins on {key} is too large to search")
        for bx in columns:
            for by in rows:
                yield from self.bins.get((key, bx, by), [])


def inside(box, x, y, slack=1):
    return box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack


def read_currents(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    rows = []
    errors = []
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            raise CheckError(f"{path}: unexpected header {header}")
        for line, row in enumerate(reader, start=2):
            try:
                if len(row) != 7:
                    raise ValueError
                values = [float(row[i]) for i in (1, 2, 4, 5, 6)]
                if not all(math.isfinite(v) for v in values) or not row[0] or not row[3]:
                    raise ValueError
            except ValueError:
                errors.append(f"{path}:{line}: cannot parse '{','.join(row)}'")
                continue
            rows.append((row[0], values[0], values[1], row[3], values[2], values[3], values[4], line))
    if not rows and not errors:
        errors.append(f"{path}: no elements")
    return rows, errors


def check_net(net, current_file, layers, order, def_data, macros, units, scale, bar):
    tokens = def_net(def_data["SPECIALNETS"], net)
    connections, shapes, via_places = parse_net(tokens, def_data["via_defs"])

    # wires and pins of the net
    wires = Index(units)
    cells = Index(units)
    for layer, box, width in shapes:
        wires.add(layer, box, (box, width, "DEF"))
    for instance, master, x, y, orientation in def_data["components"]:
        macro = macros[master]
        for pin, rects in macro["pins"].items():
            if ("*", pin) not in connections and (instance, pin) not in connections:
                continue
            for layer, box in rects:
                placed = place_box([v * units for v in box], x, y, orientation, [v * units for v in macro["size"]])
                if macro["class"] == "BLOCK":
                    wires.add(layer, placed, (placed, 0, f"{master} {pin}"))
                else:
                    cells.add(layer, placed, (placed, (instance, pin)))

    # vias of the net, and their landing pads, which carry current like any wire of the net
    vias = Index(units)
    for serial, (name, x, y) in enumerate(via_places):
        via = def_data["via_defs"][name]
        if via["problem"]:
            raise CheckError(f"SPECIALNETS {net}: {via['problem']}")
        box = [x + via["box"][0], y + via["box"][1], x + via["box"][2], y + via["box"][3]]
        vias.add(via["cut_layer"], box, (serial, box, x, y, via["cuts"], via["area"], name))
        for layer, pad in via["pads"]:
            placed = [x + pad[0], y + pad[1], x + pad[2], y + pad[3]]
            wires.add(layer, placed, (placed, 0, f"via {name}"))

    rows, errors = read_currents(current_file)
    position = {name: i for i, name in enumerate(order)}
    worst = {}
    over = []
    cell_segments = 0
    crossed = 0
    regional = {}
    via_current = defaultdict(float)
    resistors = defaultdict(int)
    via_info = {}
    for layer0, x0, y0, layer1, x1, y1, amps, line in rows:
        where = f"{current_file}:{line}"
        if layer0 not in layers or layer1 not in layers:
            errors.append(f"{where}: layer {layer0 if layer0 not in layers else layer1} is not in the technology LEF")
            continue
        ax, ay, bx, by = (round(v * units) for v in (x0, y0, x1, y1))

        if layer0 == layer1:
            found = []
            for box, width, source in wires.near(layer0, (ax + bx) / 2, (ay + by) / 2):
                if inside(box, ax, ay) and inside(box, bx, by):
                    if width == 0:
                        width = (box[3] - box[1]) if ay == by and ax != bx else (box[2] - box[0])
                        if ax == bx and ay == by:
                            width = min(box[2] - box[0], box[3] - box[1])
                    found.append((width, source))
            if not found:
                # the solver meshes the cells' own supply pins with the rails, often diagonally, and that
                # metal is the library's, so it is counted and left out
                in_cell = [any(inside(item[0], px, py) for item in cells.near(layer0, px, py))
                           for px, py in ((ax, ay), (bx, by))]
                in_wire = [any(inside(item[0], px, py) for item in wires.near(layer0, px, py))
                           for px, py in ((ax, ay), (bx, by))]
                if any(in_cell) and all(c or w for c, w in zip(in_cell, in_wire)):
                    cell_segments += 1
                    continue
                errors.append(f"{where}: no {layer0} shape of {net} holds the segment ({x0}, {y0}) to ({x1}, {y1})")
                continue
            # overlapping shapes: the narrowest is taken, which can only overstate the density
            width = min(found)[0] / units
            judge(layers[layer0], layer0, abs(amps), width, f"({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})",
                  scale, bar, worst, over, errors, where, ((x0 + x1) / 2, (y0 + y1) / 2), regional)
            continue

        low, high = sorted((layer0, layer1), key=lambda name: position[name])
        between = order[position[low] + 1:position[high]]
        if len(between) != 1 or layers[between[0]]["type"] != "CUT":
            errors.append(f"{where}: {layer0} and {layer1} are not joined by one cut layer")
            continue
        cut_layer = between[0]
        match = None
        for px, py in ((bx, by), (ax, ay)):
            candidates = [item for item in vias.near(cut_layer, px, py) if inside(item[1], px, py)]
            exact = [item for item in candidates if item[2] == px and item[3] == py]
            if exact or candidates:
                match = min(exact or candidates, key=lambda item: item[4])
                break
        if match is None:
            # the solver can put a via's nodes on the nearest grid node of each layer, off its cuts: the
            # array then stands where the wire that holds the lower node crosses the wire that holds the
            # upper one
            first = [item[0] for item in wires.near(layer0, ax, ay) if inside(item[0], ax, ay)]
            second = [item[0] for item in wires.near(layer1, bx, by) if inside(item[0], bx, by)]
            crossing = []
            for one in first:
                for two in second:
                    box = [max(one[0], two[0]), max(one[1], two[1]), min(one[2], two[2]), min(one[3], two[3])]
                    if box[0] <= box[2] and box[1] <= box[3]:
                        crossing.append(box)
            found = {}
            for box in crossing:
                for item in vias.within(cut_layer, box):
                    via_box = item[1]
                    if via_box[0] <= box[2] and box[0] <= via_box[2] and via_box[1] <= box[3] and box[1] <= via_box[3]:
                        distance = min(math.hypot(max(via_box[0] - px, 0, px - via_box[2]),
                                                  max(via_box[1] - py, 0, py - via_box[3]))
                                       for px, py in ((ax, ay), (bx, by)))
                        found[item[0]] = (distance, item)
            if found:
                match = min(found.values(), key=lambda entry: entry[0])[1]
                crossed += 1
        if match is None:
            errors.append(f"{where}: no {cut_layer} via of {net} at ({x0}, {y0}) or ({x1}, {y1})")
            continue
        # a via array that the solver splits into several resistors is judged on their sum
        via_current[match[0]] += abs(amps)
        resistors[match[0]] += 1
        via_info[match[0]] = (cut_layer, match[4], f"({match[2] / units:.3f}, {match[3] / units:.3f})", where,
                              (match[2] / units, match[3] / units), match[5], match[6])

    shared = sum(1 for key in via_current if resistors[key] > 1)
    via_rows = []
    for key, amps in via_current.items():
        cut_layer, cuts, place, where, point, area, name = via_info[key]
        judged = judge(layers[cut_layer], cut_layer, amps, cuts, place, scale, bar, worst, over, errors, where, point,
                       regional, area)
        if judged:
            via_rows.append((cut_layer, point, name, cuts, area, resistors[key], scale * amps * 1000.0) + judged)
    return worst, over, errors, (cell_segments, shared, crossed), regional, via_rows


# named regions (x1, y1, x2, y2 in um) whose worst elements are reported apart, with those outside
# every region; they change no verdict
REGIONS = {}
OUTSIDE = "outside"

# readings of a cut layer's DCCURRENTDENSITY
CUT = "per cut"
AREA = "per square micron of cut"


def judge(layer, name, amps, size, place, scale, bar, worst, over, errors, where, point=None, regional=None,
          area=None):
    if layer["limit"] is None and layer["values"] is None:
        errors.append(f"{where}: the technology LEF gives {name} no DCCURRENTDENSITY")
        return None
    area_record = None
    if layer["type"] == "ROUTING":
        if layer["values"] is not None:
            density = table_lookup(layer["keys"], layer["values"], size)
        else:
            density = layer["limit"]
        limit_ma = density * size
        unit = f"{size:.3f} um"
    else:
        if layer["values"] is not None:
            errors.append(f"{where}: {name} has a CUTAREA table, which is not read")
            return None
        if not area or area <= 0:
            errors.append(f"{where}: {name} via with no cut area")
            return None
        limit_ma = layer["limit"] * size
        unit = f"{size} cuts"

        # the LEF language's own reading: the figure is per square micron of cut
        area_limit_ma = layer["limit"] * area
        area_use = 100.0 * scale * amps * 1000.0 / area_limit_ma
        area_record = (area_use, scale * amps * 1000.0, area_limit_ma, f"{area:.4f} um2", place)
    if limit_ma <= 0:
        errors.append(f"{where}: {name} has no width")
        return None
    use = 100.0 * scale * amps * 1000.0 / limit_ma
    record = (use, scale * amps * 1000.0, limit_ma, unit, place)
    tally(worst.setdefault(name, [0, record, area_record]), record, area_record)
    if use >= bar:
        over.append((CUT, name) + record)
    if area_record and area_record[0] >= bar:
        over.append((AREA, name) + area_record)
    if point is not None and regional is not None and REGIONS:
        found = [region for region, (x1, y1, x2, y2) in REGIONS.items()
                 if x1 <= point[0] <= x2 and y1 <= point[1] <= y2]
        for region in found or [OUTSIDE]:
            tally(regional.setdefault((region, name), [0, record, area_record]), record, area_record)
    return use, area_record[0] if area_record else None


def tally(entry, record, area_record):
    entry[0] += 1
    if record[0] > entry[1][0]:
        entry[1] = record
    if area_record and area_record[0] > entry[2][0]:
        entry[2] = area_record


def write_figures(path, results, order):
    with open(path, "w") as out:
        out.write("net\tlayer\tregion\telements\tuse_pct\tma\tlimit_ma\tsize\tplace\t"
                  "area_use_pct\tarea_ma\tarea_limit_ma\tcut_area\tarea_place\n")
        for net, result in results.items():
            worst, regional = result[0], result[4]
            entries = [(("all", name), item) for name, item in worst.items()] + list(regional.items())
            for (region, name), (elements, (use, milliamps, limit_ma, size, place), area_record) in sorted(
                    entries, key=lambda entry: (order.index(entry[0][1]), entry[0][0])):
                out.write(f"{net}\t{name}\t{region}\t{elements}\t{use:.2f}\t{milliamps:.4f}\t{limit_ma:.3f}\t"
                          f"{size}\t{place}\t")
                if area_record:
                    area_use, area_ma, area_limit, area, area_place = area_record
                    out.write(f"{area_use:.2f}\t{area_ma:.4f}\t{area_limit:.4f}\t{area}\t{area_place}\n")
                else:
                    out.write("-\t-\t-\t-\t-\n")


def write_vias(path, results):
    with open(path, "w") as out:
        out.write("net\tlayer\tx\ty\tvia\tcuts\tcut_area\tresistors\tma\tuse_pct\tarea_use_pct\n")
        for net, result in results.items():
            for layer, (x, y), name, cuts, area, resistors, milliamps, use, area_use in sorted(
                    result[5], key=lambda row: -row[-1]):
                out.write(f"{net}\t{layer}\t{x:.3f}\t{y:.3f}\t{name}\t{cuts}\t{area:.4f}\t{resistors}\t"
                          f"{milliamps:.4f}\t{use:.2f}\t{area_use:.2f}\n")


def layer_line(net, name, item, suffix=""):
    elements, (use, milliamps, limit_ma, size, place), area_record = item
    line = f"{net:<5} {name:<10} {elements:>8} {use:>8.2f}% {milliamps:>9.4f} {limit_ma:>9.3f} {size:>10}"
    if area_record:
        area_use, area_ma, area_limit, area, area_place = area_record
        line += f" {area_use:>8.2f}% {area_ma:>9.4f} {area_limit:>9.4f} {area:>11}  {place}"
        if area_place != place:
            line += f", per area {area_place}"
    else:
        line += f" {'-':>9} {'-':>9} {'-':>9} {'-':>11}  {place}"
    return line + suffix


def main():
    parser = argparse.ArgumentParser(description="supply current density against the technology LEF")
    parser.add_argument("ir_dir")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--net", action="append", default=[])
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--bar", type=float, default=60.0, help="percent of the LEF limit")
    parser.add_argument("--cut-reading", choices=("cut", "both"), default="both",
                        help="judge a cut layer's limit per cut only (the per-area figure is then only reported), "
                             "or per cut and per square micron of cut")
    parser.add_argument("--region", action="append", default=[],
                        help="NAME=X1,Y1,X2,Y2 in um: report the worst element of each layer inside it as well")
    parser.add_argument("--figures", help="write the worst element of each net, layer and region to this file")
    parser.add_argument("--vias", help="write every via array with its current and both readings to this file")
    args = parser.parse_args()
    readings = (CUT, AREA) if args.cut_reading == "both" else (CUT,)

    errors = []
    results = {}
    for item in args.region:
        name, _, box = item.partition("=")
        try:
            values = [float(v) for v in box.split(",")]
            if len(values) != 4 or not name:
                raise ValueError
        except ValueError:
            errors.append(f"--region {item}: want NAME=X1,Y1,X2,Y2")
            continue
        if name in (OUTSIDE, "all"):
            errors.append(f"--region {item}: the name {name} is taken")
            continue
        REGIONS[name] = values
    try:
        layers, order, lef_vias = read_tech_lef(args.tech_lef)
        macros = read_macro_lefs(args.macro_lef)
        units, def_data = def_sections(args.def_file)
        def_data["via_defs"] = def_vias(def_data["VIAS"], layers, lef_vias, units)
        def_data["components"] = def_components(def_data["COMPONENTS"], macros, units)
        nets = args.net or sorted(path.name.split(".")[0] for path in Path(args.ir_dir).glob("*.current.csv"))
        if not nets:
            raise CheckError(f"{args.ir_dir}: no current files")
        for net in nets:
            current_file = Path(args.ir_dir) / f"{net}.current.csv"
            try:
                results[net] = check_net(net, current_file, layers, order, def_data, macros, units, args.scale, args.bar)
            except CheckError as error:
                errors.append(str(error))
    except CheckError as error:
        errors.append(str(error))

    print(f"em: {args.ir_dir} at {args.scale:g} times its currents, bar {args.bar:g}% of the LEF limit")
    print("em: segment widths from the DEF's special nets, its vias' landing pads and the macro LEFs' pins, "
          "via cuts and cut areas from the cut shapes of the DEF's and the technology LEF's vias")
    if args.cut_reading == "both":
        print(f"em: cut layers judged {CUT} and {AREA}")
    else:
        print(f"em: cut layers judged {CUT}; {AREA} reported, not judged")
    print(f"{'net':<5} {'layer':<10} {'elements':>8} {'worst use':>9} {'mA':>9} {'limit mA':>9} {'size':>10} "
          f"{'per area':>9} {'mA':>9} {'limit mA':>9} {'cut area':>11}  place")
    over = []
    for net, (worst, net_over, net_errors, (cell_segments, shared, crossed), regional, via_rows) in results.items():
        for name in sorted(worst, key=lambda n: order.index(n)):
            print(layer_line(net, name, worst[name]))
        print(f"{net:<5} {'cell pins':<10} {cell_segments:>8}  not judged (inside standard-cell supply pins)")
        print(f"{net:<5} vias found at the crossing of the wires that hold their nodes: {crossed}, "
              f"met by more than one resistor: {shared}")
        for region in list(REGIONS) + ([OUTSIDE] if REGIONS else []):
            for name in sorted((n for r, n in regional if r == region), key=lambda n: order.index(n)):
                print(layer_line(net, name, regional[(region, name)], f"  in {region}"))
        over += [(net,) + item for item in net_over]
        errors += net_errors

    judged = [item for item in over if item[1] in readings]
    reported = [item for item in over if item[1] not in readings]
    for net, reading, name, use, milliamps, limit_ma, size, place in sorted(judged, key=lambda item: -item[3])[:20]:
        print(f"over: {net} {name} {use:.2f}% {reading} ({milliamps:.4f} mA on {size}) at {place}")
    for net, reading, name, use, milliamps, limit_ma, size, place in sorted(reported, key=lambda item: -item[3])[:20]:
        print(f"above the bar, not judged: {net} {name} {use:.2f}% {reading} ({milliamps:.4f} mA on {size}) at {place}")
    for error in errors[:50]:
        print(f"error: {error}")
    if len(errors) > 50:
        print(f"error: {len(errors) - 50} more")

    if not errors and not any(result[0] for result in results.values()):
        errors.append(f"{args.ir_dir}: no element was judged")
    try:
        if args.figures:
            write_figures(args.figures, results, order)
        if args.vias:
            write_vias(args.vias, results)
    except OSError as error:
        errors.append(f"cannot write {error.filename}: {error.strerror}")

    # worst element under each reading; a wire counts under both
    worst_of = {}
    for net, result in results.items():
        for name, (elements, record, area_record) in result[0].items():
            for reading, figure in ((CUT, record), (AREA, area_record or record)):
                if figure[0] > worst_of.get(reading, (-1.0,))[0]:
                    worst_of[reading] = (figure[0], net, name)
    binding = max(readings, key=lambda reading: worst_of.get(reading, (-1.0,))[0])
    if len(readings) == 2 and worst_of.get(CUT) == worst_of.get(AREA):
        binding = f"{CUT} and {AREA} alike"
    if errors or judged:
        counts = ", ".join(f"{sum(1 for item in judged if item[1] == reading)} {reading}" for reading in readings)
        print(f"FAIL  em  {len(judged)} elements at or over {args.bar:g}% ({counts}), {len(errors)} errors; "
              f"reading {binding} binds")
        return 1
    use, net, name = worst_of[binding]
    line = f"PASS  em  worst {use:.2f}% of the LEF limit ({net} {name}); reading {binding} binds"
    if AREA not in readings:
        use, net, name = worst_of[AREA]
        line += f"; {AREA} {use:.2f}% ({net} {name}), not judged"
    print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
