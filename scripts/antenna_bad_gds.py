#!/usr/bin/env python3
"""Write a GDS that breaks the antenna rule, to see the antenna check fail once.

usage: antenna_bad_gds.py KIT_CELLS.gds OUT.gds

The layout is one sg13g2_inv_1 of the kit's cell GDS whose input A is joined
to a Metal1 wire of 400 x 0.30 um (120 um2) running west out of the cell, with
no diode on the net: about 500 times the input's gate area of 0.2418 um2,
against the limit of 200. The top cell is named antenna_bad; the kit's other
cells stay in the file as cells of their own.
"""

import sys

import klayout.db as db

METAL1 = (8, 0)


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    layout = db.Layout()
    layout.read(sys.argv[1])
    cell = layout.cell("sg13g2_inv_1")
    if cell is None:
        print(f"{sys.argv[1]}: no sg13g2_inv_1", file=sys.stderr)
        return 1
    top = layout.create_cell("antenna_bad")
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
    metal1 = layout.layer(*METAL1)
    # pin A of the inverter spans x 0.31 to 0.625 um and y 1.52 to 1.85 um
    top.shapes(metal1).insert(db.DBox(-400.0, 1.55, 0.45, 1.85).to_itype(layout.dbu))
    layout.write(sys.argv[2], db.SaveLayoutOptions())
    print(f"antenna_bad_gds: {sys.argv[2]}, top cell antenna_bad")
    return 0


if __name__ == "__main__":
    sys.exit(main())
