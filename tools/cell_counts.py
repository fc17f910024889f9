#!/usr/bin/env python3
"""Cell counts and the placed-count estimate, from the flat cell report of each synthesis run."""

import re
import sys

# Added by the layout, as a share of the synthesized figures (runs/synthesis.rst).
CLOCK_TREE = 0.15        # per flop
HIGH_FANOUT = 0.28       # per flop: the reset and scan_en trees
DATA_REPAIR = 0.08       # per logic cell
HOLD = 0.20              # per flop
LANE_REPEATERS = 62.5    # per bank, top only
MAP_HOLD_PINS = 88       # delay cells per map SRAM
BANK_HOLD_PINS = 108     # delay cells per bank SRAM


def read(path):
    cells = {}
    for line in open(path):
        found = re.match(r"\s+(\d+)\s+[\d.]+\s+(\S+)$", line)
        if found and found.group(2) != "cells":
            cells[found.group(2)] = int(found.group(1))
    if not cells:
        raise SystemExit(f"{path}: no cell counts")
    return cells


def count(cells, pattern):
    return sum(number for name, number in cells.items() if re.search(pattern, name))


def estimate(level, cells):
    srams = count(cells, r"^RM_")
    blocks = count(cells, r"^cep_quad$")
    standard = sum(cells.values()) - srams - blocks
    buffers = count(cells, r"_buf_")
    ties = count(cells, r"_tie")
    flops = count(cells, r"_dfrbp")
    gates = count(cells, r"_slgcp_")
    logic = standard - buffers - ties
    banks = int(level[3:]) if level.startswith("top") else 0
    added = {
        "clock tree": CLOCK_TREE * flops,
        "reset and scan_en": HIGH_FANOUT * flops,
        "data repair": DATA_REPAIR * logic + LANE_REPEATERS * banks,
        "hold": HOLD * flops,
        "SRAM hold": BANK_HOLD_PINS * banks if banks else MAP_HOLD_PINS * srams,
    }
    row = {"level": level, "cells": sum(cells.values()), "standard": standard, "logic": logic,
           "flops": flops, "clock_gates": gates, "srams": srams}
    row.update({name: round(value) for name, value in added.items()})
    row["placed"] = round(standard + sum(added.values()))
    return row


def main(arguments):
    if not arguments:
        raise SystemExit("usage: cell_counts.py quad=CELLS top8=CELLS ... (the top at 8 banks)")
    rows = []
    for argument in arguments:
        level, _, path = argument.partition("=")
        rows.append(estimate(level, read(path)))
    keys = list(rows[0])
    print("\t".join(keys))
    for row in rows:
        print("\t".join(str(row[key]) for key in keys))
    quad = next((row for row in rows if row["level"] == "quad"), None)
    if quad:
        for row in rows:
            if row["level"].startswith("top"):
                print(f"total {row['level']}: 4 x {quad['placed']} + {row['placed']} = {4 * quad['placed'] + row['placed']}")


if __name__ == "__main__":
    main(sys.argv[1:])
