#!/usr/bin/env python3
"""usage: check_trunk.py ROUTED.def LEF..."""

import math
import re
import sys
from pathlib import Path

TRUNK_LAYERS = ("Metal4", "Metal5")
WIDTH_FACTOR = 2.0
PIN_REACH_UM = 5.0
COVER_LENGTH_UM = 1.0
TAP = re.compile(r"clk_trunk_tap\d+_buf$")
PARTITION = "cep_quad"
BANK = "RM_IHPSG13_2P_512x32_c2_bm_bist"
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
VIAS = {}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def unescape(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"trunk: FAIL no {name} section")
    return match.group(1)


def read_lefs(paths):
    widths = {}
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^LAYER (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            if re.search(r"TYPE\s+ROUTING", body):
                widths[match.group(1)] = float(re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M).group(1))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                rects = re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
                if rects:
                    values = [[float(v) for v in rect] for rect in rects]
                    pins[pin.group(1)] = (min(min(r[0], r[2]) for r in values), min(min(r[1], r[3]) for r in values),
                                          max(max(r[0], r[2]) for r in values), max(max(r[1], r[3]) for r in values))
            if size:
                macros[match.group(1)] = (float(size.group(1)), float(size.group(2)), pins)
        for match in re.finditer(r"^VIA\s+(\S+)(.*?)^\s*END\s+\1", text, re.S | re.M | re.I):
            pads = {}
            for layer, body in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|$)", match.group(2), re.S):
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
                if rect:
                    pads[layer] = tuple(float(v) for v in rect.groups())
            VIAS[match.group(1)] = pads
    return widths, macros


def place(origin, orient, size, point):
    x0, y0 = origin
    width, height = size
    x, y = point
    if orient in ("N", "R0"):
        return x0 + x, y0 + y
    if orient in ("FS", "MX"):
        return x0 + x, y0 + height - y
    if orient in ("S", "R180"):
        return x0 + width - x, y0 + height - y
    if orient in ("FN", "MY"):
        return x0 + width - x, y0 + y
    raise ValueError(f"orientation {orient}")


class Routed:
    def __init__(self, path, macros):
        text = Path(path).read_text()
        self.unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.rules = {}
        rules = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
        if rules:
            for body in rules.group(1).split(";"):
                name = re.search(r"-\s+(\S+)", body)
                if name:
                    self.rules[name.group(1)] = {
                        layer: int(width) / self.unit
                        for layer, width in re.findall(r"\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)", body)}
        self.components = {}
        for body in section(text, "COMPONENTS").split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                              body, re.S)
            if match:
                name, master, x, y, orient = match.groups()
                self.components[unescape(name)] = (master, (int(x) / self.unit, int(y) / self.unit), orient)
        self.macros = macros
        self.ports = {}
        for body in section(text, "PINS").split(";"):
            name = re.search(r"-\s+(\S+)", body)
            shape = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
            place_at = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
            if name and shape and place_at:
                x, y = (int(v) / self.unit for v in place_at.groups())
                x1, y1, x2, y2 = (int(v) / self.unit for v in shape.groups())
                self.ports[unescape(name.group(1))] = (x + x1, y + y1, x + x2, y + y2)
        self.nets = {}
        self.net_of = {}
        for body in section(text, "NETS").split(";\n"):
            head = re.search(r"^\s*-\s+(\S+)", body)
            if not head:
                continue
            name = unescape(head.group(1))
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])
            connections = [(unescape(inst), pin) for inst, pin in connections]
            rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", body)
            routed = re.search(r"\+\s+ROUTED\s+(.*)", body, re.S)
            self.nets[name] = {
                "connections": connections,
                "rule": rule.group(1) if rule else None,
                "wiring": routed.group(1) if routed else "",
            }
            for inst, pin in connections:
                self.net_of[(inst, pin)] = name

    def pin_box(self, inst, pin):
        if inst == "PIN":
            return self.ports[pin]
        master, origin, orient = self.components[inst]
        width, height, pins = self.macros[master]
        x1, y1, x2, y2 = pins[pin]
        corners = [place(origin, orient, (width, height), point) for point in ((x1, y1), (x2, y2))]
        return (min(c[0] for c in corners), min(c[1] for c in corners),
                max(c[0] for c in corners), max(c[1] for c in corners))

    def segments(self, net):
        for statement in re.split(r"\bNEW\b", self.nets[net]["wiring"]):
            words = statement.split()
            if not words:
                continue
            layer = words[0]
            taper = None
            if len(words) > 1 and words[1] == "TAPER":
                taper = "default"
            elif len(words) > 2 and words[1] == "TAPERRULE":
                taper = words[2]
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", statement)
            if rect:
                x1, y1, x2, y2 = (int(v) / self.unit for v in rect.groups())
                anchor = POINT.search(statement)
                ax, ay = (int(v) / self.unit for v in anchor.groups()[:2])
                yield layer, taper, (ax + x1, ay + y1), (ax + x2, ay + y2), min(abs(x2 - x1), abs(y2 - y1))
                continue
            points = []
            for match in POINT.finditer(statement):
                x, y = match.groups()
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x) / self.unit,
                               last[1] if y == "*" else int(y) / self.unit))
                via = re.match(r"\s*([A-Za-z]\w*)", statement[match.end():])
                if via and via.group(1) not in ("NEW", "RECT", "VIRTUAL", "MASK"):
                    for pad_layer, (x1, y1, x2, y2) in VIAS.get(via.group(1), {}).items():
                        px, py = points[-1]
                        yield pad_layer, "via", (px + x1, py + y1), (px + x2, py + y2), 0.0
            for start, end in zip(points, points[1:]):
                yield layer, taper, start, end, None


def reach(point, box):
    x, y = point
    return math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))


def shape(start, end, width, is_rect):
    """Metal of a DEF segment: a path extends half its width past each end."""
    if is_rect:
        return (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
    half = width / 2
    return (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
            max(start[0], end[0]) + half, max(start[1], end[1]) + half)


def covered(piece, boxes, step=0.005):
    x = piece[0]
    while x <= piece[2] + 1e-9:
        y = piece[1]
        while y <= piece[3] + 1e-9:
            if not any(b[0] - 1e-6 <= x <= b[2] + 1e-6 and b[1] - 1e-6 <= y <= b[3] + 1e-6 for b in boxes):
                return False
            y += step
        x += step
    return True


def trace(design, inst, pin, port):
    """Nets from the port down to one load pin, walking up through buffers."""
    path = []
    net = design.net_of.get((inst, pin))
    for _ in range(64):
        if net is None:
            return None, f"{inst}/{pin} has no net"
        path.append(net)
        connections = design.nets[net]["connections"]
        if ("PIN", port) in connections:
            return path, None
        drivers = [(i, p) for i, p in connections if i != "PIN" and p == "X"]
        if len(drivers) != 1:
            return None, f"net {net} has no single buffer driver"
        driver = drivers[0][0]
        master = design.components[driver][0]
        if not master.startswith(BUFFERS):
            return None, f"net {net} is driven by {driver} ({master}), not a buffer"
        net = design.net_of.get((driver, "A"))
    return None, f"{inst}/{pin} is more than 64 nets from the port"


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    widths, macros = read_lefs(sys.argv[2:])
    for layer in TRUNK_LAYERS:
        if layer not in widths:
            sys.exit(f"trunk: FAIL no width for {layer} in the LEFs")
    design = Routed(sys.argv[1], macros)
    faults = []

    partitions = sorted(name for name, (master, _, _) in design.components.items() if master == PARTITION)
    banks = [name for name, (master, _, _) in design.components.items() if master == BANK]
    taps = sorted(name for name in design.components if TAP.match(name))
    if len(partitions) != 4:
        faults.append(f"{len(partitions)} partitions, four expected")
    if len(taps) != len(banks) // 2 or not taps:
        faults.append(f"{len(taps)} group taps for {len(banks)} banks")

    trunk = {}
    for inst, pin in [(name, "clk") for name in partitions] + [(name, "A") for name in taps]:
        path, fault = trace(design, inst, pin, "clk")
        if fault:
            faults.append(f"no trunk from clk to {inst}/{pin}: {fault}")
            continue
        for net in path:
            trunk.setdefault(net, []).append(inst)

    lengths = {}
    access = 0.0
    for net in sorted(trunk):
        info = design.nets[net]
        if not info["wiring"]:
            faults.append(f"{net} is not routed")
            continue
        rule = design.rules.get(info["rule"], {})
        pins = [design.pin_box(i, p) for i, p in info["connections"]]
        wide = []
        narrow = []
        pads = []
        for layer, taper, start, end, rect_width in design.segments(net):
            if taper == "via":
                pads.append((layer, shape(start, end, 0.0, True)))
                continue
            if rect_width is not None:
                width = rect_width
            elif taper == "default" or (taper is None and layer not in rule):
                width = widths[layer]
            elif taper is not None:
                width = design.rules.get(taper, {}).get(layer, widths[layer])
            else:
                width = rule[layer]
            length = math.dist(start, end)
            if any(reach(start, box) <= PIN_REACH_UM and reach(end, box) <= PIN_REACH_UM for box in pins):
                access += length
            elif layer in TRUNK_LAYERS and width >= WIDTH_FACTOR * widths[layer] - 1e-6:
                wide.append((layer, shape(start, end, width, rect_width is not None)))
                lengths[layer] = lengths.get(layer, 0.0) + length
            else:
                narrow.append((layer, width, start, end, rect_width is not None, length))
        # A short narrow piece that the net's wide wires and via pads on its
        # layer cover whole (a taper written at a via by a wide wire's end)
        # thins nothing.
        for layer, width, start, end, is_rect, length in narrow:
            piece = shape(start, end, width, is_rect)
            cover = [box for on, box in wide + pads if on == layer]
            if length <= COVER_LENGTH_UM and covered(piece, cover):
                continue
            where = f"{net}: {length:.2f} um on {layer} at ({start[0]:.2f}, {start[1]:.2f})"
            if layer not in TRUNK_LAYERS:
                faults.append(where)
            else:
                faults.append(f"{where} is {width:.3f} um wide, under {WIDTH_FACTOR:g} x {widths[layer]:.2f} um")

    for fault in faults[:40]:
        print(f"trunk: FAIL {fault}")
    summary = ", ".join(f"{lengths.get(layer, 0.0):.0f} um on {layer}" for layer in TRUNK_LAYERS)
    print(f"trunk: {len(trunk)} nets from clk to {len(partitions)} partitions and {len(taps)} group taps, "
          f"{summary}, {access:.1f} um of pin access")
    if faults:
        print(f"trunk: FAIL, {len(faults)} faults")
        sys.exit(1)
    print("trunk: PASS")


if __name__ == "__main__":
    main()
