#!/usr/bin/env python3
"""Write the instance powers and the level map of one level's own grid solve.

usage: level_powers.py --power LEVEL.tsv [--block MASTER=BLOCK.tsv ...] [--label NAME] --powers OUT.tsv --map OUT.tsv

Every instance takes the total power of its row. A placed block draws the
total of its own level's table at its pins. The map names the level of each
instance for scripts/merged_drop.py: a block placement by its instance name,
the level's own cells as the top, or by --label.
"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from merge_grid import MergeError, read_powers  # noqa: E402


def masters(path):
    cells = {}
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split("\t")
        cells[fields[0].replace("\\", "")] = fields[1]
    return cells


def main():
    parser = argparse.ArgumentParser(description="instance powers of one level's own grid")
    parser.add_argument("--power", required=True)
    parser.add_argument("--block", action="append", default=[], help="MASTER=BLOCK.tsv")
    parser.add_argument("--label", help="level name of the level's own cells (default: top)")
    parser.add_argument("--powers", required=True)
    parser.add_argument("--map", required=True)
    args = parser.parse_args()

    try:
        powers = read_powers(args.power)
        cells = masters(args.power)
        blocks = {}
        for item in args.block:
            master, _, path = item.partition("=")
            if not path:
                raise MergeError(f"--block {item}: want MASTER=PATH")
            blocks[master] = sum(read_powers(path).values())

        rows = []
        mapping = []
        own = 0.0
        placed = []
        for name, watts in powers.items():
            cell = cells[name]
            if cell in blocks:
                if watts:
                    raise MergeError(f"{args.power}: block {name} carries power of its own")
                watts = blocks[cell]
                mapping.append((name, f"{name}/"))
                placed.append(f"{name} {1000 * watts:.3f} mW")
            else:
                own += watts
                mapping.append((name, f"{args.label}/{name}" if args.label else name))
            if watts > 0:
                rows.append((name, watts))
        unused = set(blocks) - set(cells.values())
        if unused:
            raise MergeError(f"{args.power}: no placement of {', '.join(sorted(unused))}")

        with open(args.powers, "w") as out:
            out.write("component\twatts\n")
            out.writelines(f"{name}\t{watts:.6e}\n" for name, watts in rows)
        with open(args.map, "w") as out:
            out.write("component\tinstance\n")
            out.writelines(f"{name}\t{origin}\n" for name, origin in mapping)
    except (MergeError, OSError, KeyError) as error:
        print(f"level_powers: error: {error}", file=sys.stderr)
        return 1
    print(f"level_powers: own cells {1000 * own:.3f} mW" + "".join(f", {item}" for item in placed))
    print(f"level_powers: {len(rows)} powers, {1000 * sum(w for n, w in rows):.3f} mW -> {args.powers}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
