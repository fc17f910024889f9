#!/usr/bin/env python3
"""Copy one level's hot power table with each SRAM's internal power at its table energy.

usage: sram_table_power.py --hot HOT.tsv --signoff DIR [--liberty SRAM.lib ...] --out OUT.tsv

Sign-off weighs the when conditions of an SRAM view as if every pin were its
own signal, which counts a bank at about half its access energy because its
wrapper drives the memory enable and the read or write enable from one net.
Here each SRAM's internal power is the sum over the view's input pins with the
pins of one net taken as one signal (scripts/power_map.py, expected with the
enables tied). Switching power and the leakage bound stay those of the hot table.
"""

import argparse
import math
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_map import (SRAM_LIBERTY, TSV_HEADER, Level, MapError, Netlist, mw, need,  # noqa: E402
                       read_activity, read_cells, read_instances, read_report)

# the model of sign-off's own reading must come back to its figure
MODEL_TOLERANCE = 0.001
SUM_TOLERANCE = 1e-9


class SramLevel(Level):
    # only what the SRAM model reads: the power rows, the activity and the routed netlist
    def __init__(self, folder, cells):
        self.folder = folder
        self.cells = cells
        self.rows = read_instances(folder)
        self.activity = read_activity(folder)
        self.top = read_report(folder)["top"]
        self.netlist = Netlist(need(folder / "layout" / "final.v"), self.top)


def read_table(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise MapError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != TSV_HEADER:
        raise MapError(f"{path}: header is not {' '.join(TSV_HEADER)}")
    rows = []
    seen = set()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(TSV_HEADER):
            raise MapError(f"{path}:{number}: {len(fields)} fields, want {len(TSV_HEADER)}")
        try:
            powers = [float(field) for field in fields[2:]]
        except ValueError:
            raise MapError(f"{path}:{number}: power is not a number")
        if not all(math.isfinite(value) for value in powers):
            raise MapError(f"{path}:{number}: power is not finite")
        if abs(sum(powers[:3]) - powers[3]) > 1e-6 * max(abs(powers[3]), 1e-12):
            raise MapError(f"{path}:{number}: internal, switching and leakage do not add to the total")
        if fields[0] in seen:
            raise MapError(f"{path}:{number}: {fields[0]} appears twice")
        seen.add(fields[0])
        rows.append((fields[0], fields[1], powers, line))
    if not rows:
        raise MapError(f"{path}: no instances")
    return rows


def same(first, second):
    return abs(first - second) <= 1e-9 * max(abs(first), abs(second), 1e-15)


# The hot table keeps sign-off's internal and switching power row by row, so a
# table of another run shows up here.
def check_source(hot_path, rows, level):
    names = {name for name, cell, powers, line in rows}
    missing = sorted(set(level.rows) - names)
    extra = sorted(names - set(level.rows))
    if missing or extra:
        raise MapError(f"{hot_path}: {len(missing)} instances of the sign-off power table missing, "
                       f"{len(extra)} not in it (first {(missing + extra)[0]})")
    differ = [name for name, cell, powers, line in rows
              if cell != level.rows[name]["cell"] or not same(powers[0], level.rows[name]["internal"])
              or not same(powers[1], level.rows[name]["switching"])]
    if differ:
        raise MapError(f"{hot_path}: {len(differ)} rows differ from the sign-off power table in cell, internal "
                       f"or switching power (first {differ[0]}), so it was not made from {level.folder}")


def main():
    parser = argparse.ArgumentParser(description="hot power table with the SRAMs at their table energy")
    parser.add_argument("--hot", required=True, help="the level's hot power table")
    parser.add_argument("--signoff", required=True, help="the level's sign-off output folder")
    parser.add_argument("--liberty", action="append", default=[],
                        help="SRAM Liberty views (default: the kit's typical views)")
    parser.add_argument("--out", required=True, help="adjusted table")
    args = parser.parse_args()

    scratch = None
    try:
        libraries = args.liberty
        if not libraries:
            root = os.environ.get("PDK_ROOT")
            if not root:
                raise MapError("PDK_ROOT is not set and no --liberty given")
            libraries = [str(Path(root) / path) for path in SRAM_LIBERTY]
        cells = {}
        for path in libraries:
            read_cells(path, cells)
        srams = {cell for cell, entry in cells.items() if entry["macro"]}
        if not srams:
            raise MapError(f"no SRAM view in {', '.join(libraries)}")

        rows = read_table(args.hot)
        level = SramLevel(Path(args.signoff), cells)
        check_source(args.hot, rows, level)

        unknown = sorted({cell for name, cell, powers, line in rows if cell.startswith("RM_") and cell not in srams})
        if unknown:
            raise MapError(f"no SRAM view for {', '.join(unknown)}")

        # each SRAM at its table energy
        out = ["\t".join(TSV_HEADER)]
        report = []
        before = 0.0
        change = 0.0
        counted = 0.0
        expected = 0.0
        changed = {}
        for name, cell, powers, line in rows:
            internal, switching, leakage, total = powers
            before += total
            if cell not in srams:
                out.append(line)
                continue
            if name not in level.netlist.instances:
                raise MapError(f"{level.folder}: SRAM {name} is not in the routed netlist")
            model = level.sram_model(name)
            if abs(model["independent"] - internal) > MODEL_TOLERANCE * internal:
                raise MapError(f"{name}: the pins taken as independent give {mw(model['independent'])} mW, "
                               f"sign-off counts {mw(internal)} mW of internal power")
            table = model["tied"]
            if not math.isfinite(table) or table <= 0:
                raise MapError(f"{name}: internal power at table energy is {table}")
            after = table + switching + leakage
            change += after - total
            counted += internal
            expected += table
            changed[name] = after
            out.append("\t".join([name, cell, repr(table), repr(switching), repr(leakage), repr(after)]))
            report.append([name, cell, mw(internal), mw(model["independent"]), mw(table), f"{internal / table:.3f}",
                           mw(total), mw(after)])
        if not changed:
            raise MapError(f"{args.hot}: no SRAM instance")

        target = Path(args.out)
        scratch = target.with_name(target.name + ".tmp")
        target.parent.mkdir(parents=True, exist_ok=True)
        scratch.write_text("\n".join(out) + "\n")

        # the written table against the figures below
        written = read_table(scratch)
        if [name for name, *rest in written] != [name for name, *rest in rows]:
            raise MapError(f"{scratch}: instances differ from {args.hot}")
        for (name, cell, powers, line), (_, _, _, source) in zip(written, rows):
            if name in changed:
                if not same(powers[3], changed[name]):
                    raise MapError(f"{scratch}: {name} totals {powers[3]}, want {changed[name]}")
            elif line != source:
                raise MapError(f"{scratch}: {name} changed, but it is no SRAM")
        after = sum(powers[3] for name, cell, powers, line in written)
        if abs(after - (before + change)) > SUM_TOLERANCE * (before + change):
            raise MapError(f"{scratch}: sums to {mw(after)} mW, want {mw(before)} + {mw(change)} mW")
    except MapError as error:
        if scratch is not None:
            scratch.unlink(missing_ok=True)
        print(f"sram_table: error: {error}", file=sys.stderr)
        return 1

    header = ["instance", "cell", "counted (mW)", "independent (mW)", "tied (mW)", "counted/tied",
              "before (mW)", "after (mW)"]
    widths = [max(len(str(row[index])) for row in [header] + report) for index in range(len(header))]
    print(f"sram_table: {level.top} from {args.signoff}, SRAM views {', '.join(libraries)}")
    for row in [header] + report:
        print("  ".join(f"{item:<{width}}" if index < 2 else f"{item:>{width}}"
                        for index, (item, width) in enumerate(zip(row, widths))))
    print("counted, independent and tied are internal power: sign-off's, the view's with every pin its own")
    print("signal, and the view's with the pins of one net as one signal; before and after are row totals")
    print(f"sram_table: SRAM internal power over {len(changed)} instances {mw(counted)} mW counted, "
          f"{mw(expected)} mW at table energy")
    print(f"sram_table: {level.top} table sum {mw(before)} mW before, {mw(after)} mW after "
          f"({round(1000 * change, 3) + 0.0:+.3f} mW)")
    scratch.replace(target)
    print(f"sram_table: {level.top} -> {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
