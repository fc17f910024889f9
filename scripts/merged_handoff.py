#!/usr/bin/env python3
"""IR drop and current density of the merged grid at 1.25 times the peak workload, for hand-off.

usage: merged_handoff.py --solver NAME=DIR ... --regions REGIONS.txt --layers Metal1,Via1,...
                         --powers POWERS.tsv --map MAP.tsv --activity LEVEL=CONFIG.toml,RUN.log ...
                         --scale 1.25 --supply 1.2 --drop-limit 2 --bar 60 --cut-reading cut|both

Each DIR holds drop.tsv (scripts/merged_drop.py) and em.tsv (scripts/em_check.py)
of one solver. Every net, level and required layer must have a figure from
every solver, inside the partitions and outside them; a missing figure fails.
The figure that stands is the worse of the solvers. A cut layer's figure per
square micron of cut is judged with --cut-reading both and only listed with
--cut-reading cut.
"""

import argparse
import csv
import math
import re
import sys
import tomllib
from pathlib import Path

NETS = ("VDD", "VSS")
INSIDE = "inside"
OUTSIDE = "outside"


def read_table(path, columns, errors):
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader, None)
            if header != columns:
                errors.append(f"{path}: unexpected header {header}")
                return []
            rows = []
            for line, row in enumerate(reader, start=2):
                if len(row) != len(columns):
                    errors.append(f"{path}:{line}: cannot parse '{' '.join(row)}'")
                    continue
                rows.append(dict(zip(columns, row)))
            return rows
    except OSError as error:
        errors.append(f"cannot read {path}: {error.strerror}")
        return []


def number(text, where, errors):
    try:
        value = float(text)
        if math.isfinite(value):
            return value
    except ValueError:
        pass
    errors.append(f"{where}: '{text}' is not a number")
    return None


def level_powers(powers_path, map_path, errors):
    level = {}
    for row in read_table(map_path, ["component", "instance"], errors):
        component, origin = row["component"].replace("\\", ""), row["instance"].replace("\\", "")
        level[component] = "top" if component == origin else origin.split("/", 1)[0]
    totals = {}
    for row in read_table(powers_path, ["component", "watts"], errors):
        name = row["component"].replace("\\", "")
        watts = number(row["watts"], f"{powers_path}: {name}", errors)
        if name not in level:
            errors.append(f"{powers_path}: {name} is not in the map")
        elif watts is not None:
            totals[level[name]] = totals.get(level[name], 0.0) + watts
    return totals


def activity(item, errors):
    name, _, paths = item.partition("=")
    config_path, _, log_path = paths.partition(",")
    if not name or not log_path:
        errors.append(f"--activity {item}: want LEVEL=CONFIG.toml,RUN.log")
        return None
    try:
        power = tomllib.loads(Path(config_path).read_text())["power"]
        workload, start, end = power["workload"], power["from_ns"], power["to_ns"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        errors.append(f"{config_path}: no [power] workload, from_ns and to_ns ({error})")
        return None
    try:
        log = Path(log_path).read_text()
    except OSError as error:
        errors.append(f"cannot read {log_path}: {error.strerror}")
        return None
    test = workload.partition("=")[2]
    if not re.search(rf"^test {re.escape(test)}\b", log, re.M):
        errors.append(f"{log_path}: no run of test {test}")
    window = []
    for figure in (start, end):
        match = re.search(rf"^FIGURE {re.escape(figure)} (\S+)$", log, re.M)
        value = number(match.group(1), f"{log_path}: {figure}", errors) if match else None
        if match is None:
            errors.append(f"{log_path}: no FIGURE {figure}")
        window.append(value)
    if None in window:
        return None
    return name, test, window


def density_line(net, layer, figures, names):
    line = f"{net:<5} {layer:<10}"
    found = []
    for side in (INSIDE, OUTSIDE):
        for name in names:
            figure = figures.get((name, net, layer, side))
            line += f" {figure[0]:>16.2f}%" if figure else f" {'-':>17}"
            if figure:
                found.append((figure, side, name))
    if not found:
        return line, None
    (use, milliamps, size, place, region), side, name = max(found, key=lambda item: item[0][0])
    line += f"  {milliamps} mA on {size} at {place} ({region}, {name})"
    return line, (use, net, layer, region, name)


def main():
    parser = argparse.ArgumentParser(description="hand-off figures of the merged grid")
    parser.add_argument("--solver", action="append", default=[], help="NAME=DIR")
    parser.add_argument("--regions", required=True)
    parser.add_argument("--layers", required=True, help="layers that must have a figure, comma-separated")
    parser.add_argument("--powers", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--activity", action="append", default=[], help="LEVEL=CONFIG.toml,RUN.log")
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--drop-limit", type=float, required=True, help="percent of the supply")
    parser.add_argument("--bar", type=float, required=True, help="percent of the LEF limit")
    parser.add_argument("--cut-reading", choices=("cut", "both"), required=True)
    args = parser.parse_args()

    errors = []
    partitions = []
    try:
        for line in Path(args.regions).read_text().splitlines():
            if line.strip():
                partitions.append(line.split("=", 1)[0])
    except OSError as error:
        errors.append(f"cannot read {args.regions}: {error.strerror}")
    if not partitions:
        errors.append(f"{args.regions}: no partitions")
    levels = ["top"] + partitions
    layers = [layer for layer in args.layers.split(",") if layer]
    solvers = []
    for item in args.solver:
        name, _, folder = item.partition("=")
        if not name or not folder:
            errors.append(f"--solver {item}: want NAME=DIR")
        else:
            solvers.append((name, Path(folder)))
    if not solvers:
        errors.append("no --solver given")

    # workload and power
    runs = [run for run in (activity(item, errors) for item in args.activity) if run]
    if not args.activity:
        errors.append("no --activity given")
    powers = level_powers(args.powers, args.map, errors)
    for level in levels:
        if powers.get(level, 0.0) <= 0.0:
            errors.append(f"{args.powers}: no power for {level}")

    # figures of each solver
    drop = {}
    density = {}
    area_density = {}
    for solver, folder in solvers:
        for row in read_table(folder / "drop.tsv", ["net", "level", "pins", "drop_mv", "drop_pct",
                                                  "instance", "x", "y"], errors):
            values = [number(row[key], f"{folder / 'drop.tsv'}: {row['net']} {row['level']}", errors)
                      for key in ("drop_mv", "drop_pct")]
            if None not in values:
                drop[(solver, row["net"], row["level"])] = (*values, row["instance"], row["x"], row["y"])
        columns = ["net", "layer", "region", "elements", "use_pct", "ma", "limit_ma", "size", "place",
                   "area_use_pct", "area_ma", "area_limit_ma", "cut_area", "area_place"]
        for row in read_table(folder / "em.tsv", columns, errors):
            where = f"{folder / 'em.tsv'}: {row['net']} {row['layer']}"
            use = number(row["use_pct"], where, errors)
            if use is None or row["region"] == "all":
                continue
            side = OUTSIDE if row["region"] == OUTSIDE else INSIDE
            if side == INSIDE and row["region"] not in partitions:
                errors.append(f"{folder / 'em.tsv'}: region {row['region']} is not a partition")
                continue
            key = (solver, row["net"], row["layer"], side)
            if use >= density.get(key, (-1.0,))[0]:
                density[key] = (use, row["ma"], row["size"], row["place"], row["region"])
            if row["area_use_pct"] == "-":
                continue
            area_use = number(row["area_use_pct"], where, errors)
            if area_use is not None and area_use >= area_density.get(key, (-1.0,))[0]:
                area_density[key] = (area_use, row["area_ma"], row["cut_area"], row["area_place"], row["region"])

    cut_layers = {key[2] for key in area_density}
    for solver, folder in solvers:
        for net in NETS:
            for level in levels:
                if (solver, net, level) not in drop:
                    errors.append(f"missing figure: drop {net} {level} ({solver})")
            for layer in layers:
                for side in (INSIDE, OUTSIDE):
                    if (solver, net, layer, side) not in density:
                        errors.append(f"missing figure: current density {net} {layer} {side} the partitions ({solver})")
                    elif layer in cut_layers and (solver, net, layer, side) not in area_density:
                        errors.append(f"missing figure: current density per square micron of cut {net} {layer} "
                                      f"{side} the partitions ({solver})")

    names = [solver for solver, folder in solvers]
    print(f"merged grid at {args.scale:g} times the peak workload's power, solvers {', '.join(names)}")
    for name, test, (start, end) in runs:
        print(f"activity {name}: test {test}, busy window {start:g} to {end:g} ns")
    print("power at the peak workload: " + ", ".join(f"{level} {1000 * powers.get(level, 0.0):.3f} mW"
                                                      for level in levels)
          + f", in all {1000 * sum(powers.values()):.3f} mW ({args.scale:g} times: "
          f"{1000 * args.scale * sum(powers.values()):.3f} mW)")

    limit_mv = 10 * args.drop_limit * args.supply
    print()
    print(f"drop at the worst cell pin, limit {args.drop_limit:g}% of {args.supply:g} V ({limit_mv:g} mV)")
    print(f"{'net':<5} {'level':<9}" + "".join(f" {name + ' mV':>13} {'%':>7}" for name in names)
          + "  worst pin")
    worst_drop = None
    for net in NETS:
        for level in levels:
            found = [(drop[(name, net, level)], name) for name in names if (name, net, level) in drop]
            line = f"{net:<5} {level:<9}"
            for name in names:
                figure = drop.get((name, net, level))
                line += f" {figure[0]:>13.3f} {figure[1]:>6.3f}%" if figure else f" {'missing':>13} {'':>7}"
            if found:
                (millivolts, percent, instance, x, y), name = max(found, key=lambda item: item[0][0])
                line += f"  {instance} ({x}, {y}), {name}"
                if worst_drop is None or percent > worst_drop[0]:
                    worst_drop = (percent, millivolts, net, level, name)
            print(line)

    print()
    print(f"current density, worst element of each layer inside the partitions' outlines and outside them, "
          f"in percent of the LEF limit (bar {args.bar:g}%)")
    print(f"{'net':<5} {'layer':<10}" + "".join(f" {side + ' ' + name:>17}" for side in (INSIDE, OUTSIDE)
                                                for name in names) + "  worst element")
    worst_density = None
    for net in NETS:
        present = sorted({key[2] for key in density if key[1] == net} | set(layers),
                         key=lambda layer: (layer not in layers, layers.index(layer) if layer in layers else 0, layer))
        for layer in present:
            line, worst = density_line(net, layer, density, names)
            if worst and (worst_density is None or worst[0] > worst_density[0]):
                worst_density = worst
            print(line)

    reading = "judged" if args.cut_reading == "both" else "listed, not judged"
    print()
    print(f"current density of the cut layers per square micron of cut, as above ({reading})")
    worst_area = None
    for net in NETS:
        for layer in sorted({key[2] for key in area_density if key[1] == net},
                            key=lambda layer: (layer not in layers, layers.index(layer) if layer in layers else 0)):
            line, worst = density_line(net, layer, area_density, names)
            if worst and (worst_area is None or worst[0] > worst_area[0]):
                worst_area = worst
            print(line)

    print()
    for error in errors[:50]:
        print(f"error: {error}")
    failed = bool(errors)
    if worst_drop:
        percent, millivolts, net, level, name = worst_drop
        verdict = "PASS" if percent <= args.drop_limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}  drop {percent:.3f}% ({millivolts:.3f} mV) {net} {level} ({name}), "
              f"limit {args.drop_limit:g}%")
    if worst_density:
        use, net, layer, region, name = worst_density
        verdict = "PASS" if use < args.bar else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}  current density {use:.2f}% {net} {layer} {region} ({name}), bar {args.bar:g}%, "
              f"reading per cut")
    if worst_area and args.cut_reading == "both":
        use, net, layer, region, name = worst_area
        verdict = "PASS" if use < args.bar else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}  current density {use:.2f}% {net} {layer} {region} ({name}), bar {args.bar:g}%, "
              f"reading per square micron of cut")
    elif worst_area:
        use, net, layer, region, name = worst_area
        print(f"listed  current density {use:.2f}% {net} {layer} {region} ({name}) per square micron of cut, "
              f"not judged")
    if failed or not worst_drop or not worst_density or (args.cut_reading == "both" and not worst_area):
        print(f"FAIL  merged hand-off  {len(errors)} errors")
        return 1
    print("PASS  merged hand-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
