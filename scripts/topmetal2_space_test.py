#!/usr/bin/env python3
"""usage: topmetal2_space_test.py test DECK FOLDER
       topmetal2_space_test.py run DECK GDS TOPCELL FOLDER

test: tests the TopMetal2 wide-line space deck (rule TM2.bR) on a small
layout of line pairs, some that break the rule and some that keep it: writes
the layout into FOLDER, runs the deck on it in KLayout, and exits 1 unless
the deck marks exactly the gaps of the breaking pairs, each once.

run: runs the deck on a layout, lists its markers, and exits 1 on any."""

import re
import subprocess
import sys
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db

TOP = "tm2_space_test"

# (name, lower line as x1 y1 x2 y2, upper line, breaks the rule) in um; each
# pair stands in its own column, 200 um from the next
PAIRS = [
    ("10 um lines 2 um apart over 100 um", (0, 0, 100, 10), (0, 12, 100, 22), True),
    ("10 um lines 4.995 um apart over 100 um", (0, 0, 100, 10), (0, 14.995, 100, 24.995), True),
    ("10 um and 2 um lines 2 um apart over 100 um", (0, 0, 100, 10), (0, 12, 100, 14), True),
    ("10 um lines 2 um apart over 50.01 um", (0, 0, 50.01, 10), (0, 12, 50.01, 22), True),
    ("vertical 10 um lines 2 um apart over 100 um", (0, 0, 10, 100), (12, 0, 22, 100), True),
    ("10 um lines 5.0 um apart over 100 um", (0, 0, 100, 10), (0, 15, 100, 25), False),
    ("10 um lines 2 um apart over exactly 50 um", (0, 0, 50, 10), (0, 12, 50, 22), False),
    ("5.0 um lines 2 um apart over 100 um", (0, 0, 100, 5), (0, 7, 100, 12), False),
    ("10 um lines end to end, 2 um apart", (0, 0, 100, 10), (102, 0, 202, 10), False),
]


def write_layout(path):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(TOP)
    layer = layout.layer(134, 0)
    expected = []
    for at, (name, lower, upper, breaks) in enumerate(PAIRS):
        shift = db.DVector(300 * at, 0)
        boxes = [db.DBox(*lower).moved(shift), db.DBox(*upper).moved(shift)]
        for box in boxes:
            cell.shapes(layer).insert(box)
        if breaks:
            expected.append((name, gap(*boxes)))
    layout.write(str(path))
    return expected


def gap(lower, upper):
    """The box between two facing lines."""
    if upper.bottom >= lower.top:
        return db.DBox(max(lower.left, upper.left), lower.top, min(lower.right, upper.right), upper.bottom)
    return db.DBox(lower.right, max(lower.bottom, upper.bottom), upper.left, min(lower.top, upper.top))


def markers(report, top):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"topmetal2_space_test: cannot read {report}: {error}")
    if root.findtext("top-cell") != top or root.find("items") is None:
        sys.exit(f"topmetal2_space_test: {report} is no report on {top}")
    found = []
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        text = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = [tuple(map(float, point)) for point in re.findall(r"(-?[\d.]+),(-?[\d.]+)", text)]
        if rule != "TM2.bR" or not points:
            sys.exit(f"topmetal2_space_test: cannot read the marker '{rule}: {text}'")
        xs, ys = zip(*points)
        found.append(db.DBox(min(xs), min(ys), max(xs), max(ys)))
    return found


def run_deck(deck, gds, top, folder):
    """The deck's markers on one layout; stops unless the deck ran and left a report on top."""
    folder.mkdir(parents=True, exist_ok=True)
    report, log = folder / f"{top}.lyrdb", folder / f"{top}.log"
    report.unlink(missing_ok=True)
    with open(log, "w") as out:
        status = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"input={gds.resolve()}", "-rd", f"top_cell={top}",
                                 "-rd", f"report={report.resolve()}"], stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0 or not report.exists():
        sys.exit(f"topmetal2_space_test: the deck ended with status {status} and report {'present' if report.exists() else 'missing'}; see {log}")
    return markers(report, top)


def test(deck, folder):
    folder.mkdir(parents=True, exist_ok=True)
    gds = folder / f"{TOP}.gds"
    expected = write_layout(gds)
    found = run_deck(deck, gds, TOP, folder)
    errors = 0
    for name, box in expected:
        hits = [marker for marker in found if marker == box]
        print(f"{'ok  ' if len(hits) == 1 else 'MISS'} {name}: {len(hits)} marker(s) at {box}, 1 expected")
        errors += len(hits) != 1
    extra = [marker for marker in found if marker not in [box for _, box in expected]]
    for marker in extra:
        print(f"MISS a marker where the rule holds: {marker}")
    errors += len(extra)
    print(f"topmetal2_space_test: {len(found)} markers, {len(expected)} expected, {len(PAIRS) - len(expected)} pairs that keep the rule; "
          f"{'PASS' if errors == 0 else 'FAIL'}")
    return errors == 0


def run(deck, gds, top, folder):
    if not gds.exists():
        sys.exit(f"topmetal2_space_test: no layout {gds}")
    found = sorted(run_deck(deck, gds, top, folder), key=lambda box: (box.bottom, box.left))
    for box in found:
        print(f"TM2.bR {box.width():.2f} x {box.height():.2f} um at ({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f})")
    print(f"topmetal2_space_test: {top} in {gds}: {len(found)} TM2.bR markers; {'PASS' if not found else 'FAIL'}")
    return not found


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "test":
        passed = test(Path(sys.argv[2]).resolve(), Path(sys.argv[3]))
    elif len(sys.argv) == 6 and sys.argv[1] == "run":
        passed = run(Path(sys.argv[2]).resolve(), Path(sys.argv[3]), sys.argv[4], Path(sys.argv[5]))
    else:
        sys.exit(__doc__)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
