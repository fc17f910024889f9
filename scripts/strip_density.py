#!/usr/bin/env python3
"""usage: strip_density.py PLACED.def LEF... [--halo UM] [--own-column-min SHARE] [--read-stage NAME...] [--held-min SHARE]

Placement density of the top's bands and strips, and where each bank's own
registers stand. The bands are read from the placed macros: the port strip
below the partitions, the pin channel above them, each bank row with the area
beside it and its gaps, and the strips between bank rows and above the last,
each split into the columns of the banks that face it. Density is the cell
area over the area of the rows in the region, which the floorplan has already
cut at every macro and its keep-out.

The own-column test counts, for each bank, its queue registers, the registers
of its read stage named by --read-stage, and the cells of the placement box
that holds its queues (the pick logic among them), and fails with --held-min
where any of them stands outside the bank's own column.
"""

import argparse
import re
import sys
from pathlib import Path

PARTITION = "cep_quad"
BANK = "RM_IHPSG13_2P_512x32_c2_bm_bist"
BANK_REGISTER = re.compile(r"u_accum\.g_bank\[(\d+)\]\.u_bank\.(?!u_sram)(\w+)")
SIDE_MIN_UM = 100.0
PINS_NORTH = ("FS", "MX", "S", "R180")


def fail(message):
    sys.exit(f"strip density: FAIL {message}")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    return match.group(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", Path(path).read_text(), re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, sizes):
    text = Path(path).read_text()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        site, x, y, count, step = match.groups()
        x, y, count, step = int(x) / unit, int(y) / unit, int(count), int(step) / unit
        rows.append((x, y, x + count * step))
    if not rows:
        fail("no rows in the DEF")
    row_height = min((b[1] - a[1] for a, b in zip(sorted(rows, key=lambda r: r[1]),
                                                  sorted(rows, key=lambda r: r[1])[1:]) if b[1] > a[1]),
                     default=None)
    if row_height is None:
        fail("one row height only")
    cells = []
    macros = []
    for body in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          body, re.S)
        if not match:
            if re.search(r"-\s+\S+\s+\S+", body):
                fail(f"unplaced component in: {body.strip()[:80]}")
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / unit, int(y) / unit
        region = re.search(r"\+\s+REGION\s+(\S+)", body)
        item = (name.replace("\\", ""), master, (x, y, x + width, y + height), orient,
                region.group(1) if region else None)
        (macros if master in (PARTITION, BANK) else cells).append(item)
    return rows, row_height, cells, macros


def overlap(a0, a1, b0, b1):
    return max(0.0, min(a1, b1) - max(a0, b0))


class Region:
    def __init__(self, name, x0, y0, x1, y1):
        self.name, self.box = name, (x0, y0, x1, y1)
        self.row_area = self.cell_area = 0.0
        self.cells = 0

    def holds(self, x, y):
        x0, y0, x1, y1 = self.box
        return x0 <= x < x1 and y0 <= y < y1


def columns(faces, west, east, halo):
    """Split a strip's width into the columns of the banks that face it: each
    runs to the middle of the gap beside it, and what lies beyond the outer
    columns is the strip's west or east part when it is wide enough."""
    spans = sorted((box[0], box[2]) for box in faces)
    merged = []
    for span in spans:
        if merged and span[0] < merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], span[1]))
        else:
            merged.append(span)
    parts = []
    edges = [west]
    for left, right in zip(merged, merged[1:]):
        edges.append((left[1] + right[0]) / 2)
    edges.append(east)
    first = merged[0][0] - halo if merged[0][0] - west > SIDE_MIN_UM else west
    last = merged[-1][1] + halo if east - merged[-1][1] > SIDE_MIN_UM else east
    if first > west:
        parts.append(("west", west, first))
    for k in range(len(merged)):
        parts.append((f"column {k}", max(edges[k], first), min(edges[k + 1], last)))
    if last < east:
        parts.append(("east", last, east))
    return parts, merged


def main():
    parser = argparse.ArgumentParser(usage=__doc__.splitlines()[0][7:])
    parser.add_argument("placed")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--halo", type=float, default=10.0)
    parser.add_argument("--own-column-min", type=float)
    parser.add_argument("--read-stage", nargs="+", default=[])
    parser.add_argument("--held-min", type=float)
    args = parser.parse_args()

    sizes = read_sizes(args.lefs)
    rows, row_height, cells, macros = read_def(args.placed, sizes)
    west = min(r[0] for r in rows)
    east = max(r[2] for r in rows)
    south = min(r[1] for r in rows)
    north = max(r[1] for r in rows) + row_height
    partitions = [m for m in macros if m[1] == PARTITION]
    banks = [m for m in macros if m[1] == BANK]
    if not partitions or not banks:
        fail(f"{len(partitions)} partitions and {len(banks)} banks in the DEF")

    bank_rows = {}
    for bank in banks:
        bank_rows.setdefault(round(bank[2][1], 2), []).append(bank)
    levels = sorted(bank_rows)
    quad_south = min(p[2][1] for p in partitions)
    quad_north = max(p[2][3] for p in partitions)
    halo = args.halo

    regions = [Region("south strip", west, south, east, quad_south),
               Region("partition row", west, quad_south, east, quad_north),
               Region("pin channel", west, quad_north, east, levels[0])]
    strips = []
    floor = None
    for k, level in enumerate(levels):
        row = sorted(bank_rows[level], key=lambda b: b[2][0])
        letter = "ABCDEFGH"[k]
        top = max(b[2][3] for b in row)
        ceiling = levels[k + 1] if k + 1 < len(levels) else north
        # a row standing back to back on the row below takes the narrow gap
        # between them
        base = floor if floor is not None and level - floor <= 2 * halo + row_height else level
        floor = top
        edge = west
        for bank in row + [None]:
            right = bank[2][0] if bank else east
            name = f"beside row {letter}" if right - edge > SIDE_MIN_UM else f"gaps of row {letter}"
            regions.append(Region(name, edge, base, right, top))
            edge = bank[2][2] if bank else east
        if ceiling - top > 2 * halo + row_height:
            faces = [b for b in row if b[3] in PINS_NORTH]
            if k + 1 < len(levels):
                faces += [b for b in bank_rows[levels[k + 1]] if b[3] not in PINS_NORTH]
            strips.append((f"S{len(strips) + 1}", top, ceiling, faces))

    bank_column = {}
    for name, bottom, top, faces in strips:
        if not faces:
            regions.append(Region(f"{name}", west, bottom, east, top))
            continue
        parts, merged = columns([b[2] for b in faces], west, east, halo)
        for part, x0, x1 in parts:
            regions.append(Region(f"{name} {part}", x0, bottom, x1, top))
        for bank in faces:
            centre = (bank[2][0] + bank[2][2]) / 2
            for part, x0, x1 in parts:
                if x0 <= centre < x1:
                    bank_column[bank[0]] = f"{name} {part}"

    for x0, y, x1 in rows:
        for region in regions:
            rx0, ry0, rx1, ry1 = region.box
            if ry0 <= y + row_height / 2 < ry1:
                region.row_area += overlap(x0, x1, rx0, rx1) * row_height
    registers = {}
    boxes = {}
    lost = 0
    for name, master, box, orient, box_name in cells:
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        area = (box[2] - box[0]) * (box[3] - box[1])
        home = next((r for r in regions if r.holds(x, y)), None)
        if home is None:
            lost += 1
            continue
        home.cell_area += area
        home.cells += 1
        if box_name is not None:
            boxes.setdefault(box_name, []).append(home.name)
        match = BANK_REGISTER.match(name)
        if match:
            kind = "queue" if match.group(2) == "g_queue" else \
                "read" if any(re.match(rf"{stage}(?![a-z_])", match.group(2)) for stage in args.read_stage) else "other"
            registers.setdefault(int(match.group(1)), []).append((home.name, kind, box_name))
    if lost:
        fail(f"{lost} cells outside every region")

    total_rows = sum(r.row_area for r in regions)
    total_cells = sum(r.cell_area for r in regions)
    print(f"{'region':<22} {'x from':>8} {'x to':>8} {'y from':>8} {'y to':>8} "
          f"{'rows um2':>10} {'cells':>6} {'cells um2':>10} {'density':>8}")
    for region in regions:
        x0, y0, x1, y1 = region.box
        density = f"{100 * region.cell_area / region.row_area:7.1f}%" if region.row_area > 0 else "    none"
        print(f"{region.name:<22} {x0:8.2f} {x1:8.2f} {y0:8.2f} {y1:8.2f} "
              f"{region.row_area:10.0f} {region.cells:6d} {region.cell_area:10.0f} {density}")
    for name, bottom, top, faces in strips:
        inside = [r for r in regions if r.name.startswith(name + " ") or r.name == name]
        rows_area = sum(r.row_area for r in inside)
        cell_area = sum(r.cell_area for r in inside)
        print(f"strip {name}: {top - bottom:.2f} um high, {cell_area:.0f} um2 of cells on {rows_area:.0f} um2 "
              f"of rows, {100 * cell_area / rows_area:.1f}%")
    print(f"top: {sum(r.cells for r in regions)} cells, {total_cells:.0f} um2 on {total_rows:.0f} um2 of rows, "
          f"{100 * total_cells / total_rows:.1f}%")

    faults = []
    for bank in sorted(banks, key=lambda b: int(re.search(r"\[(\d+)\]", b[0]).group(1))):
        index = int(re.search(r"\[(\d+)\]", bank[0]).group(1))
        home = bank_column.get(bank[0])
        found = registers.get(index, [])
        if home is None or not found:
            faults.append(f"bank {index} faces no strip or has no registers")
            continue
        share = sum(1 for r, _, _ in found if r == home) / len(found)
        queues = [r for r, kind, _ in found if kind == "queue"]
        queue_share = sum(1 for r in queues if r == home) / len(queues) if queues else 0.0
        line = (f"bank {index}: {len(found)} registers, {100 * share:.1f}% in its own column ({home}), "
                f"queues {100 * queue_share:.1f}% of {len(queues)}")
        held = {("queues", queue_share, len(queues))}
        if args.read_stage:
            reads = [r for r, kind, _ in found if kind == "read"]
            read_share = sum(1 for r in reads if r == home) / len(reads) if reads else 0.0
            owners = {b for _, kind, b in found if kind == "queue" and b is not None}
            members = [r for b in owners for r in boxes.get(b, [])]
            box_share = sum(1 for r in members if r == home) / len(members) if members else 0.0
            line += (f", read stage {100 * read_share:.1f}% of {len(reads)}, "
                     f"its box {100 * box_share:.1f}% of {len(members)} cells")
            held |= {("read stage", read_share, len(reads)), ("box", box_share, len(members))}
        print(line)
        if args.held_min is not None:
            for label, value, count in sorted(held):
                if count == 0 or value < args.held_min:
                    faults.append(f"bank {index} keeps {100 * value:.1f}% of its {count} {label} cells in {home}, "
                                  f"under {100 * args.held_min:.0f}%")
        if args.own_column_min is not None and share < args.own_column_min:
            faults.append(f"bank {index} keeps {100 * share:.1f}% of its registers in {home}, "
                          f"under {100 * args.own_column_min:.0f}%")
    for fault in faults:
        print(f"strip density: FAIL {fault}")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
