#!/usr/bin/env python3
"""Copy each level's sign-off power table with its leakage bounded at the rated junction.

usage: hot_leakage.py --cells HOT.lib --cells-low LOW.lib --macro SRAM.lib ... --level NAME=IN.tsv,OUT.tsv ...
                      (--spice DIR | --process-factor F) [--volts 1.2] [--temperature 125]

A standard cell takes the largest of its leakage values in HOT.lib (state
values and cell_leakage_power), which is characterized above the supply. An
SRAM view exists only below the supply (the --macro views), so its value is
scaled by the largest HOT.lib / LOW.lib ratio over the standard cells. Every
leakage is then multiplied by the ratio of the typical to the slow process's
off current, which --spice takes from the kit's device models. Internal and
switching power are kept.
"""

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
UNITS = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12, "fW": 1e-15}
TOKEN = re.compile(r'([A-Za-z_]\w*)\s*\(([^()]*)\)\s*\{|(\})|([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')
CHECK_CELL = "sg13g2_inv_1"
CHECK_TOLERANCE = 0.10


class LeakageError(Exception):
    pass


def read_liberty(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise LeakageError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    library = {"path": path, "cells": {}, "unit": None, "voltage": None, "temperature": None}
    stack = []
    for match in TOKEN.finditer(text):
        group, argument, close, name, value = match.groups()
        if group:
            stack.append((group, argument.strip().strip('"')))
            if group == "cell" and len(stack) == 2:
                library["cells"][stack[-1][1]] = {"cell": None, "states": []}
            elif group == "leakage_power" and len(stack) == 3 and stack[1][0] == "cell":
                library["cells"][stack[1][1]]["states"].append({})
            continue
        if close:
            if not stack:
                raise LeakageError(f"{path}: unbalanced braces")
            stack.pop()
            continue
        value = value.strip().strip('"')
        path_names = [entry[0] for entry in stack]
        if path_names == ["library"]:
            if name == "leakage_power_unit":
                unit = re.fullmatch(r"(\d*\.?\d*)\s*([munpf]?W)", value)
                if not unit:
                    raise LeakageError(f"{path}: cannot read leakage_power_unit '{value}'")
                library["unit"] = float(unit.group(1) or 1) * UNITS[unit.group(2)]
            elif name in ("nom_voltage", "nom_temperature"):
                library["voltage" if name == "nom_voltage" else "temperature"] = float(value)
        elif path_names == ["library", "cell"] and name == "cell_leakage_power":
            library["cells"][stack[1][1]]["cell"] = float(value)
        elif path_names == ["library", "cell", "leakage_power"] and name in ("value", "when"):
            library["cells"][stack[1][1]]["states"][-1][name] = value
    if stack:
        raise LeakageError(f"{path}: unbalanced braces")
    if library["unit"] is None or library["voltage"] is None or library["temperature"] is None:
        raise LeakageError(f"{path}: no leakage_power_unit, nom_voltage or nom_temperature")
    if not library["cells"]:
        raise LeakageError(f"{path}: no cells")
    return library


def largest(library, cell):
    entry = library["cells"].get(cell)
    if entry is None:
        raise LeakageError(f"{library['path']}: no cell {cell}")
    values = [float(state["value"]) for state in entry["states"] if "value" in state]
    if entry["cell"] is not None:
        values.append(entry["cell"])
    if not values:
        raise LeakageError(f"{library['path']}: {cell} has no leakage value")
    return max(values) * library["unit"]


def state_value(library, cell, when):
    for state in library["cells"][cell]["states"]:
        if state.get("when", "").replace(" ", "") == when:
            return float(state["value"]) * library["unit"]
    raise LeakageError(f"{library['path']}: {cell} has no leakage state {when}")


def supply_ratio(hot, low):
    worst = (0.0, None)
    for cell in hot["cells"]:
        if cell not in low["cells"]:
            continue
        low_value = largest(low, cell)
        if low_value <= 0:
            continue
        ratio = largest(hot, cell) / low_value
        if ratio > worst[0]:
            worst = (ratio, cell)
    if worst[1] is None:
        raise LeakageError(f"{hot['path']} and {low['path']} share no cell with leakage")
    return worst


# spice decks for the process factor

def deck(corner, volts, temperature):
    return f"""off current and {CHECK_CELL} leakage, {corner}, {volts} V, {temperature} C
.lib cornerMOSlv.lib mos_{corner}
.include sg13g2_stdcell.spice
.temp {temperature}

* off devices at the inverter's sizes, gate at the source
vn drain_n 0 {volts}
xn drain_n 0 0 0 sg13_lv_nmos w=740n l=130n ng=1 m=1
vpd supply_p 0 {volts}
vp drain_p 0 0
xp drain_p supply_p supply_p supply_p sg13_lv_pmos w=1.12u l=130n ng=1 m=1

* the inverter in both input states
vlow supply_low 0 {volts}
xlow out_low 0 supply_low 0 {CHECK_CELL}
vhigh supply_high 0 {volts}
vin in_high 0 {volts}
xhigh out_high in_high supply_high 0 {CHECK_CELL}

.control
op
let nmos_off = -i(vn)
let pmos_off = i(vp)
let inverter_low = -i(vlow) * {volts}
let inverter_high = -i(vhigh) * {volts}
print nmos_off
print pmos_off
print inverter_low
print inverter_high
.endc
.end
"""


def simulate(folder, corner, volts, temperature):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise LeakageError("PDK_ROOT is not set")
    init = Path(pdk_root) / "ihp-sg13g2/libs.tech/ngspice/.spiceinit"
    if shutil.which("ngspice") is None:
        raise LeakageError("no ngspice on PATH")
    folder.mkdir(parents=True, exist_ok=True)
    try:
        shutil.copyfile(init, folder / ".spiceinit")
    except OSError as error:
        raise LeakageError(f"cannot copy {init}: {error.strerror}")
    name = f"{corner}_{volts:.2f}".replace(".", "p")
    (folder / f"{name}.sp").write_text(deck(corner, volts, temperature))
    environment = dict(os.environ, PDK="ihp-sg13g2")
    try:
        run = subprocess.run(["ngspice", "-b", f"{name}.sp"], cwd=folder, env=environment,
                             capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        raise LeakageError(f"ngspice on {name}.sp ran past 120 s")
    (folder / f"{name}.log").write_text(run.stdout + run.stderr)
    values = dict(re.findall(r"^(\w+) = (\S+)$", run.stdout, re.M))
    wanted = ("nmos_off", "pmos_off", "inverter_low", "inverter_high")
    if run.returncode != 0 or any(key not in values for key in wanted):
        raise LeakageError(f"ngspice on {folder / name}.sp: exit {run.returncode}, no {', '.join(wanted)}")
    result = {key: float(values[key]) for key in wanted}
    if not all(math.isfinite(value) and value > 0 for value in result.values()):
        raise LeakageError(f"ngspice on {name}.sp: {result}")
    return result


def process_factor(folder, hot, volts, temperature):
    results = {corner: simulate(folder, corner, volts, temperature) for corner in ("tt", "ss", "ff")}
    typical = {kind: results["tt"][kind] / results["ss"][kind] for kind in ("nmos_off", "pmos_off")}
    fast = {kind: results["ff"][kind] / results["ss"][kind] for kind in ("nmos_off", "pmos_off")}
    for corner, figures in results.items():
        print(f"hot: {corner} at {volts:g} V, {temperature:g} C: nmos off {figures['nmos_off'] * 1e9:.4f} nA, "
              f"pmos off {figures['pmos_off'] * 1e9:.4f} nA")
    print(f"hot: off current tt/ss nmos {typical['nmos_off']:.2f}, pmos {typical['pmos_off']:.2f}; "
          f"ff/ss nmos {fast['nmos_off']:.2f}, pmos {fast['pmos_off']:.2f}")

    # the slow views must be the ss devices, or the ratio does not apply to them
    check = simulate(folder, "ss", hot["voltage"], hot["temperature"])
    for key, when in (("inverter_low", "!A&Y"), ("inverter_high", "A&!Y")):
        listed = state_value(hot, CHECK_CELL, when)
        print(f"hot: {CHECK_CELL} {when} at {hot['voltage']:g} V, {hot['temperature']:g} C: "
              f"ss devices {check[key] * 1e12:.1f} pW, {Path(hot['path']).name} {listed * 1e12:.1f} pW")
        if abs(check[key] / listed - 1) > CHECK_TOLERANCE:
            raise LeakageError(f"{CHECK_CELL} {when}: the ss devices give {check[key] * 1e12:.1f} pW against "
                               f"{listed * 1e12:.1f} pW in {hot['path']}, over {CHECK_TOLERANCE:.0%} apart")

    # the rule must cover the cell that the decks simulate in the typical process
    factor = max(typical.values())
    bound = largest(hot, CHECK_CELL) * factor
    simulated = max(results["tt"]["inverter_low"], results["tt"]["inverter_high"])
    print(f"hot: {CHECK_CELL} bound {bound * 1e12:.1f} pW, tt devices at {volts:g} V {simulated * 1e12:.1f} pW")
    if bound < simulated:
        raise LeakageError(f"{CHECK_CELL}: the bound {bound * 1e12:.1f} pW is below the tt devices' "
                           f"{simulated * 1e12:.1f} pW")
    return factor, max(fast.values())


# power tables

def read_table(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise LeakageError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != HEADER:
        raise LeakageError(f"{path}: unexpected header")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER):
                raise ValueError
            values = [float(value) for value in fields[2:]]
            if not all(math.isfinite(value) for value in values):
                raise ValueError
        except ValueError:
            raise LeakageError(f"{path}:{number}: cannot parse '{line}'")
        rows.append((fields[0], fields[1], *values))
    if not rows:
        raise LeakageError(f"{path}: no instances")
    return rows


def main():
    parser = argparse.ArgumentParser(description="leakage at the rated junction in each level's power table")
    parser.add_argument("--cells", required=True, help="standard-cell Liberty above the supply, at the junction")
    parser.add_argument("--cells-low", required=True, help="standard-cell Liberty below the supply, same corner")
    parser.add_argument("--macro", action="append", default=[], help="SRAM Liberty below the supply")
    parser.add_argument("--level", action="append", default=[], help="NAME=IN.tsv,OUT.tsv")
    parser.add_argument("--spice", help="folder for the process factor's decks")
    parser.add_argument("--process-factor", type=float, help="apply this factor in place of the decks")
    parser.add_argument("--volts", type=float, default=1.2)
    parser.add_argument("--temperature", type=float, default=125.0)
    args = parser.parse_args()

    try:
        if not args.level:
            raise LeakageError("no --level given")
        hot = read_liberty(args.cells)
        low = read_liberty(args.cells_low)
        for library in (hot, low):
            if library["temperature"] != args.temperature:
                raise LeakageError(f"{library['path']} is at {library['temperature']:g} C, not {args.temperature:g} C")
        if not low["voltage"] < args.volts <= hot["voltage"]:
            raise LeakageError(f"{args.volts:g} V is not between {low['voltage']:g} and {hot['voltage']:g} V")
        ratio, ratio_cell = supply_ratio(hot, low)
        print(f"hot: standard cells from {args.cells} ({hot['voltage']:g} V, {hot['temperature']:g} C), "
              f"largest leakage value of each cell")
        print(f"hot: largest {hot['voltage']:g} V / {low['voltage']:g} V leakage ratio {ratio:.3f} ({ratio_cell})")

        macros = {}
        for path in args.macro:
            library = read_liberty(path)
            if library["temperature"] != args.temperature or library["voltage"] != low["voltage"]:
                raise LeakageError(f"{path} is at {library['voltage']:g} V, {library['temperature']:g} C")
            for cell in library["cells"]:
                macros[cell] = largest(library, cell) * ratio
                print(f"hot: {cell} {largest(library, cell) * 1e6:.4f} uW at {library['voltage']:g} V "
                      f"times {ratio:.3f}: {macros[cell] * 1e6:.4f} uW")

        if args.process_factor is not None:
            factor, fast = args.process_factor, None
            print(f"hot: process factor {factor:g}, given")
        elif args.spice:
            factor, fast = process_factor(Path(args.spice), hot, args.volts, args.temperature)
            print(f"hot: process factor {factor:.2f} (typical over slow process, larger of nmos and pmos)")
        else:
            raise LeakageError("give --spice or --process-factor")

        levels = {}
        for item in args.level:
            name, _, paths = item.partition("=")
            source, _, target = paths.partition(",")
            if not name or not target:
                raise LeakageError(f"--level {item}: want NAME=IN.tsv,OUT.tsv")
            levels[name] = (read_table(source), Path(target))

        results = {}
        for name, (rows, target) in levels.items():
            out = ["\t".join(HEADER)]
            sums = {"cold": 0.0, "hot": 0.0, "before": 0.0, "after": 0.0, "sram_cold": 0.0, "sram_hot": 0.0}
            blocks = []
            for instance, cell, internal, switching, leakage, total in rows:
                if cell in levels:
                    if internal or switching or leakage or total:
                        raise LeakageError(f"{name}: block {instance} carries power of its own")
                    blocks.append((instance, cell))
                    out.append("\t".join([instance, cell] + [repr(0.0)] * 4))
                    continue
                if cell in macros:
                    bound = macros[cell] * factor
                    sums["sram_cold"] += leakage
                    sums["sram_hot"] += bound
                else:
                    bound = largest(hot, cell) * factor
                hot_total = internal + switching + bound
                sums["cold"] += leakage
                sums["hot"] += bound
                sums["before"] += total
                sums["after"] += hot_total
                out.append("\t".join([instance, cell, repr(internal), repr(switching), repr(bound), repr(hot_total)]))
            target.parent.mkdir(parents=True, exist_ok=True)
            target.with_name(target.name + ".tmp").write_text("\n".join(out) + "\n")
            results[name] = (sums, blocks, target)

        print(f"{'level':<24} {'leakage 25 C':>13} {'bound 125 C':>12} {'total before':>13} {'total after':>12}")

        def line(label, cold, bound, before=None, after=None):
            totals = (f"{before * 1e3:>10.3f} mW {after * 1e3:>9.3f} mW" if before is not None
                      else f"{'-':>13} {'-':>12}")
            print(f"{label:<24} {cold * 1e3:>10.4f} mW {bound * 1e3:>9.4f} mW {totals}")

        for name, (sums, blocks, target) in results.items():
            line(name, sums["cold"], sums["hot"], sums["before"], sums["after"])
            if sums["sram_cold"]:
                line(f"  {name} SRAMs", sums["sram_cold"], sums["sram_hot"])

        # the block is every level that no other level places, with the levels that it places
        placed = {cell for sums, blocks, target in results.values() for instance, cell in blocks}
        roots = [name for name, (sums, blocks, target) in results.items() if name not in placed and blocks]
        if roots:
            block = {"cold": 0.0, "hot": 0.0, "before": 0.0, "after": 0.0}
            count = 0
            for name in roots:
                sums, blocks, target = results[name]
                for key in block:
                    block[key] += sums[key] + sum(results[cell][0][key] for instance, cell in blocks)
                count += len(blocks)
            line(f"block ({count} blocks)", block["cold"], block["hot"], block["before"], block["after"])
            if fast:
                extra = block["hot"] * (fast / factor - 1)
                print(f"hot: a fast-process die would leak {fast / factor:.2f} times these bounds: "
                      f"{(block['hot'] + extra) * 1e3:.3f} mW in the block, {(block['after'] + extra) * 1e3:.3f} mW "
                      f"in all")
        for name, (sums, blocks, target) in results.items():
            target.with_name(target.name + ".tmp").replace(target)
            print(f"hot: {name} -> {target}")
    except LeakageError as error:
        print(f"hot: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
