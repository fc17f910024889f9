#!/usr/bin/env python3
"""usage: handoff_model_check.py --tolerance-ps 25 --report OUT.txt RUN ...

Each RUN is a path stem with two figure files beside it, RUN.database and
RUN.model, written by flow/handoff/port_paths.tcl for one level at one corner.
The script compares the slack of every port path in the two and fails on a
difference above the tolerance, on a path that only one side has, and on a
file that is missing, cut short or unparsed.
"""

import argparse
import sys
from pathlib import Path


class CheckError(Exception):
    pass


def figures(path, side):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[-1] != "end":
        raise CheckError(f"{path} is cut short")
    head = lines[0].split()
    if len(head) != 4 or head[:2] != ["side", side]:
        raise CheckError(f"{path} is not the {side} side: {lines[0]!r}")
    found = {}
    for line in lines[1:-1]:
        words = line.split()
        if len(words) != 4 or words[1] not in ("setup", "hold"):
            raise CheckError(f"{path}: unparsed line {line!r}")
        try:
            slack = float(words[2])
        except ValueError:
            raise CheckError(f"{path}: slack {words[2]!r} is not a number")
        found[(words[0], words[1])] = (slack, words[3])
    if not found:
        raise CheckError(f"{path} holds no path")
    return tuple(head[2:]), found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("runs", nargs="+")
    arguments = parser.parse_args()

    rows = []
    problems = []
    for run in arguments.runs:
        try:
            (design, corner), database = figures(run + ".database", "database")
            timed, model = figures(run + ".model", "model")
        except CheckError as error:
            problems.append(str(error))
            continue
        if timed != (design, corner):
            problems.append(f"{run}: the database is {design} at {corner}, the model {' at '.join(timed)}")
            continue
        for key in sorted(set(database) | set(model)):
            if key not in database or key not in model:
                problems.append(f"{design} {corner}: {key[0]} {key[1]} is timed on one side only")
                continue
            difference = (model[key][0] - database[key][0]) * 1000.0
            result = "pass" if abs(difference) <= arguments.tolerance_ps else "FAIL"
            if result != "pass":
                problems.append(f"{design} {corner}: {key[0]} {key[1]} differs by {difference:+.1f} ps")
            rows.append((design, corner, key[0], key[1], f"{database[key][0]:.4f}",
                         f"{model[key][0]:.4f}", f"{difference:+.1f}", result, database[key][1]))

    header = ("level", "corner", "port", "check", "database (ns)", "model (ns)",
              "difference (ps)", "result", "far end in the database")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    lines = ["slack of each port path with the port at the clock's ideal edge,"
             f" tolerance {arguments.tolerance_ps:g} ps"]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
              for row in [header] + rows]
    lines += [f"problem: {problem}" for problem in problems]
    if not rows:
        problems.append("no figure compared")
    lines.append("model check: " + ("FAIL" if problems else f"pass ({len(rows)} figures)"))
    text = "\n".join(lines) + "\n"
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text(text)
    sys.stdout.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
