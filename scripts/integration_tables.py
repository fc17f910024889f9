#!/usr/bin/env python3
"""Tables of the integration notes, read from the routed DEF and the sign-off and simulation outputs."""

import argparse
import csv
import json
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

VARIANT = os.environ.get("VARIANT", "compact")
TOP_DEF = f"build/cep_top/results/ihp-sg13g2/cep_top/{VARIANT}/6_final.def"
QUAD_DEF = f"build/cep_quad/results/ihp-sg13g2/cep_quad/{VARIANT}/6_final.def"
TOP_GDS = f"build/cep_top/results/ihp-sg13g2/cep_top/{VARIANT}/6_final.gds"
LAYER_PROPERTIES = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
TOP_SIGNOFF = "build/signoff/cep_top"
MERGED = "build/merged"
TOP_GRID = "build/em/cep_top"
SCAN = "build/sim/scan_final"
CONFIG = f"signoff/variant/cep_top.{VARIANT}.toml"
SECTIONS = ["outline", "pins", "budgets", "clocks", "taps", "scan", "edges"]
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ["func", "capture", "mbist", "shift"]
SHAPES = {"STRIPE": "strap", "RING": "ring", "FOLLOWPIN": "rail", "DRCFILL": "grid fill"}
SOLVERS = [("merged, P&R solver", "router"), ("merged, OpenROAD", "openroad")]
TOP_SOLVER = ("top alone, OpenROAD", "openroad")


class TableError(Exception):
    pass


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def um(value, units=1000):
    return f"{value / units:,.2f}"


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\s*$", text, re.S | re.M)
    if not match:
        raise TableError(f"no {name} section")
    return match.group(1)


# def reading

class Def:
    def __init__(self, path):
        self.path = path
        text = read_text(path)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise TableError(f"{path}: no UNITS")
        self.units = int(units.group(1))
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not die:
            raise TableError(f"{path}: no DIEAREA")
        self.die = tuple(int(value) for value in die.groups())
        rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)
        if not rows:
            raise TableError(f"{path}: no rows")
        heights = sorted({int(y) for x, y, count, step in rows})
        height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
        self.core = (min(int(x) for x, y, count, step in rows), heights[0],
                     max(int(x) + int(count) * int(step) for x, y, count, step in rows), heights[-1] + height)
        self.components = section(text, "COMPONENTS")
        self.pins = self.read_pins(section(text, "PINS"))
        self.special = section(text, "SPECIALNETS")
        self.nets = section(text, "NETS")

    def read_pins(self, text):
        pins = {}
        for block in re.split(r"^\s+- ", text, flags=re.M)[1:]:
            name = block.split()[0]
            if "+ SPECIAL" in block:
                continue
            direction = re.search(r"\+ DIRECTION (\S+)", block)
            shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block)
            if not (direction and shape and place):
                raise TableError(f"{self.path}: cannot read pin {name}")
            if place.group(3) != "N":
                raise TableError(f"{self.path}: pin {name} is turned {place.group(3)}")
            x, y = int(place.group(1)), int(place.group(2))
            box = [int(value) for value in shape.groups()[1:]]
            pins[name] = {"direction": direction.group(1), "layer": shape.group(1), "x": x, "y": y,
                          "box": (x + box[0], y + box[1], x + box[2], y + box[3])}
        return pins

    def edge(self, box):
        x1, y1, x2, y2 = self.die
        sides = [("south", box[1] <= y1), ("north", box[3] >= y2), ("west", box[0] <= x1), ("east", box[2] >= x2)]
        touching = [side for side, hit in sides if hit]
        if len(touching) != 1:
            raise TableError(f"{self.path}: a pin at {box} touches {touching or 'no edge'}")
        return touching[0]

    def placements(self, master):
        found = re.findall(rf"^\s+- (\S+) {master} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;",
                           self.components, re.M)
        return [(name.replace("\\", ""), int(x), int(y), orient) for name, x, y, orient in found]

    def special_wires(self):
        net = None
        for line in self.special.splitlines():
            head = re.match(r"\s+- (\S+) ", line)
            if head:
                net = head.group(1)
            wire = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
            if wire:
                layer, width, shape, x1, y1, x2, y2 = wire.groups()
                x1, y1, width = int(x1), int(y1), int(width)
                x2 = x1 if x2 == "*" else int(x2)
                y2 = y1 if y2 == "*" else int(y2)
                half = width // 2
                if y1 == y2:
                    box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                else:
                    box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                yield net, layer, shape, width, box


# interfaces

def interface(port, last_chain):
    patch = re.match(r"ev(\d)_", port)
    if patch:
        return f"patch stream {patch.group(1)}"
    scan = re.match(r"scan_(?:in|out)\[(\d+)\]$", port)
    if scan:
        chain = int(scan.group(1))
        if chain < 16:
            return f"scan, partition {chain // 4}"
        return "scan, ro_clk chain" if chain == last_chain else "scan, top clk chains"
    groups = {"clk": "core clock and reset", "rst_n": "core clock and reset",
              "ro_clk": "readout clock and reset", "ro_rst_n": "readout clock and reset",
              "scan_en": "test controls", "test_mode": "test controls"}
    if port in groups:
        return groups[port]
    if port.startswith("host_"):
        return "host stream"
    if re.match(r"ro_(valid|ready|data|last)(\[\d+\])?$", port):
        return "readout stream"
    if port.startswith("mbist_"):
        return "memory test"
    raise TableError(f"port {port} belongs to no interface")


def last_chain(ports):
    return max(int(match.group(1)) for port in ports for match in [re.match(r"scan_in\[(\d+)\]$", port)] if match)


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


# outline

def outline(top, quad):
    rows = []
    for name, design in (("cep_top", top), ("cep_quad", quad)):
        x1, y1, x2, y2 = design.die
        c1, d1, c2, d2 = design.core
        rows.append((name, f"{um(x2 - x1)} x {um(y2 - y1)}", f"{(x2 - x1) / (y2 - y1):.2f}",
                     f"{um(c2 - c1)} x {um(d2 - d1)}", f"{um(c1 - x1)}, {um(d1 - y1)}"))
    out = [table(("level", "die (um)", "aspect", "core (um)", "core origin (um)"), rows)]
    placed = [(name, f"{um(x)}, {um(y)}", orient) for name, x, y, orient in top.placements("cep_quad")]
    if len(placed) != 4:
        raise TableError(f"{top.path}: {len(placed)} cep_quad placements")
    out.append(table(("partition", "origin (um)", "orientation"), placed))
    sides = defaultdict(int)
    for pin in quad.pins.values():
        sides[(quad.edge(pin["box"]), pin["layer"])] += 1
    out.append(table(("cep_quad edge", "layer", "pins"), [(edge, layer, count) for (edge, layer), count in sorted(sides.items())]))
    return "\n\n".join(out)


# pins

def pins(top):
    chain = last_chain(top.pins)
    groups = defaultdict(list)
    for name, pin in top.pins.items():
        groups[interface(name, chain)].append((name, pin))
    rows = []
    for group, members in sorted(groups.items(), key=lambda item: min(pin["x"] for name, pin in item[1])
                                 + (0 if top.edge(item[1][0][1]["box"]) == "south" else 10 ** 9)):
        edges = {top.edge(pin["box"]) for name, pin in members}
        layers = {pin["layer"] for name, pin in members}
        if len(edges) != 1 or len(layers) != 1:
            raise TableError(f"{group}: pins on {sorted(edges)} and {sorted(layers)}")
        ports = sorted({base_name(name) for name, pin in members}, key=lambda port: min(
            pin["x"] for name, pin in members if base_name(name) == port))
        inputs = sum(1 for name, pin in members if pin["direction"] == "INPUT")
        outputs = sum(1 for name, pin in members if pin["direction"] == "OUTPUT")
        if inputs + outputs != len(members):
            raise TableError(f"{group}: a pin is neither input nor output")
        xs = [pin["x"] for name, pin in members]
        rows.append((group, len(members), inputs, outputs, edges.pop(), layers.pop(),
                     f"{um(min(xs))} to {um(max(xs))}", ", ".join(ports)))
    total = sum(row[1] for row in rows)
    rows.append(("all", total, sum(row[2] for row in rows), sum(row[3] for row in rows), "", "", "", ""))
    single = [(name, top.edge(pin["box"]), um(pin["x"])) for name, pin in sorted(top.pins.items(), key=lambda item: item[1]["x"])
              if name in ("clk", "rst_n", "ro_clk", "ro_rst_n", "scan_en", "test_mode", "mbist_mode", "mbist_start", "mbist_done")]
    sizes = {(um(pin["box"][2] - pin["box"][0]), um(pin["box"][3] - pin["box"][1])) for pin in top.pins.values()}
    note = f"pin shapes (um): {', '.join(f'{w} x {h}' for w, h in sorted(sizes))}"
    return "\n\n".join([table(("interface", "pins", "in", "out", "edge", "layer", "x (um)", "ports"), rows),
                        table(("port", "edge", "x (um)"), single), note])


# port budgets

def sdc_lines(path):
    lines = []
    for line in read_text(path).splitlines():
        fields = line.split("\t")
        if fields[0] == "sdc":
            lines.append(fields[1:])
    if not lines:
        raise TableError(f"{path}: no constraints")
    return lines


def budgets(top, signoff):
    chain = last_chain(top.pins)
    delays = defaultdict(lambda: defaultdict(set))
    held = defaultdict(dict)
    minimums = set()
    for mode in MODES:
        for fields in sdc_lines(Path(signoff) / "timing" / mode / CORNERS["slow"] / "sta.tsv"):
            if fields[0] == "set_case_analysis":
                held[fields[2].removeprefix("ports:")][mode] = fields[1]
            if fields[0] not in ("set_input_delay", "set_output_delay"):
                continue
            port = fields[-1].removeprefix("ports:")
            clock = fields[fields.index("-clock") + 1].removeprefix("clocks:")
            value = float(fields[1])
            if "-min" in fields:
                minimums.add(value)
                continue
            if "-max" not in fields:
                raise TableError(f"{mode}: cannot read {fields}")
            direction = "in" if fields[0] == "set_input_delay" else "out"
            delays[(interface(port, chain), direction)][mode].add((value, clock))
    if not delays:
        raise TableError("no port delays")

    def cell(values):
        return ", ".join(f"{value:g} ({clock})" for value, clock in sorted(values))

    merged = defaultdict(list)
    for (group, direction), modes in delays.items():
        functional = {cell(modes[mode]) for mode in MODES[:3]}
        if len(functional) != 1:
            raise TableError(f"{group}: the budgets differ between {', '.join(MODES[:3])}")
        key = (re.sub(r" \d$", "", group), direction, functional.pop(), cell(modes["shift"]))
        merged[key].append(group)
    rows = []
    for (family, direction, functional, shift), groups in sorted(merged.items(), key=lambda item: item[1][0]):
        numbers = sorted(group[-1] for group in groups if group[-1].isdigit())
        name = f"{family} {numbers[0]} to {numbers[-1]}" if len(numbers) > 1 else groups[0]
        rows.append((name, direction, functional, shift))
    cases = [(port, *(held[port].get(mode, "timed") for mode in MODES)) for port in sorted(held)]
    note = f"minimum delays, every port and mode: {', '.join(f'{value:g}' for value in sorted(minimums))} ns"
    return "\n\n".join([table(("interface", "dir", "func, capture, mbist (ns)", "shift (ns)"), rows),
                        table(("port", *MODES), cases), note])


# clocks

def clocks(signoff):
    report = json.loads(read_text(Path(signoff) / "report.json"))
    items = {item["name"]: item["text"] for item in report["checks"]["clocks"]["items"]}
    rows = []
    references = []
    for corner, name in CORNERS.items():
        sinks = defaultdict(list)
        reference = {}
        for line in read_text(Path(signoff) / "timing" / "func" / name / "sta.tsv").splitlines():
            fields = line.split("\t")
            if fields[0] == "sink":
                sinks[fields[1]].append(float(fields[3]))
            elif fields[0] == "reference":
                reference[fields[1]] = (fields[2], float(fields[3]))
        for clock in ("clk", "ro_clk"):
            mean = report["figures"].get(f"clock_arrival_{clock}_func_{name}_ns")
            text = items.get(f"port_skew/func/{name}/{clock}")
            if mean is None or text is None or not sinks[clock] or clock not in reference:
                raise TableError(f"{signoff}: no clock figures for {clock} at {name}")
            skew = re.match(r"([\d.]+) ns .*?; 0 of (\d+) port registers over", text)
            if not skew:
                raise TableError(f"cannot read '{text}'")
            rows.append((clock, corner, len(sinks[clock]), f"{mean:.3f}",
                         f"{min(sinks[clock]):.3f} to {max(sinks[clock]):.3f}", skew.group(2),
                         f"{float(skew.group(1)):.3f}"))
            references.append(f"{clock} {corner}: {reference[clock][0]} at {reference[clock][1]:.3f} ns")
    header = ("clock", "corner", "registers", "mean (ns)", "earliest to latest (ns)", "port registers", "port skew (ns)")
    return table(header, rows) + "\n\nreference registers: " + "; ".join(references)


# supply taps

def source_squares(config, design):
    with open(config, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    straps = defaultdict(list)
    for net, layer, shape, width, box in design.special_wires():
        if shape == "STRIPE" and box[0] <= design.die[0] and box[2] >= design.die[2]:
            straps[(net, layer)].append(box)
    squares = []
    for net in ("VDD", "VSS"):
        for layer, x_um, y_um in sources[net]:
            x, y = round(x_um * design.units), round(y_um * design.units)
            holding = [box for box in straps[(net, layer)] if box[1] <= y <= box[3]]
            if len(holding) != 1:
                raise TableError(f"{net} tap at {x_um}, {y_um}: {len(holding)} {layer} straps across the die hold it")
            box = holding[0]
            side = min(box[2] - box[0], box[3] - box[1])
            x1 = max(box[0], min(x - side // 2, box[2] - side))
            y1 = max(box[1], min(y - side // 2, box[3] - side))
            edge = "west" if x1 == design.die[0] else "east" if x1 + side == design.die[2] else None
            if edge is None:
                raise TableError(f"{net} tap at {x_um}, {y_um} is not at the west or east edge")
            squares.append({"net": net, "layer": layer, "edge": edge, "y": (box[1] + box[3]) / 2,
                            "width": box[3] - box[1], "square": (x1, y1, x1 + side, y1 + side)})
    return squares


def tap_currents(path, squares, net, units):
    # a feed point holds the highest (VDD) or lowest (VSS) voltage of its net, so every
    # resistor that leaves it carries current away from it (or towards it)
    mine = [tap for tap in squares if tap["net"] == net]
    totals = [0.0] * len(mine)
    tolerance = 1

    def holder(layer, x, y):
        for index, tap in enumerate(mine):
            x1, y1, x2, y2 = tap["square"]
            if layer == tap["layer"] and x1 - tolerance <= x <= x2 + tolerance and y1 - tolerance <= y <= y2 + tolerance:
                return index
        return None

    try:
        handle = open(path, newline="")
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    with handle:
        reader = csv.reader(handle)
        if next(reader, None) != ["Node0 Layer", "Node0 X location", "Node0 Y location",
                                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]:
            raise TableError(f"{path}: unexpected header")
        for row in reader:
            try:
                first = holder(row[0], round(float(row[1]) * units), round(float(row[2]) * units))
                second = holder(row[3], round(float(row[4]) * units), round(float(row[5]) * units))
                current = float(row[6])
            except (IndexError, ValueError):
                raise TableError(f"{path}: cannot parse {row}")
            if (first is None) != (second is None):
                totals[first if first is not None else second] += abs(current)
    return totals


def grid_power(folder):
    try:
        with open(Path(folder) / "powers.tsv", newline="") as handle:
            return sum(float(row["watts"]) for row in csv.DictReader(handle, delimiter="\t"))
    except (OSError, KeyError, ValueError) as error:
        raise TableError(f"cannot read {Path(folder) / 'powers.tsv'}: {error}")


def taps(top, config, merged, top_grid, supply):
    squares = source_squares(config, top)
    solutions = [(label, Path(merged) / solver, grid_power(merged)) for label, solver in SOLVERS]
    solutions.append((TOP_SOLVER[0], Path(top_grid) / TOP_SOLVER[1], grid_power(top_grid)))
    currents = {}
    checks = []
    for label, folder, watts in solutions:
        expected = watts / supply
        for net in ("VDD", "VSS"):
            values = tap_currents(folder / f"{net}.current.csv", squares, net, top.units)
            if abs(sum(values) - expected) > 0.01 * expected:
                raise TableError(f"{label}, {net}: the taps carry {sum(values) * 1e3:.2f} mA in all, "
                                 f"the cells draw {expected * 1e3:.2f} mA")
            checks.append(f"{label} {net} {sum(values) * 1e3:.2f} mA of {expected * 1e3:.2f}")
            for tap, value in zip([tap for tap in squares if tap["net"] == net], values):
                currents[(id(tap), label)] = value
    limit = 16.0
    rows = []
    for tap in squares:
        values = [currents[(id(tap), label)] * 1e3 for label, folder, watts in solutions]
        use = 1.25 * max(values) / (limit * tap["width"] / top.units) * 100
        rows.append((tap["net"], tap["edge"], um(tap["y"], top.units), um(tap["width"], top.units), tap["layer"],
                     *(f"{value:.2f}" for value in values), f"{use:.1f}"))
    header = ("net", "edge", "y (um)", "width (um)", "layer", *(f"{label} (mA)" for label, folder, watts in solutions),
              "1.25 x worst (% of limit)")
    return table(header, rows) + "\n\ntap sums: " + "; ".join(checks)


# scan chains

def scan(top, folder):
    report = read_text(Path(folder) / "cep_top" / "trace.txt").splitlines()
    log = read_text(Path(folder) / "cep_top" / "sim.log")
    if not re.search(r"^scan flush passed on \d+ chains$", log, re.M):
        raise TableError(f"{folder}: the top's scan flush did not pass")
    chains = []
    for line in report[1:]:
        fields = line.split()
        if not fields or not fields[0].isdigit():
            continue
        chain, traced, stitched, inverters, clock = fields[:5]
        if traced != stitched or int(inverters) % 2:
            raise TableError(f"chain {chain}: {line}")
        chains.append((int(chain), int(traced), clock, " ".join(fields[5:])))
    if not chains:
        raise TableError(f"{folder}: no chains traced")
    groups = []
    for chain, length, clock, through in chains:
        owner = through.split(".")[0] if through != "-" else "top"
        if groups and groups[-1]["owner"] == owner and groups[-1]["clock"] == clock and (
                owner != "top" or groups[-1]["lengths"][-1] == length):
            groups[-1]["chains"].append(chain)
            groups[-1]["lengths"].append(length)
        else:
            groups.append({"owner": owner, "clock": clock, "chains": [chain], "lengths": [length]})
    rows = []
    for group in groups:
        first, last = group["chains"][0], group["chains"][-1]
        xs = [top.pins[f"scan_{side}[{chain}]"]["x"] for chain in group["chains"] for side in ("in", "out")]
        edges = {top.edge(top.pins[f"scan_{side}[{chain}]"]["box"]) for chain in group["chains"] for side in ("in", "out")}
        lengths = group["lengths"]
        rows.append((f"{first}" if first == last else f"{first} to {last}", group["clock"], group["owner"],
                     ", ".join(str(length) for length in lengths) if len(set(lengths)) > 1 else f"{lengths[0]} each"
                     if len(lengths) > 1 else str(lengths[0]), "/".join(sorted(edges)), f"{um(min(xs))} to {um(max(xs))}"))
    cycles = re.findall(r"^(\S+): (\d+) shift cycles", log, re.M)
    note = "flush: " + ", ".join(f"{clock} {count} shift cycles" for clock, count in cycles)
    return table(("chains", "clock", "level", "flops", "edge", "x (um)"), rows) + "\n\n" + note


# metal at the edges

def edges(top):
    x1, y1, x2, y2 = top.die
    nearest = {}

    def note(edge, layer, distance, what):
        key = (edge, layer)
        if key not in nearest or distance < nearest[key][0]:
            nearest[key] = (distance, [what])
        elif distance == nearest[key][0] and what not in nearest[key][1]:
            nearest[key][1].append(what)

    def boxes(box, layer, what):
        note("south", layer, box[1] - y1, what)
        note("north", layer, y2 - box[3], what)
        note("west", layer, box[0] - x1, what)
        note("east", layer, x2 - box[2], what)

    for net, layer, shape, width, box in top.special_wires():
        boxes(box, layer, f"{net} {SHAPES.get(shape, shape.lower())}")
    for line in top.nets.splitlines():
        for layer, points in re.findall(r"(?:ROUTED|NEW) (\S+) ((?:\( [-\d*]+ [-\d*]+ (?:[-\d]+ )?\) ?)+)", line):
            x = y = None
            for px, py in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                boxes((x, y, x, y), layer, "signal wire centre line")
    margin = (top.core[0] - x1, top.core[1] - y1, x2 - top.core[2], y2 - top.core[3])
    limits = {"west": margin[0], "south": margin[1], "east": margin[2], "north": margin[3]}
    rows = [(edge, layer, um(distance), ", ".join(what)) for (edge, layer), (distance, what) in
            sorted(nearest.items(), key=lambda item: (item[0][0], item[1][0])) if distance < limits[edge]]
    note_line = "core margins (um): " + ", ".join(f"{edge} {um(value)}" for edge, value in limits.items())
    return table(("edge", "layer", "nearest (um)", "what"), rows) + "\n\n" + note_line


# metal fill in the gds

def fill(gds, properties):
    try:
        import klayout.db as kdb
    except ImportError:
        raise TableError("the fill section needs the klayout module (run it with $PYTHON_EXE)")
    names = {}
    for block in re.findall(r"<properties>(.*?)</properties>", read_text(properties), re.S):
        name = re.search(r"<name>(\S+?)\.filler</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)</source>", block)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    if not names:
        raise TableError(f"{properties}: no fill layers")
    layout = kdb.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        raise TableError(f"cannot read {gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise TableError(f"{gds}: {len(tops)} top cells")
    rows = []
    for (layer, datatype), name in sorted(names.items()):
        index = layout.find_layer(layer, datatype)
        count = 0
        if index is not None:
            shapes = tops[0].begin_shapes_rec(index)
            while not shapes.at_end():
                count += 1
                shapes.next()
        rows.append((name, f"{layer}/{datatype}", count))
    return table(("layer", "fill layer", "shapes"), rows) + f"\n\ntop cell {tops[0].name}, {layout.cells()} cells"


def main():
    parser = argparse.ArgumentParser(description="tables of the integration notes")
    # fill reads the whole gds with klayout, which takes minutes, so it runs only when named
    parser.add_argument("--section", action="append", choices=SECTIONS + ["fill"])
    parser.add_argument("--top-def", default=TOP_DEF)
    parser.add_argument("--quad-def", default=QUAD_DEF)
    parser.add_argument("--signoff", default=TOP_SIGNOFF)
    parser.add_argument("--merged", default=MERGED)
    parser.add_argument("--top-grid", default=TOP_GRID, help="the top's own grid solve of make em-top")
    parser.add_argument("--scan", default=SCAN)
    parser.add_argument("--config", default=CONFIG)
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--gds", default=TOP_GDS)
    parser.add_argument("--layer-properties", default=LAYER_PROPERTIES)
    args = parser.parse_args()

    try:
        top = Def(args.top_def)
        makers = {
            "outline": lambda: outline(top, Def(args.quad_def)),
            "pins": lambda: pins(top),
            "budgets": lambda: budgets(top, args.signoff),
            "clocks": lambda: clocks(args.signoff),
            "taps": lambda: taps(top, args.config, args.merged, args.top_grid, args.supply),
            "scan": lambda: scan(top, args.scan),
            "edges": lambda: edges(top),
            "fill": lambda: fill(args.gds, args.layer_properties),
        }
        for name in args.section or SECTIONS:
            text = makers[name]()
            print(f".. {name}\n\n{text}\n")
    except (TableError, KeyError) as error:
        print(f"integration tables: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
