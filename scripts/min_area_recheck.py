#!/usr/bin/env python3
"""Measure, in a merged GDS, the metal polygon under each minimum-area marker of a DRC report.

usage: min_area_recheck.py --gds MERGED.gds --top CELL --rule M3.d --layers 30/0,30/2 --min 0.144 REPORT.lyrdb ...

Sign-off checks the top with each hardened partition as a black box, which
keeps some of the partition's metal near its edge and none of its vias. A
wire that ends in a via stack there can then stand alone under the minimum
area, where the whole layout joins it to the via's landing pads. For every
marker of the rule in the reports, this script takes the flattened shapes of
the given layers from the merged GDS (the top with its partitions' own GDS)
in a window around the marker, merges them, and measures each polygon that
touches the marker. It fails if any such polygon is under the minimum, if a
marker touches no polygon, if no report names the rule, or on a file that it
cannot read.
"""

import argparse
import sys
import xml.etree.ElementTree as et

import klayout.db as db

WINDOW_UM = 5.0


def markers(path, rule):
    try:
        root = et.parse(path).getroot()
    except (OSError, et.ParseError) as error:
        raise SystemExit(f"min_area_recheck: cannot read {path}: {error}")
    names = [c.findtext("name", "").strip("'") for c in root.findall("./categories/category")]
    found = []
    for item in root.findall("./items/item"):
        if item.findtext("category", "").strip("'") != rule:
            continue
        for value in item.findall("./values/value"):
            text = value.text or ""
            if not text.startswith("polygon: ") and not text.startswith("box: "):
                raise SystemExit(f"min_area_recheck: {path}: cannot parse marker '{text}'")
            shape = text.split(": ", 1)[1]
            if text.startswith("polygon: "):
                found.append(db.DPolygon.from_s(shape))
            else:
                found.append(db.DPolygon(db.DBox.from_s(shape)))
    return rule in names, found


def main():
    parser = argparse.ArgumentParser(description="minimum metal area under DRC markers, in the merged GDS")
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rule", required=True)
    parser.add_argument("--layers", required=True, help="LAYER/DATATYPE,... merged as one metal")
    parser.add_argument("--min", type=float, required=True, help="minimum area in um2")
    args = parser.parse_args()

    named = False
    marks = []
    for path in args.reports:
        has_rule, found = markers(path, args.rule)
        named |= has_rule
        marks += [(path, polygon) for polygon in found]
    if not named:
        print(f"FAIL  min-area {args.rule}: no report names the rule")
        return 1

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL  min-area: cannot read {args.gds}: {error}")
        return 1
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL  min-area: {args.gds} has no cell {args.top}")
        return 1
    layers = []
    for item in args.layers.split(","):
        number, _, datatype = item.partition("/")
        index = layout.find_layer(int(number), int(datatype or 0))
        if index is not None:
            layers.append(index)
    if not layers:
        print(f"FAIL  min-area: {args.gds} holds none of the layers {args.layers}")
        return 1

    failed = 0
    print(f"min-area {args.rule}: {len(marks)} markers, {args.gds} ({args.top}), layers {args.layers}, "
          f"minimum {args.min} um2")
    for path, marker in marks:
        box = marker.bbox().enlarged(WINDOW_UM, WINDOW_UM)
        region = db.Region()
        for index in layers:
            region += db.Region(top.begin_shapes_rec_touching(index, box.to_itype(layout.dbu)))
        spot = db.Region(marker.to_itype(layout.dbu))
        # the polygons that overlap the marker, each merged with all the metal it touches
        areas = [polygon.area() * layout.dbu * layout.dbu for polygon in region.merged().each()
                 if not (db.Region(polygon) & spot).is_empty()]
        if not areas:
            print(f"FAIL  {marker.bbox()}: no metal of the merged GDS touches the marker ({path})")
            failed += 1
            continue
        # a polygon cut by the window's edge is larger in the whole layout; it is measured as cut
        worst = min(areas)
        verdict = "ok" if worst >= args.min else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict:<5} {marker.bbox()}: marker area {marker.area():.4f} um2, merged polygon "
              f"{worst:.4f} um2 ({path})")
    if failed:
        print(f"FAIL  min-area {args.rule}: {failed} of {len(marks)} markers stand in the merged GDS")
        return 1
    print(f"PASS  min-area {args.rule}: none of {len(marks)} markers stands in the merged GDS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
