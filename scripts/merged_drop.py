#!/usr/bin/env python3
"""Worst static drop of each supply net on the merged grid, against a limit in percent of the supply.

usage: merged_drop.py --map MAP.tsv --net VDD=1.2 --net VSS=0 --supply 1.2 --scale 1.25 --limit 2 DIR

DIR holds NET.voltage.csv for each net (one row for each supply pin of each
instance, as the solver writes it). The drop of a power net is the supply less
the pin's voltage, that of a ground net the pin's voltage less 0. The map of
scripts/merge_grid.py names the level of each instance: the top, or the block
placement it came from. The grid is linear, so the drop at SCALE times the
solved power is SCALE times the solved drop; the limit applies to the scaled
drop.
"""

import argparse
import csv
import math
import sys
from pathlib import Path

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def main():
    parser = argparse.ArgumentParser(description="worst drop on the merged grid")
    parser.add_argument("dir")
    parser.add_argument("--map", required=True)
    parser.add_argument("--net", action="append", default=[], help="NET=VOLTS at the feed points")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage, for the percentage")
    parser.add_argument("--limit", type=float, required=True, help="percent of the supply")
    parser.add_argument("--scale", type=float, default=1.0, help="power, as a multiple of the solved power")
    parser.add_argument("--figures", help="write the worst pin of each net and level to this file")
    args = parser.parse_args()

    errors = []
    level = {}
    try:
        with open(args.map, newline="") as handle:
            reader = csv.reader(handle, delimiter="\t")
            if next(reader, None) != ["component", "instance"]:
                errors.append(f"{args.map}: unexpected header")
            for row in reader:
                if len(row) != 2:
                    errors.append(f"{args.map}: cannot parse '{row}'")
                    continue
                # a block's component carries a new name, and its origin is the placement's path
                component, origin = row[0].replace("\\", ""), row[1].replace("\\", "")
                level[component] = "top" if component == origin else origin.split("/", 1)[0]
    except OSError as error:
        errors.append(f"cannot read {args.map}: {error.strerror}")
    if not level:
        errors.append(f"{args.map}: no components")

    if not args.net:
        errors.append("no --net given")
    results = []
    for item in args.net:
        net, _, volts = item.partition("=")
        try:
            feed = float(volts)
        except ValueError:
            errors.append(f"--net {item}: want NET=VOLTS")
            continue
        path = Path(args.dir) / f"{net}.voltage.csv"
        worst = {}
        pins = 0
        try:
            with open(path, newline="") as handle:
                reader = csv.reader(handle)
                if next(reader, None) != HEADER:
                    errors.append(f"{path}: unexpected header")
                    continue
                for line, row in enumerate(reader, start=2):
                    try:
                        if len(row) != 6:
                            raise ValueError
                        volts_here = float(row[5])
                        if not math.isfinite(volts_here):
                            raise ValueError
                    except ValueError:
                        errors.append(f"{path}:{line}: cannot parse '{','.join(row)}'")
                        continue
                    name = row[0].replace("\\", "")
                    if name not in level:
                        errors.append(f"{path}:{line}: {row[0]} is not in the map")
                        continue
                    drop = args.scale * abs(feed - volts_here)
                    pins += 1
                    where = level[name]
                    if drop >= worst.get(where, (-1.0,))[0]:
                        worst[where] = (drop, row[0], row[3], row[4])
        except OSError as error:
            errors.append(f"cannot read {path}: {error.strerror}")
            continue
        if not pins:
            errors.append(f"{path}: no pins")
            continue
        results.append((net, pins, worst))

    print(f"merged drop: {args.dir} at {args.scale:g} times its power, limit {args.limit:g}% of {args.supply:g} V")
    print(f"{'net':<5} {'level':<8} {'pins':>7} {'worst mV':>9} {'worst %':>8}  instance (x, y um)")
    failed = False
    for net, pins, worst in results:
        for where in sorted(worst, key=lambda w: (w != "top", w)):
            drop, name, x, y = worst[where]
            print(f"{net:<5} {where:<8} {pins:>7} {1000 * drop:>9.3f} {100 * drop / args.supply:>7.3f}%  {name} ({x}, {y})")
        drop, name, x, y = max(worst.values())
        percent = 100 * drop / args.supply
        verdict = "PASS" if percent <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}  drop {net} {percent:.3f}% ({1000 * drop:.3f} mV) at {name}, limit {args.limit:g}%")
    if args.figures:
        try:
            with open(args.figures, "w") as out:
                out.write("net\tlevel\tpins\tdrop_mv\tdrop_pct\tinstance\tx\ty\n")
                for net, pins, worst in results:
                    for where, (drop, name, x, y) in sorted(worst.items()):
                        out.write(f"{net}\t{where}\t{pins}\t{1000 * drop:.3f}\t{100 * drop / args.supply:.3f}\t"
                                  f"{name}\t{x}\t{y}\n")
        except OSError as error:
            errors.append(f"cannot write {args.figures}: {error.strerror}")
    for error in errors[:50]:
        print(f"error: {error}")
    if errors or failed or not results:
        print(f"FAIL  merged drop  {len(errors)} errors")
        return 1
    print("PASS  merged drop")
    return 0


if __name__ == "__main__":
    sys.exit(main())
