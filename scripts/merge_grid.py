#!/usr/bin/env python3
"""Merge the supply grid and the cells of both levels into one DEF.

usage: merge_grid.py --top TOP.def --block MASTER=BLOCK.def [--block ...] --out MERGED.def --map MAP.tsv
                     [--top-power TOP.tsv --block-power MASTER=BLOCK.tsv ... --powers POWERS.tsv]

Each placement of a hardened block in the top DEF is replaced by the block's
own components and supply wiring, moved to where the block stands. Only R0
placements are taken: the top places its partitions unturned, and any other
orientation stops the merge. Signal nets are left out; the IR solver needs the
supply nets, the cells and their powers only. Filler and tap cells are left
out (--drop), since they draw no current.

With the power options, each merged component gets the power of its own
level's table (the sign-off power run's power/instances.tsv, or its copy with
leakage at the rated junction); a component with no row stops the merge.

The map lists each merged component with the top-level instance path that its
power comes from: for a component of a block, the block instance's name, a '/'
and the component's name in the block's own DEF.
"""

import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)((?:\s+-?\d+)?)\s*\)")
WIRING = ("ROUTED", "FIXED", "COVER", "SHIELD", "RECT", "POLYGON")


class MergeError(Exception):
    pass


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise MergeError(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    die = re.search(r"^DIEAREA .*;$", text, re.M)
    if not (units and design and die):
        raise MergeError(f"{path}: no UNITS, DESIGN or DIEAREA")
    sections = {}
    for name in ("VIAS", "COMPONENTS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise MergeError(f"{path}: no {name} section")
        sections[name] = [s.strip() for s in match.group(1).split(";") if s.strip()]
    return {"units": int(units.group(1)), "design": design.group(1), "die": die.group(0),
            "sections": sections, "path": path}


def statement_name(statement, where):
    tokens = statement.split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise MergeError(f"{where}: cannot parse '{statement[:60]}'")
    return tokens[1]


def shift_points(text, dx, dy):
    def move(match):
        x, y, extension = match.groups()
        x = x if x == "*" else str(int(x) + dx)
        y = y if y == "*" else str(int(y) + dy)
        return f"( {x} {y}{extension} )"
    return POINT.sub(move, text)


def split_net(statement, where):
    """The net's name, its connections and its wiring parts ('+ ROUTED ...', '+ RECT ...')."""
    parts = re.split(r"\s\+\s+(?=[A-Z])", " " + statement.split(None, 2)[2] if len(statement.split()) > 2 else "")
    connections = parts[0].strip()
    wiring = []
    for part in parts[1:]:
        keyword = part.split()[0]
        if keyword in WIRING:
            wiring.append("+ " + part.strip())
        elif keyword in ("SHAPE", "STYLE", "MASK") and wiring:
            # these belong to the wiring part before them
            wiring[-1] += " + " + part.strip()
        elif keyword not in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "VOLTAGE", "FIXEDBUMP", "PROPERTY"):
            raise MergeError(f"{where}: cannot parse '+ {keyword}'")
    return connections, wiring


def placement(statement, where):
    match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
    if not match:
        return None
    return match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)


def read_powers(path):
    powers = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise MergeError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t")[0] != "instance" or lines[0].split("\t")[-1] != "total_w":
        raise MergeError(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            powers[fields[0].replace("\\", "")] = float(fields[-1])
        except (ValueError, IndexError):
            raise MergeError(f"{path}:{number}: cannot parse '{line}'")
    if not powers:
        raise MergeError(f"{path}: no instances")
    return powers


def write_powers(args, mapping, placements):
    if not args.top_power or not args.block_power:
        raise MergeError("--powers needs --top-power and --block-power")
    top = read_powers(args.top_power)
    blocks = {}
    for item in args.block_power:
        master, _, path = item.partition("=")
        blocks[master] = read_powers(path)
    instances = {instance: master for instance, master, dx, dy in placements}
    rows = []
    level_sum = {}
    for component, origin in mapping:
        instance, _, inner = origin.partition("/")
        if inner and instance in instances:
            table = blocks.get(instances[instance])
            if table is None:
                raise MergeError(f"no --block-power for {instances[instance]}")
            key = inner.replace("\\", "")
        else:
            table, key = top, origin.replace("\\", "")
            instance = ""
        if key not in table:
            raise MergeError(f"no power for {origin}")
        level_sum[instance] = level_sum.get(instance, 0.0) + table[key]
        if table[key] > 0:
            rows.append((component, table[key]))
    with open(args.powers, "w") as out:
        out.write("component\twatts\n")
        for component, watts in rows:
            out.write(f"{component}\t{watts:.6e}\n")
    print(f"merge_grid: top cells {1000 * level_sum.get('', 0.0):.3f} mW")
    for instance in instances:
        # the top's own row for a block placement holds none of the block's power
        if instance.replace("\\", "") not in top:
            raise MergeError(f"{args.top_power}: no row for {instance}")
        print(f"merge_grid: {instance} cells {1000 * level_sum.get(instance, 0.0):.3f} mW")
    print(f"merge_grid: {len(rows)} powers, {1000 * sum(w for c, w in rows):.3f} mW -> {args.powers}")


def main():
    parser = argparse.ArgumentParser(description="merge the supply grids of a top and its hardened blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="MASTER=BLOCK.def")
    parser.add_argument("--out", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--drop", default="FILLER_,TAP_", help="component name prefixes left out")
    parser.add_argument("--top-power")
    parser.add_argument("--block-power", action="append", default=[], help="MASTER=instances.tsv")
    parser.add_argument("--powers")
    parser.add_argument("--regions", help="write NAME=X1,Y1,X2,Y2 (um) of each block placement to this file")
    args = parser.parse_args()

    try:
        top = read_def(args.top)
        blocks = {}
        for item in args.block:
            master, _, path = item.partition("=")
            if not path:
                raise MergeError(f"--block {item}: want MASTER=PATH")
            blocks[master] = read_def(path)
            if blocks[master]["units"] != top["units"]:
                raise MergeError(f"{path}: other database units than the top")
        if not blocks:
            raise MergeError("no --block given")
        nets = args.nets.split(",")
        drop = tuple(p for p in args.drop.split(",") if p)

        # vias: the top's, then each block's under a prefix of its own
        vias = list(top["sections"]["VIAS"])
        for master, block in blocks.items():
            for statement in block["sections"]["VIAS"]:
                name = statement_name(statement, f"{block['path']} VIAS")
                vias.append(statement.replace(f"- {name} ", f"- {master}__{name} ", 1))

        # components
        components = []
        mapping = []
        placements = []
        for statement in top["sections"]["COMPONENTS"]:
            tokens = statement.split()
            name, master = tokens[1], tokens[2]
            if master in blocks:
                placed = placement(statement, f"{args.top} {name}")
                if placed is None:
                    raise MergeError(f"{args.top}: block {name} is not placed")
                if placed[3] != "N":
                    raise MergeError(f"{args.top}: block {name} stands {placed[3]}; only N (R0) is merged")
                placements.append((name, master, placed[1], placed[2]))
                continue
            if name.startswith(drop):
                continue
            components.append(statement)
            mapping.append((name, name))
        if not placements:
            raise MergeError(f"{args.top}: no placement of {', '.join(blocks)}")
        for serial, (instance, master, dx, dy) in enumerate(placements):
            block = blocks[master]
            for index, statement in enumerate(block["sections"]["COMPONENTS"]):
                tokens = statement.split()
                name = tokens[1]
                if name.startswith(drop):
                    continue
                placed = placement(statement, f"{block['path']} {name}")
                if placed is None:
                    raise MergeError(f"{block['path']}: component {name} is not placed")
                new_name = f"b{serial}_{index}"
                rest = statement.split(None, 3)[3]
                components.append(f"- {new_name} {tokens[2]} {shift_points(rest, dx, dy)}")
                mapping.append((new_name, f"{instance}/{name}"))

        # supply nets: the top's wiring, then each placement's, moved
        special = []
        for net in nets:
            found = [s for s in top["sections"]["SPECIALNETS"] if statement_name(s, args.top) == net]
            if len(found) != 1:
                raise MergeError(f"{args.top}: {len(found)} special nets {net}")
            connections, wiring = split_net(found[0], f"{args.top} {net}")
            pins = " ".join(c for c in re.findall(r"\(\s*[^()]*\)", connections) if c.split()[1] == "*")
            body = list(wiring)
            for instance, master, dx, dy in placements:
                block = blocks[master]
                found = [s for s in block["sections"]["SPECIALNETS"] if statement_name(s, block["path"]) == net]
                if len(found) != 1:
                    raise MergeError(f"{block['path']}: {len(found)} special nets {net}")
                _, block_wiring = split_net(found[0], f"{block['path']} {net}")
                block_vias = [statement_name(s, block["path"]) for s in block["sections"]["VIAS"]]
                for part in block_wiring:
                    part = shift_points(part, dx, dy)
                    for via in block_vias:
                        part = re.sub(rf"(?<=\s){re.escape(via)}(?=\s|$)", f"{master}__{via}", part)
                    body.append(part)
            use = "GROUND" if net.upper().startswith("VSS") else "POWER"
            if not body:
                raise MergeError(f"{net}: no wiring")
            special.append(f"- {net} {pins} + USE {use}\n  " + "\n  ".join(body))

        with open(args.out, "w") as out:
            out.write(f"# generated by scripts/merge_grid.py from {args.top} and "
                      f"{', '.join(b['path'] for b in blocks.values())}\n")
            out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\n")
            out.write(f"DESIGN {top['design']}_merged ;\nUNITS DISTANCE MICRONS {top['units']} ;\n{top['die']}\n")
            out.write(f"VIAS {len(vias)} ;\n" + "".join(f"    {v} ;\n" for v in vias) + "END VIAS\n")
            out.write(f"COMPONENTS {len(components)} ;\n" + "".join(f"    {c} ;\n" for c in components)
                      + "END COMPONENTS\n")
            out.write(f"SPECIALNETS {len(special)} ;\n" + "".join(f"    {s} ;\n" for s in special)
                      + "END SPECIALNETS\nEND DESIGN\n")
        with open(args.map, "w") as out:
            out.write("component\tinstance\n")
            for new_name, origin in mapping:
                out.write(f"{new_name}\t{origin}\n")
        if args.powers:
            write_powers(args, mapping, placements)
        if args.regions:
            with open(args.regions, "w") as out:
                for instance, master, dx, dy in placements:
                    die = [int(v) for v in re.findall(r"-?\d+", blocks[master]["die"])]
                    if len(die) != 4:
                        raise MergeError(f"{blocks[master]['path']}: DIEAREA is not one rectangle")
                    box = [dx + die[0], dy + die[1], dx + die[2], dy + die[3]]
                    out.write(f"{instance}=" + ",".join(f"{v / top['units']:.3f}" for v in box) + "\n")
        print(f"merge_grid: {len(components)} components ({len(placements)} block placements), "
              f"{len(vias)} vias, nets {', '.join(nets)} -> {args.out}")
    except MergeError as error:
        print(f"merge_grid: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
