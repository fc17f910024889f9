#!/usr/bin/env python3
"""usage: picture_topmetal2.py GDS TOPCELL PNG X1 Y1 X2 Y2

Draws TopMetal1 (green outlines), TopMetal2 (blue) and TopVia2 (black) of a
window of a layout, in um, into a PNG: make picture-topmetal2 draws the
south-east corner of the top, with the TopMetal2 ring's two lines and the
first strap pair."""

import sys

import klayout.db as db
import klayout.lay as lay

LAYERS = [(126, 0, "TopMetal1", 0x9fd89f, 0x2e8b2e, 1), (134, 0, "TopMetal2", 0x7fa7e0, 0x1f4fa0, 5),
          (133, 0, "TopVia2", 0x000000, 0x000000, 0)]


def main():
    if len(sys.argv) != 8:
        sys.exit(__doc__)
    gds, top, png = sys.argv[1:4]
    window = db.DBox(*(float(value) for value in sys.argv[4:8]))
    layout = db.Layout()
    layout.read(gds)
    if layout.cell(top) is None:
        sys.exit(f"{gds}: no cell {top}")
    view = lay.LayoutView()
    view.load_layout(gds, 0)
    view.max_hier()
    view.clear_layers()
    for number, datatype, name, fill, frame, pattern in LAYERS:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/{datatype}@1"
        node.name = name
        node.fill_color, node.frame_color, node.dither_pattern = fill, frame, pattern
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.zoom_box(window)
    view.save_image(png, 900, int(900 * window.height() / window.width()))
    print(f"picture_topmetal2: {png}, {window} um of {top}")


if __name__ == "__main__":
    main()
