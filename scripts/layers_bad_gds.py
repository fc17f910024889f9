#!/usr/bin/env python3
"""usage: layers_bad_gds.py IN.gds OUT.gds TOPCELL LAYER/DATATYPE:X1,Y1,X2,Y2[@CELL] ...

Writes a copy of a layout with rectangles (in um) added to its top cell, or to
the named cell, to see the layer comparison fail on a changed layer."""

import re
import sys

import klayout.db as db


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    source, target, top = sys.argv[1:4]
    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"{source}: no cell {top}")
    for item in sys.argv[4:]:
        match = re.fullmatch(r"(\d+)/(\d+):([-\d.]+),([-\d.]+),([-\d.]+),([-\d.]+)(?:@(\S+))?", item)
        if not match:
            sys.exit(f"cannot parse '{item}'")
        target_cell = layout.cell(match.group(7)) if match.group(7) else cell
        if target_cell is None:
            sys.exit(f"{source}: no cell {match.group(7)}")
        layer = layout.layer(int(match.group(1)), int(match.group(2)))
        box = db.DBox(*(float(v) for v in match.groups()[2:6]))
        target_cell.shapes(layer).insert(box.to_itype(layout.dbu))
        print(f"layers_bad_gds: {box} on {match.group(1)}/{match.group(2)} in {target_cell.name}")
    layout.write(target)
    print(f"layers_bad_gds: {target}")


if __name__ == "__main__":
    main()
