#!/usr/bin/env python3
"""usage: spare_table.py --out spares.tsv [--used USED_SPARES] LEVEL=ROUTED.def [LEVEL=ROUTED.def ...]

Writes the spare cells of each level's routed DEF, one row each: name, cell,
level, x and y of the placement in um in the level's own coordinates, and the
DEF orientation. With a list of the spares taken into use (one name a line),
a last column says whether each one is used. A level without spare cells, a
spare cell that is not fixed, or a listed name that is no spare of the given
levels stops the script and no table is written.
"""

import argparse
import re
import sys
from pathlib import Path

COLUMNS = ("name", "cell", "level", "x_um", "y_um", "orientation")


def spares(level, path):
    text = Path(path).read_text()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS ")
    body = text[text.index(";", start) + 1:text.index("END COMPONENTS", start)]
    rows, problems = [], []
    for statement in body.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match or not match.group(1).startswith("spare_"):
            continue
        name, cell, rest = match.groups()
        place = re.search(r"\+\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not place or place.group(1) != "FIXED":
            problems.append(f"{level}: {name} is not fixed")
            continue
        x, y = int(place.group(2)) / unit, int(place.group(3)) / unit
        rows.append((name.replace("\\", ""), cell, level, f"{x:.3f}", f"{y:.3f}", place.group(4)))
    if not rows and not problems:
        problems.append(f"{level}: {path} holds no spare cell")
    return rows, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--used")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=DEF")
    arguments = parser.parse_args()

    table, problems = [], []
    for entry in arguments.levels:
        level, path = entry.split("=", 1)
        try:
            rows, found = spares(level, path)
        except (OSError, ValueError, AttributeError) as error:
            rows, found = [], [f"{level}: cannot read {path} ({error})"]
        table += sorted(rows)
        problems += found
    columns, used = COLUMNS, None
    if arguments.used is not None:
        columns = COLUMNS + ("used",)
        try:
            lines = Path(arguments.used).read_text().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            lines = []
            problems.append(f"cannot read {arguments.used} ({error})")
        used = [line.strip() for line in lines if line.strip() and not line.lstrip().startswith("#")]
        names = {row[0] for row in table}
        problems += [f"{name} is not a spare cell of {', '.join(entry.split('=')[0] for entry in arguments.levels)}"
                     for name in sorted(set(used) - names)]
        problems += [f"{name} is listed more than once" for name in sorted({n for n in used if used.count(n) > 1})]
        table = [row + ("yes" if row[0] in used else "no",) for row in table]
    for problem in problems:
        print(f"spares: {problem}")
    if problems:
        print(f"spares: FAIL, {len(problems)} problems; no table written")
        return 1
    with open(arguments.out, "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in table:
            handle.write("\t".join(row) + "\n")
    print(f"spares: {arguments.out}, {len(table)} cells" + (f", {len(set(used))} used" if used is not None else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
