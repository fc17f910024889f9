#!/usr/bin/env python3
"""Worst setup path at the slow corner and worst hold path at the fast corner
of each path group, read from the timing reports of one or two sign-off
output folders of a level, for the records' before-and-after tables.

    worst_paths.py [--mode func] BEFORE_DIR [AFTER_DIR]
"""

import argparse
import pathlib
import re
import sys

CORNERS = {"setup": "slow_1p08V_125C", "hold": "fast_1p32V_m40C"}


def fail(message):
    print(f"worst_paths: {message}", file=sys.stderr)
    sys.exit(1)


def worst(folder, mode, check):
    report = pathlib.Path(folder) / "timing" / mode / CORNERS[check] / f"{check}.rpt"
    if not report.is_file():
        fail(f"missing {report}")
    paths = {}
    start = end = group = None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            start = line.split()[1]
            end = group = None
        elif line.startswith("Endpoint:"):
            end = line.split()[1]
        elif line.startswith("Path Group:"):
            group = line.split()[2]
        match = re.match(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            if None in (start, end, group):
                fail(f"{report}: a slack line without its path")
            slack = float(match.group(1))
            if group not in paths or slack < paths[group][0]:
                paths[group] = (slack, start, end)
            start = end = group = None
    if not paths:
        fail(f"{report}: no path read")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", default="func")
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()
    if len(args.folders) > 2:
        fail("at most two folders, before and after")

    for check in ("setup", "hold"):
        tables = [worst(folder, args.mode, check) for folder in args.folders]
        groups = sorted(set().union(*tables))
        print(f"{check}, {args.mode}, {CORNERS[check]}")
        for group in groups:
            cells = []
            for table in tables:
                if group in table:
                    slack, start, end = table[group]
                    cells.append(f"{slack:+.3f} ns  {start} -> {end}")
                else:
                    cells.append("(no path)")
            print(f"  {group}")
            for label, cell in zip(("before", "after") if len(tables) == 2 else ("",), cells):
                print(f"    {label:6s} {cell}".rstrip())


if __name__ == "__main__":
    main()
