#!/usr/bin/env python3
"""usage: handoff_manifest.py --dir build/handoff --signoff build/signoff --run cep_quad=Q9 --run cep_top=R10
                           [--results LEVEL=DIR] [--level-signoff LEVEL=DIR] [--copied LEVEL=HANDOFF]

Writes DIR/MANIFEST, a tab-separated table of every hand-off view: file, level,
kind, corner or mode, source file, source run, commit, sha256. The table of
expected files is kept here, with the table of spare cells where a level has
them. The script fails, and leaves no manifest, if a
file is missing or empty, if the folder holds a file that the table does not
name, if a copy differs from its source, if a level's sign-off report did not
read the routed database that stands in the results folder now, or if the
commit cannot be read.

A level's results and sign-off folders default to those of VARIANT and to
SIGNOFF/LEVEL. A level given with --copied had its views copied from another
hand-off folder: its rows are taken from that folder's MANIFEST, and each of
its files must equal the one there and the figure recorded there.
"""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

VARIANT = os.environ.get("VARIANT", "compact")

LEVELS = ("cep_quad", "cep_top")
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift", "capture", "mbist")
# Sign-off extracts once with the kit's rules and writes the slow corner's
# parasitics with capacitance at 1.12 times nominal and the fast corner's at
# 0.88, resistance at nominal.
RC_CORNERS = {"max": "slow_1p08V_125C", "min": "fast_1p32V_m40C"}
COLUMNS = ("file", "level", "kind", "corner or mode", "source file", "source run", "commit", "sha256")


def level_variant(level):
    """A speed grade's partition is compact's (QUAD_VARIANT)."""
    return os.environ.get("QUAD_VARIANT", VARIANT) if level == "cep_quad" else VARIANT


def default_results(level):
    return f"build/{level}/results/ihp-sg13g2/{level}/{level_variant(level)}"


def expected(results, signoffs, built):
    """(file, level, kind, corner or mode, sources, copied) of every view written here."""
    rows = []
    for level in built:
        signoff = signoffs[level]
        database = f"{results[level]}/6_final.odb"
        rows.append((f"gds/{level}.gds", level, "gds", "-", [f"{results[level]}/6_final.gds"], True))
        rows.append((f"lef/{level}.lef", level, "lef", "-", [database], False))
        for corner, name in CORNERS.items():
            sources = [database, f"{signoff}/parasitics/{name}.spef"]
            if level == "cep_top":
                sources.append(f"lib/cep_quad_{corner}.lib")
            rows.append((f"lib/{level}_{corner}.lib", level, "liberty", name, sources, False))
        rows.append((f"verilog/{level}.v", level, "netlist", "-", [f"{signoff}/layout/final.v"], True))
        rows.append((f"verilog/{level}.pg.v", level, "netlist with supply pins", "-",
                     [f"{signoff}/layout/final.pg.v"], True))
        for rc, name in RC_CORNERS.items():
            rows.append((f"spef/{level}_{rc}.spef", level, "spef", f"{rc} RC",
                         [f"{signoff}/parasitics/{name}.spef"], True))
        for mode in MODES:
            for corner, name in CORNERS.items():
                rows.append((f"sdc/{level}_{mode}_{corner}.sdc", level, "sdc", f"{mode} {name}",
                             [f"{signoff}/timing/{mode}/{name}/effective.sdc"], True))
    rows.append(("lib/model_check.txt", built[0] if len(built) == 1 else "both", "model check",
                 f"{CORNERS['slow']} {CORNERS['fast']}", [f"{results[level]}/6_final.odb" for level in built], False))
    spared = spare_levels()
    if spared:
        rows.append(("spares.tsv", spared[0] if len(spared) == 1 else "both", "spare cells", "-",
                     [f"{results[level]}/6_final.def" for level in spared], False))
    return rows


def copied_rows(level, other, problems):
    """The rows of LEVEL in another hand-off's MANIFEST, with each file checked there."""
    try:
        lines = (Path(other) / "MANIFEST").read_text().splitlines()
    except OSError as error:
        problems.append(f"{other}/MANIFEST: cannot read ({error.strerror})")
        return []
    if not lines or tuple(lines[0].split("\t")) != COLUMNS:
        problems.append(f"{other}/MANIFEST: not a manifest")
        return []
    rows = []
    for line in lines[1:]:
        row = tuple(line.split("\t"))
        if len(row) != len(COLUMNS):
            problems.append(f"{other}/MANIFEST: cannot read the line '{line[:60]}'")
            continue
        if row[1] != level:
            continue
        source = Path(other) / row[0]
        if not source.is_file() or sha256(source) != row[7]:
            problems.append(f"{source} differs from its row in {other}/MANIFEST")
            continue
        rows.append(row)
    if not rows:
        problems.append(f"{other}/MANIFEST lists no view of {level}")
    return rows


def spare_levels():
    """The levels whose settings in this variant place spare cells."""
    return [level for level in LEVELS
            if re.search(r"^export\s+SPARE_PITCH\b", Path(f"flow/{level}/{level_variant(level)}.mk").read_text(), re.M)]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Sign-off's --record rewrites runs/signoff.csv in the checkout that it
# judges, so that file alone does not mark the tree as changed.
def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain", "--", ".", ":(exclude)runs/signoff.csv"],
                            capture_output=True, text=True)
    if head.returncode or status.returncode:
        raise RuntimeError(f"git: {(head.stderr or status.stderr).strip()}")
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=RUN")
    parser.add_argument("--results", action="append", default=[], metavar="LEVEL=DIR")
    parser.add_argument("--level-signoff", action="append", default=[], metavar="LEVEL=DIR")
    parser.add_argument("--copied", action="append", default=[], metavar="LEVEL=HANDOFF")
    arguments = parser.parse_args()

    folder = Path(arguments.dir)
    manifest = folder / "MANIFEST"
    if manifest.exists():
        manifest.unlink()
    runs = dict(entry.split("=", 1) for entry in arguments.run)
    results = {level: default_results(level) for level in LEVELS}
    results.update(entry.split("=", 1) for entry in arguments.results)
    signoffs = {level: f"{arguments.signoff}/{level}" for level in LEVELS}
    signoffs.update(entry.split("=", 1) for entry in arguments.level_signoff)
    copied = dict(entry.split("=", 1) for entry in arguments.copied)
    built = [level for level in LEVELS if level not in copied]
    problems = []
    unknown = (set(results) | set(signoffs) | set(copied)) - set(LEVELS)
    if unknown or not built:
        problems.append(f"levels {sorted(unknown)} unknown, {len(built)} written here")

    try:
        revision = commit()
    except (OSError, RuntimeError) as error:
        problems.append(f"no commit: {error}")
        revision = "?"

    # sign-off run against the routed database
    # The netlists, parasitics and constraints are sign-off's, the views are
    # written from the results folder: both must be of the same layout.
    for level in built:
        report = Path(signoffs[level]) / "report.json"
        try:
            inputs = json.loads(report.read_text())["inputs"]
        except (OSError, ValueError, KeyError) as error:
            problems.append(f"{report}: no inputs to compare ({error})")
            continue
        for name in ("6_final.def", "6_final.gds"):
            path = f"{results[level]}/{name}"
            if path not in inputs:
                problems.append(f"{report} does not list {path}")
            elif not Path(path).is_file() or sha256(path) != inputs[path]:
                problems.append(f"{path} is not the file that sign-off read in {report}")

    rows = []
    copied_names = set()
    for level, other in copied.items():
        for row in copied_rows(level, other, problems):
            copied_names.add(row[0])
            path = folder / row[0]
            if not path.is_file() or sha256(path) != row[7]:
                problems.append(f"{path} is not the copy of {other}/{row[0]}")
                continue
            rows.append(row)
    table = expected(results, signoffs, built)
    for name, level, kind, corner, sources, is_copy in table:
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            problems.append(f"{path} is missing or empty")
            continue
        digest = sha256(path)
        if is_copy and (not Path(sources[0]).is_file() or sha256(sources[0]) != digest):
            problems.append(f"{path} differs from its source {sources[0]}")
        run = runs.get(level, "unrecorded") if level != "both" else \
            " ".join(runs.get(one, "unrecorded") for one in LEVELS)
        shown = [f"{arguments.dir}/{source}" if source.startswith("lib/") else source for source in sources]
        rows.append((name, level, kind, corner, " ".join(shown), run, revision, digest))

    named = {row[0] for row in table} | copied_names | {"MANIFEST"}
    for path in sorted(folder.rglob("*")):
        if path.is_file() and str(path.relative_to(folder)) not in named:
            problems.append(f"{path} is not a hand-off view")

    for problem in problems:
        print(f"manifest: {problem}")
    if problems:
        print(f"manifest: FAIL, {len(problems)} problems; no manifest written")
        return 1
    with open(manifest, "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"manifest: {manifest}, {len(rows)} files, commit {revision}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
