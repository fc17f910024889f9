#!/usr/bin/env python3
"""usage: clock_table_compare.py BEFORE_DIR AFTER_DIR [LEVEL...]

Prints one table of the clock figures of each level, from LEVEL.rpt in both
folders (the reports of scripts/clock_table.tcl).
"""

import re
import sys
from pathlib import Path

NUMBER = r"(-?\d+(?:\.\d+)?)"
KINDS = ("buffer", "inverter", "clock_gate", "logic")
LABELS = {"buffer": "buffers", "inverter": "inverters", "clock_gate": "clock gates", "logic": "other cells"}

PATTERNS = {
    "design": re.compile(r"^clock: design (\S+) corner (\S+)$"),
    "input": re.compile(r"^clock: input (\S+)$"),
    "derate": re.compile(rf"^clock: derate clock cells and nets late {NUMBER} early {NUMBER}$"),
    "rows": re.compile(r"^clock: power rows (\d+)$"),
    "clock": re.compile(rf"^clock: clock (\S+) source (\S+) period {NUMBER}$"),
    "drivers": re.compile(r"^clock: clock drivers (\d+) unannotated (\d+)$"),
    "reached": re.compile(r"^clock: register clock pins (\d+) reached (\d+)$"),
    "cell": re.compile(r"^clock: cells (\S+) (buffer|inverter|clock_gate|logic) +(\S+) +(\d+)$"),
    "cells": re.compile(r"^clock: cells (\S+) total (\d+)" + "".join(rf" {kind} (\d+)" for kind in KINDS) + "$"),
    "sinks": re.compile(r"^clock: sinks (\S+) registers (\d+) memory pins (\d+) block pins (\d+) other loads (\d+)$"),
    "other": re.compile(r"^clock: other load (\S+) (\S+)$"),
    "none": re.compile(r"^clock: no registers on (\S+)$"),
    "levels": re.compile(r"^clock: levels (\S+) min (\d+) max (\d+)$"),
    "histogram": re.compile(r"^clock: histogram (\S+) +(\d+) +(\d+)$"),
    "insertion": re.compile(rf"^clock: insertion (\S+) mean {NUMBER} min {NUMBER} max {NUMBER}$"),
    "skew": re.compile(rf"^clock: skew (\S+) {NUMBER} late max {NUMBER} early min {NUMBER} spread {NUMBER}$"),
    "block": re.compile(rf"^clock: block pin (\S+) (\S+) level (\d+) arrival {NUMBER}$"),
    "tap": re.compile(rf"^clock: tap (\S+) (\S+) registers (\d+) mean {NUMBER}$"),
    "lead": re.compile(
        rf"^clock: lead (\S+) (\S+) level (\d+) arrival {NUMBER} group (\S+) mean {NUMBER} lead {NUMBER} (ok|LOW)"
        rf"(?: owner (\S+) registers (\d+) mean {NUMBER} lead {NUMBER})?$"
    ),
    "power": re.compile(
        rf"^clock: power (\S+) (buffer|inverter|clock_gate|logic|total) +internal {NUMBER} switching {NUMBER}"
        rf" leakage {NUMBER} total {NUMBER} mW$"
    ),
    "leads": re.compile(rf"^clock: leads (\d+) limit {NUMBER} ns met (\d+) under (\d+)$"),
    "done": re.compile(r"^clock: done$"),
}


class ReportError(Exception):
    pass


def parse(path, level):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    rows = {}
    order = []
    design = None
    leads = None
    done = False
    power = 0.0

    def put(key, value):
        if key not in rows:
            order.append(key)
        rows[key] = value

    for line in path.read_text(errors="replace").splitlines():
        line = line.rstrip()
        if not line.startswith("clock: "):
            continue
        if done:
            raise ReportError(f"{path}: a line after the final one: {line}")
        for name, pattern in PATTERNS.items():
            match = pattern.match(line)
            if match:
                break
        else:
            raise ReportError(f"{path}: unparsed line: {line}")
        fields = match.groups()
        if name == "design":
            design = fields[0]
        elif name == "cell":
            clock, kind, master, count = fields
            put((clock, f"cells {master} ({kind})"), count)
        elif name == "cells":
            clock = fields[0]
            put((clock, "clock cells"), fields[1])
            for kind, count in zip(KINDS, fields[2:]):
                put((clock, LABELS[kind]), count)
        elif name == "sinks":
            clock = fields[0]
            put((clock, "registers"), fields[1])
            put((clock, "SRAM and block clock pins"), str(int(fields[2]) + int(fields[3])))
        elif name == "levels":
            clock = fields[0]
            put((clock, "levels min"), fields[1])
            put((clock, "levels max"), fields[2])
        elif name == "histogram":
            clock, depth, count = fields
            put((clock, f"registers at level {int(depth):2d}"), count)
        elif name == "insertion":
            clock = fields[0]
            for label, value in zip(("mean", "min", "max"), fields[1:]):
                put((clock, f"insertion {label} (ns)"), value)
        elif name == "skew":
            clock = fields[0]
            put((clock, "skew with OCV (ns)"), fields[1])
            put((clock, "spread of mid arrivals (ns)"), fields[4])
        elif name == "block":
            clock, pin, depth, arrival = fields
            put((clock, f"arrival {pin} (ns)"), arrival)
        elif name == "tap":
            clock, tap, count, mean = fields
            put((clock, f"mean arrival below {tap} (ns)"), mean)
        elif name == "lead":
            clock, pin, depth, arrival, group, mean, lead, verdict, owner, count, owner_mean, owner_lead = fields
            put((clock, f"lead {pin} to {group} (ns)"), f"{lead} {verdict}")
            if owner:
                put((clock, f"lead {pin} to {owner} (ns)"), owner_lead)
        elif name == "power":
            clock, kind, internal, switching, leakage, total = fields
            label = "clock power" if kind == "total" else f"power of {LABELS[kind]}"
            put((clock, f"{label} (mW)"), total)
            if kind == "total":
                power += float(total)
        elif name == "leads":
            leads = (int(fields[0]), fields[1], int(fields[2]), int(fields[3]))
        elif name == "done":
            done = True
    if not done:
        raise ReportError(f"{path}: no final line 'clock: done'")
    if design != level:
        raise ReportError(f"{path}: the report is of {design}, not {level}")
    if leads is None or leads[0] == 0:
        raise ReportError(f"{path}: no SRAM clock leads")
    put(("", "clock power of all clocks (mW)"), f"{power:.3f}")
    put(("", "SRAM leads under the requirement"), f"{leads[3]} of {leads[0]}")
    return rows, order


def merged(first, second):
    keys = list(first)
    place = 0
    for key in second:
        if key in keys:
            place = keys.index(key) + 1
        else:
            keys.insert(place, key)
            place += 1
    return keys


def change(before, after):
    try:
        first = float(before.split()[0])
        second = float(after.split()[0])
    except (ValueError, IndexError):
        return ""
    digits = max(len(value.split()[0].partition(".")[2]) for value in (before, after))
    return f"{second - first:+.{digits}f}"


def main(argv):
    if len(argv) < 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    before_dir, after_dir = Path(argv[1]), Path(argv[2])
    levels = argv[3:] or ["cep_quad", "cep_top"]
    table = []
    try:
        for level in levels:
            before, before_order = parse(before_dir / f"{level}.rpt", level)
            after, after_order = parse(after_dir / f"{level}.rpt", level)
            keys = merged(before_order, after_order)
            for key in keys:
                old = before.get(key, "-")
                new = after.get(key, "-")
                clock, figure = key
                table.append((level, f"{clock} {figure}".strip(), old, new, change(old, new)))
    except ReportError as error:
        print(f"clock table compare: {error}", file=sys.stderr)
        return 1
    widths = [max(len(row[column]) for row in table + [("level", "figure", "before", "after", "change")])
              for column in range(5)]
    header = ("level", "figure", "before", "after", "change")
    print(f"before: {before_dir}")
    print(f"after:  {after_dir}")
    for row in [header] + table:
        print(f"{row[0]:<{widths[0]}}  {row[1]:<{widths[1]}}  {row[2]:>{widths[2]}}  {row[3]:>{widths[3]}}  "
              f"{row[4]:>{widths[4]}}".rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
