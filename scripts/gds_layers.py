#!/usr/bin/env python3
"""usage: gds_layers.py checksum GDS TOPCELL [--threads N]
       gds_layers.py compare TABLE_OR_GDS TABLE_OR_GDS TOPCELL [--identical] [--threads N]"""

import argparse
import hashlib
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as et
from collections import Counter
from pathlib import Path

import klayout.db as db

COLUMNS = ("layer", "name", "class", "polygons", "texts", "area_um2", "sha256")
COMPARED = ("polygons", "texts", "area_um2", "sha256")
METALS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
          "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
METAL_PURPOSES = {"drawing", "pin", "label", "text", "filler"}
EMPTY_SHA = hashlib.sha256().hexdigest()

# The kit's SRAM cells draw their outline on 235/4, which its layer map does
# not name. It is counted as base, so that a change to it fails.
UNNAMED_BASE = {(235, 4)}

layouts = []
hierarchies = []
kit_names = {}


def kit_layer_names():
    folder = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout"
    technologies = sorted(folder.rglob("*.lyt"))
    if len(technologies) != 1:
        raise SystemExit(f"layers: FAIL {len(technologies)} technology files under {folder}, not one")
    technology = db.Technology()
    technology.load(str(technologies[0]))
    properties = technology.eff_layer_properties_file()
    if not properties or not Path(properties).is_file():
        raise SystemExit(f"layers: FAIL {technologies[0]} names no layer properties file")
    names = {}
    for entry in et.parse(properties).getroot().iter("properties"):
        name = entry.findtext("name", "").strip()
        source = re.fullmatch(r"(\d+)/(\d+)", entry.findtext("source", "").strip())
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name
    if not names:
        raise SystemExit(f"layers: FAIL no layer names in {properties}")
    return names


def classify(key):
    """Kit name and class of a layer, or ("?", "?") where it has none."""
    name = kit_names.get(key)
    if name is None:
        return ("-", "base") if key in UNNAMED_BASE else ("?", "?")
    layer, _, purpose = name.partition(".")
    return name, "metal" if layer in METALS and purpose in METAL_PURPOSES else "base"


def read(path, top):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except (RuntimeError, OSError) as error:
        raise SystemExit(f"layers: FAIL cannot read {path}: {error}")
    if layout.cell(top) is None:
        raise SystemExit(f"layers: FAIL {path} has no cell {top}")
    return layout


def layer_key(layout, layer):
    info = layout.get_info(layer)
    return info.layer, info.datatype


def hierarchy(layout, top):
    """For each layer under the top cell: its flat shape count, a digest of the
    cells that draw it as they stand in the file, and that of each cell below
    the top; with the layers that each cell's tree draws and the names of the
    cells below the top. Equal digests mean equal flat shapes."""
    root = layout.cell(top).cell_index()
    tree = set(layout.cell(top).called_cells()) | {root}
    holds = {}
    for index in layout.each_cell_bottom_up():
        if index not in tree:
            continue
        cell = layout.cell(index)
        keys = {layer_key(layout, layer) for layer in layout.layer_indexes() if not cell.shapes(layer).is_empty()}
        for instance in cell.each_inst():
            keys |= holds[instance.cell_index]
        holds[index] = keys

    placed = {root: 1}
    for index in layout.each_cell_top_down():
        if index not in placed:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placed[child] = placed.get(child, 0) + placed[index] * instance.cell_inst.size()

    counts, whole, cells = {}, {}, {}
    for index in sorted(tree, key=lambda i: layout.cell(i).name):
        cell = layout.cell(index)
        placements = {}
        for instance in cell.each_inst():
            placements.setdefault(instance.cell_index, []).append(placement(layout, instance))
        children = sorted(placements, key=lambda i: layout.cell(i).name)
        for child in children:
            placements[child].sort()
        for layer in layout.layer_indexes():
            key = layer_key(layout, layer)
            if key not in holds[index]:
                continue
            shapes = cell.shapes(layer)
            counts[key] = counts.get(key, 0) + placed[index] * shapes.size()
            lines = [cell.name] + sorted(shape.to_s() for shape in shapes.each())
            for child in children:
                if key in holds[child]:
                    lines += placements[child]
            text = "\n".join(lines).encode() + b"\n\n"
            whole.setdefault(key, hashlib.sha256()).update(text)
            if index != root:
                cells.setdefault(key, {})[cell.name] = hashlib.sha256(text).hexdigest()
    names = {layout.cell(index).name for index in tree - {root}}
    return counts, {key: value.hexdigest() for key, value in whole.items()}, cells, holds, names


def placement(layout, instance):
    # the cell index that the instance text starts with differs between files
    return f"{layout.cell(instance.cell_index).name} {str(instance.cell_inst).split(' ', 1)[1]}"


def merged_layer(layout, top, key):
    """The layer's flat merged polygons and its flat text count."""
    layer = layout.find_layer(*key)
    if layer is None:
        return db.Region(), 0
    store = db.DeepShapeStore()
    store.threads = 1
    deep = db.Region(layout.cell(top).begin_shapes_rec(layer), store).merged()
    # the deep merge can leave one polygon in several cells, so the flat copy
    # is merged again before anything is counted
    flat = db.Region(*deep.begin_shapes_rec())
    flat.merge()
    texts = db.Texts(layout.cell(top).begin_shapes_rec(layer), store).count()
    return flat, texts


def layer_row(key, region, texts, dbu):
    count = region.count()
    sha = EMPTY_SHA
    if count:
        polygons = region.to_s(count + 1)[1:-1].split(");(")
        if len(polygons) != count:
            raise RuntimeError(f"{key}: {len(polygons)} polygons read back of {count}")
        polygons.sort()
        sha = hashlib.sha256("\n".join(polygons).encode()).hexdigest()
    name, kind = classify(key)
    return {"layer": f"{key[0]}/{key[1]}", "name": name, "class": kind, "polygons": str(count),
            "texts": str(texts), "area_um2": f"{region.area() * dbu * dbu:.6f}", "sha256": sha}


def table_job(job):
    key, top = job
    region, texts = merged_layer(layouts[0], top, key)
    return key, layer_row(key, region, texts, layouts[0].dbu)


def window_job(job):
    """XOR area, area change and the texts that one file holds alone, for a
    layer whose shared cells below the top are alike in both files. Only a
    window round the top cell's own shapes and placements that one file holds
    alone is flattened, because outside it both files draw the same."""
    key, top = job
    items, places = [Counter(), Counter()], [{}, {}]
    for side, layout in enumerate(layouts):
        layer = layout.find_layer(*key)
        if layer is None:
            continue
        cell = layout.cell(top)
        for shape in cell.shapes(layer).each():
            text = shape.to_s()
            items[side][text] += 1
            places[side].setdefault(text, shape.bbox())
        for instance in cell.each_inst():
            if key in hierarchies[side][3][instance.cell_index]:
                text = placement(layout, instance)
                items[side][text] += 1
                places[side].setdefault(text, instance.bbox(layer))
    window = db.Region()
    for side in (0, 1):
        for text in items[side] - items[1 - side]:
            # one unit larger, so that a text's point lies inside
            window.insert(places[side][text].enlarged(1, 1))
    window.merge()

    regions, texts = [], []
    for layout in layouts:
        layer = layout.find_layer(*key)
        if layer is None or window.is_empty():
            regions.append(db.Region())
            texts.append(Counter())
            continue
        shapes = layout.cell(top).begin_shapes_rec(layer)
        shapes.region = window
        shapes.overlapping = False
        regions.append(db.Region(shapes) & window)
        shapes.reset()
        texts.append(Counter(str(text) for text in db.Texts(shapes).each()))
    changed_texts = sum((texts[0] - texts[1]).values()) + sum((texts[1] - texts[0]).values())
    dbu = layouts[0].dbu
    xor = (regions[0] ^ regions[1]).area() * dbu * dbu
    change = (regions[1].area() - regions[0].area()) * dbu * dbu
    return key, xor, change, changed_texts


def full_job(job):
    """The same figures with both files flattened whole."""
    key, top = job
    regions, texts = [], []
    for layout in layouts:
        layer = layout.find_layer(*key)
        region, flat_texts = db.Region(), Counter()
        if layer is not None:
            region = db.Region(layout.cell(top).begin_shapes_rec(layer))
            region.merge()
            flat_texts = Counter(str(text) for text in db.Texts(layout.cell(top).begin_shapes_rec(layer)).each())
        regions.append(region)
        texts.append(flat_texts)
    changed_texts = sum((texts[0] - texts[1]).values()) + sum((texts[1] - texts[0]).values())
    dbu = layouts[0].dbu
    xor = (regions[0] ^ regions[1]).area() * dbu * dbu
    change = (regions[1].area() - regions[0].area()) * dbu * dbu
    return key, xor, change, changed_texts


def run_jobs(function, weights, top, threads):
    """One job a layer, the heaviest first, on a pool of single-threaded workers
    that share the layouts read before the fork."""
    jobs = [(key, top) for key in sorted(weights, key=weights.get, reverse=True)]
    if not jobs:
        return {}
    with multiprocessing.get_context("fork").Pool(min(threads, len(jobs))) as pool:
        return {result[0]: result[1:] for result in pool.imap_unordered(function, jobs)}


def read_table(path):
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise SystemExit(f"layers: FAIL cannot read {path}: {error}")
    body = [line for line in lines if line and not line.startswith("#")]
    if not body or tuple(body[0].split("\t")) != COLUMNS:
        raise SystemExit(f"layers: FAIL {path} has no header line {' '.join(COLUMNS)}")
    rows = {}
    for line in body[1:]:
        fields = line.split("\t")
        match = re.fullmatch(r"(\d+)/(\d+)", fields[0])
        if len(fields) != len(COLUMNS) or not match:
            raise SystemExit(f"layers: FAIL {path}: cannot parse '{line}'")
        rows[(int(match.group(1)), int(match.group(2)))] = dict(zip(COLUMNS, fields))
    return rows


def gds_table(path, top, threads):
    layouts[:] = [read(path, top)]
    weights = hierarchy(layouts[0], top)[0]
    return {key: row for key, (row,) in run_jobs(table_job, weights, top, threads).items()}


def is_table(path):
    try:
        with open(path, "rb") as handle:
            return handle.read(6).startswith((b"#", b"layer\t"))
    except OSError as error:
        raise SystemExit(f"layers: FAIL cannot read {path}: {error}")


def checksum(arguments):
    table = gds_table(arguments.gds, arguments.top, arguments.threads)
    print(f"# generated by scripts/gds_layers.py checksum {arguments.gds} {arguments.top}")
    print("\t".join(COLUMNS))
    for key in sorted(table):
        print("\t".join(table[key][column] for column in COLUMNS))
    unknown = [table[key]["layer"] for key in sorted(table) if table[key]["class"] == "?"]
    for layer in unknown:
        print(f"layers: FAIL {layer} has no name in the kit's layer map", file=sys.stderr)
    return 1 if unknown else 0


def compare_layouts(arguments):
    layouts[:] = [read(path, arguments.top) for path in (arguments.first, arguments.second)]
    if layouts[0].dbu != layouts[1].dbu:
        raise SystemExit(f"layers: FAIL database units differ ({layouts[0].dbu} and {layouts[1].dbu} um)")
    hierarchies[:] = [hierarchy(layout, arguments.top) for layout in layouts]
    (weights_a, whole_a, cells_a, _, names_a), (weights_b, whole_b, cells_b, _, names_b) = hierarchies
    keys = set(weights_a) | set(weights_b)
    changed = {key: weights_a.get(key, 0) + weights_b.get(key, 0) for key in keys
               if whole_a.get(key) != whole_b.get(key)}
    # A cell that only one file holds can be placed by the top alone, where the
    # window covers it; a shared cell drawn differently needs the whole layer.
    windowed = {key: weight for key, weight in changed.items()
                if all(cells_a.get(key, {}).get(name) == cells_b.get(key, {}).get(name)
                       for name in names_a & names_b)}
    flat = {key: weight for key, weight in changed.items() if key not in windowed}
    results = run_jobs(window_job, windowed, arguments.top, arguments.threads)
    results.update(run_jobs(full_job, flat, arguments.top, arguments.threads))
    print(f"layers: {len(keys)} layers, {len(keys) - len(changed)} drawn alike in both files, "
          f"{len(windowed)} compared in a window round the top cell's changes, {len(flat)} flattened whole")

    faults, differing = [], []
    print("\t".join(("layer", "name", "class", "area_change_um2", "xor_um2", "texts_changed")))
    for key in sorted(keys):
        name, kind = classify(key)
        layer = f"{key[0]}/{key[1]}"
        xor, change, texts = results.get(key, (0.0, 0.0, 0))
        if kind == "?":
            faults.append(f"{layer} has no name in the kit's layer map")
        if xor == 0 and texts == 0:
            continue
        differing.append(f"{layer} {name}")
        if kind == "base" or (kind == "metal" and arguments.identical):
            faults.append(f"{kind} layer {layer} ({name}) differs")
        print("\t".join((layer, name, kind, f"{change:+.6f}", f"{xor:.6f}", str(texts))))
    return len(keys), differing, faults


def compare_tables(arguments):
    empty = {"polygons": "0", "texts": "0", "area_um2": f"{0:.6f}", "sha256": EMPTY_SHA}
    sides = [read_table(path) if is_table(path) else gds_table(path, arguments.top, arguments.threads)
             for path in (arguments.first, arguments.second)]
    keys = set(sides[0]) | set(sides[1])

    faults, differing = [], []
    print("\t".join(("layer", "name", "class", "polygons_a", "polygons_b", "texts_a", "texts_b",
                     "area_a_um2", "area_b_um2")))
    for key in sorted(keys):
        name, kind = classify(key)
        layer = f"{key[0]}/{key[1]}"
        if kind == "?":
            faults.append(f"{layer} has no name in the kit's layer map")
        a, b = (side.get(key, empty) for side in sides)
        if all(a[column] == b[column] for column in COMPARED):
            continue
        differing.append(f"{layer} {name}")
        if kind == "base" or (kind == "metal" and arguments.identical):
            faults.append(f"{kind} layer {layer} ({name}) differs")
        print("\t".join((layer, name, kind, a["polygons"], b["polygons"], a["texts"], b["texts"],
                         a["area_um2"], b["area_um2"])))
    return len(keys), differing, faults


def compare(arguments):
    both_gds = not is_table(arguments.first) and not is_table(arguments.second)
    count, differing, faults = (compare_layouts if both_gds else compare_tables)(arguments)
    print(f"layers: {count} layers compared, {len(differing)} differ"
          + (f": {', '.join(differing)}" if differing else ""))
    for fault in faults:
        print(f"layers: FAIL {fault}")
    print(f"layers: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(usage=__doc__.split("usage: ", 1)[1])
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("checksum")
    one.add_argument("gds")
    one.add_argument("top")
    two = commands.add_parser("compare")
    two.add_argument("first", metavar="TABLE_OR_GDS")
    two.add_argument("second", metavar="TABLE_OR_GDS")
    two.add_argument("top")
    two.add_argument("--identical", action="store_true")
    for command in (one, two):
        command.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    kit_names.update(kit_layer_names())
    start = time.monotonic()
    status = checksum(arguments) if arguments.command == "checksum" else compare(arguments)
    print(f"layers: {time.monotonic() - start:.0f} s on {arguments.threads} threads", file=sys.stderr)
    return status


if __name__ == "__main__":
    sys.exit(main())
