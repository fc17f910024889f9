#!/usr/bin/env python3
"""Copy a standard-cell LEF with each supply pin cut down to one contact on its rail strip.

usage: cell_contacts.py CELLS.lef OUT.lef

OpenROAD's IR solver joins a cell's supply terminal by a 1 mOhm link to every
rail node under the pin. A cell's supply pin is a strip along its whole width
that lies on the rail, so those links short the rail under every cell and the
rail between cells carries far more current than it can. With the pin cut down
to a 0.26 um contact in the middle of the strip, the terminal meets the rail at
one node and the rail keeps its own resistance. The fingers that reach into the
cell are dropped; they carry only the cell's own current.
"""

import sys
from pathlib import Path

CONTACT_UM = 0.26


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 1
    source, target = sys.argv[1:]
    try:
        lines = Path(source).read_text().splitlines(keepends=True)
    except OSError as error:
        print(f"cell_contacts: cannot read {source}: {error.strerror}", file=sys.stderr)
        return 1

    out = [f"# written by scripts/cell_contacts.py from {source}\n"]
    errors = []
    macro = None
    width = None
    pin = None
    use = None
    layer = None
    rects = []
    cut = 0
    for number, line in enumerate(lines, start=1):
        tokens = line.replace(";", " ; ").split()
        head = tokens[0] if tokens else ""
        if head == "MACRO":
            macro, width = tokens[1], None
        elif head == "SIZE" and macro:
            width = float(tokens[1])
        elif head == "PIN" and macro:
            pin, use, rects = tokens[1], None, []
        elif head == "USE" and pin:
            use = tokens[1]
        elif head == "LAYER" and pin:
            layer = tokens[1]

        supply = pin is not None and use in ("POWER", "GROUND")
        if supply and head in ("RECT", "POLYGON", "PATH"):
            if head != "RECT" or tokens[1] == "MASK":
                errors.append(f"{source}:{number}: {macro} {pin}: only plain RECT shapes are read")
            else:
                rects.append((layer, [float(v) for v in tokens[1:5]]))
            continue

        # the strip is the rectangle that spans the cell's width; the contact sits in its middle
        if supply and tokens == ["END"] and rects:
            if width is None:
                errors.append(f"{source}:{number}: {macro} has no SIZE before its pins")
            strips = [(name, box) for name, box in rects
                      if width is not None and box[0] <= 0.0 and box[2] >= width]
            if len(strips) != 1:
                errors.append(f"{source}:{number}: {macro} {pin}: {len(strips)} strips across the cell")
            else:
                name, box = strips[0]
                middle = width / 2
                out.append(f"      LAYER {name} ;\n")
                out.append(f"        RECT {middle - CONTACT_UM / 2:.3f} {box[1]:.3f} "
                           f"{middle + CONTACT_UM / 2:.3f} {box[3]:.3f} ;\n")
                cut += 1
            rects = []
        if supply and head == "LAYER":
            continue

        if head == "END" and len(tokens) > 1 and tokens[1] == pin:
            pin = None
        elif head == "END" and len(tokens) > 1 and tokens[1] == macro:
            macro = None
        out.append(line)

    for error in errors[:20]:
        print(f"cell_contacts: error: {error}", file=sys.stderr)
    if errors:
        return 1
    if not cut:
        print(f"cell_contacts: error: {source} has no supply pin", file=sys.stderr)
        return 1
    Path(target).write_text("".join(out))
    print(f"cell_contacts: {cut} supply pins cut to one {CONTACT_UM} um contact -> {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
