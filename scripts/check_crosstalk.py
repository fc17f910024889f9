#!/usr/bin/env python3
"""usage: check_crosstalk.py --coupling "LATE EARLY" --summary FILE REPORT..."""

import argparse
import math
import re
import sys
from pathlib import Path

NUMBER = r"(-?\d+(?:\.\d+)?)"
TERMS = ("launch_clock", "data", "capture_clock", "crpr", "arrival", "required", "slack")
PATH_COUNT = 10

MODE = re.compile(r"^flat: mode (\S+) corner (\S+) checks (.+)$")
FACTORS = re.compile(rf"^flat: coupling factor late {NUMBER} early {NUMBER}$")
LOADED = re.compile(r"^flat: unannotated loaded drivers (\d+)$")
PARTIAL = re.compile(r"^flat: partially annotated drivers (\d+)$")
WORST = re.compile(rf"^flat: crosstalk (setup|hold) worst slack( factor1)? {NUMBER}$")
COUNT = re.compile(r"^flat: crosstalk (setup|hold) paths (\d+)$")
PATH = re.compile(rf"^flat: crosstalk (setup|hold) path (\d+) slack {NUMBER} from (\S+) to (\S+)$")
PATH_FACTOR1 = re.compile(rf"^flat: crosstalk (setup|hold) path (\d+) factor1 slack {NUMBER}$")
SPLIT = re.compile(
    r"^flat: crosstalk (setup|hold) terms (bound|factor1)"
    + "".join(rf" {key} {NUMBER}" for key in TERMS)
    + "$"
)
REREAD = "flat: crosstalk parasitics read again at factor 1"
DONE = "flat: done"


class ReportError(Exception):
    pass


def parse(path, factors):
    if not path.is_file():
        raise ReportError("missing")
    report = {"checks": {}, "done": False}
    for line in path.read_text(errors="replace").splitlines():
        line = line.rstrip()
        if match := MODE.match(line):
            report["mode"], report["corner"] = match.group(1), match.group(2)
            report["check_names"] = match.group(3).split()
            for check in report["check_names"]:
                report["checks"][check] = {"paths": {}, "factor1": {}, "terms": {}}
        elif match := FACTORS.match(line):
            report["factors"] = (float(match.group(1)), float(match.group(2)))
        elif match := LOADED.match(line):
            report["loaded"] = int(match.group(1))
        elif match := PARTIAL.match(line):
            report["partial"] = int(match.group(1))
        elif line == REREAD:
            report["reread"] = True
        elif line == DONE:
            report["done"] = True
        elif line.startswith("flat: crosstalk"):
            parse_crosstalk(report, line)
    if "mode" not in report:
        raise ReportError("no mode line")
    expected_name = f"{report['mode']}_{report['corner']}.rpt"
    if path.name != expected_name:
        raise ReportError(f"holds {expected_name}")
    if report.get("factors") != factors:
        raise ReportError(f"coupling factors {report.get('factors')}, not {factors}")
    for key in ("loaded", "partial"):
        if key not in report:
            raise ReportError(f"no annotation count ({key})")
    if not report.get("reread"):
        raise ReportError("parasitics not read again at factor 1")
    if not report["done"]:
        raise ReportError("cut off before its end")
    for name, check in report["checks"].items():
        for key in ("worst", "worst_factor1", "count"):
            if key not in check:
                raise ReportError(f"{name}: no {key}")
        count = check["count"]
        if not 1 <= count <= PATH_COUNT:
            raise ReportError(f"{name}: {count} paths")
        ranks = set(range(1, count + 1))
        if set(check["paths"]) != ranks or set(check["factor1"]) != ranks:
            raise ReportError(f"{name}: paths listed do not match their count")
        for label in ("bound", "factor1"):
            if label not in check["terms"]:
                raise ReportError(f"{name}: no split of the worst path ({label})")
        if abs(check["paths"][1]["slack"] - check["worst"]) > 0.001:
            raise ReportError(f"{name}: the first path is not the worst slack")
        if abs(check["terms"]["bound"]["slack"] - check["worst"]) > 0.001:
            raise ReportError(f"{name}: the split path is not the worst slack")
        if abs(check["terms"]["factor1"]["slack"] - check["factor1"][1]) > 0.001:
            raise ReportError(f"{name}: the split at factor 1 is not the first path")
    return report


def parse_crosstalk(report, line):
    for pattern in (WORST, COUNT, PATH, PATH_FACTOR1, SPLIT):
        match = pattern.match(line)
        if match:
            break
    else:
        raise ReportError(f"unparsed line: {line}")
    check = report["checks"].get(match.group(1))
    if check is None:
        raise ReportError(f"a check that the mode line does not name: {line}")
    if pattern is WORST:
        check["worst_factor1" if match.group(2) else "worst"] = float(match.group(3))
    elif pattern is COUNT:
        check["count"] = int(match.group(2))
    elif pattern is PATH:
        check["paths"][int(match.group(2))] = {
            "slack": float(match.group(3)),
            "start": match.group(4),
            "end": match.group(5),
        }
    elif pattern is PATH_FACTOR1:
        check["factor1"][int(match.group(2))] = float(match.group(3))
    else:
        values = [float(value) for value in match.groups()[2:]]
        if not all(math.isfinite(value) for value in values):
            raise ReportError(f"unparsed line: {line}")
        check["terms"][match.group(2)] = dict(zip(TERMS, values))


def judge(report):
    problems = []
    if report["loaded"] or report["partial"]:
        problems.append("unannotated")
    for name, check in report["checks"].items():
        if check["worst"] < 0 or any(path["slack"] < 0 for path in check["paths"].values()):
            problems.append(f"{name} negative slack")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--coupling", required=True, help="late and early factors, as in FLAT_COUPLING")
    parser.add_argument("--summary", required=True, type=Path)
    parser.add_argument("reports", nargs="+", type=Path)
    arguments = parser.parse_args()
    try:
        factors = tuple(float(value) for value in arguments.coupling.split())
    except ValueError:
        factors = ()
    if len(factors) != 2:
        parser.error(f"--coupling needs two factors, not {arguments.coupling!r}")

    worst_rows = []
    split_rows = []
    path_rows = []
    failed = False
    for path in arguments.reports:
        try:
            report = parse(path, factors)
        except ReportError as error:
            worst_rows.append(f"{'?':8} {'?':16} {'?':6} {'?':>9} {'?':>9} {'?':>9} {'?':>8}  unparsed {path}: {error}")
            failed = True
            continue
        problems = judge(report)
        failed = failed or bool(problems)
        result = ", ".join(problems) or "pass"
        for name in report["check_names"]:
            check = report["checks"][name]
            worst_path = check["paths"][1]
            cost = worst_path["slack"] - check["factor1"][1]
            worst_rows.append(
                f"{report['mode']:8} {report['corner']:16} {name:6} {check['worst']:9.3f} "
                f"{check['worst_factor1']:9.3f} {check['factor1'][1]:9.3f} {cost:8.3f}  {result}"
            )
            bound, base = check["terms"]["bound"], check["terms"]["factor1"]
            delta = {key: bound[key] - base[key] for key in TERMS}
            library = delta["required"] - delta["capture_clock"] - delta["crpr"]
            split_rows.append(
                f"{report['mode']:8} {report['corner']:16} {name:6} {delta['slack']:8.4f} "
                f"{delta['launch_clock']:8.4f} {delta['data']:8.4f} {delta['capture_clock']:8.4f} "
                f"{delta['crpr']:8.4f} {library:8.4f}"
            )
            for rank in range(1, check["count"] + 1):
                listed = check["paths"][rank]
                path_rows.append(
                    f"{report['mode']:8} {report['corner']:16} {name:6} {rank:4d} {listed['slack']:8.3f} "
                    f"{check['factor1'][rank]:8.3f}  {listed['start']} -> {listed['end']}"
                )

    low, high = factors
    lines = [
        f"crosstalk bound: coupling capacitance x{low:g} on the late side, x{high:g} on the early side",
        "",
        f"{'mode':8} {'corner':16} {'check':6} {'WNS(ns)':>9} {'WNS x1':>9} {'path x1':>9} {'cost':>8}  result",
        *worst_rows,
        "",
        "worst path under the bound less the same path at factor 1 (ns)",
        f"{'mode':8} {'corner':16} {'check':6} {'slack':>8} {'launch':>8} {'data':>8} {'capture':>8} "
        f"{'crpr':>8} {'library':>8}",
        *split_rows,
        "",
        "ten worst paths under the bound, and the same paths at factor 1 (ns)",
        f"{'mode':8} {'corner':16} {'check':6} {'rank':>4} {'bound':>8} {'x1':>8}  start -> end",
        *path_rows,
        "",
        "flat crosstalk: FAIL" if failed else "flat crosstalk: pass",
    ]
    text = "\n".join(lines) + "\n"
    arguments.summary.parent.mkdir(parents=True, exist_ok=True)
    arguments.summary.write_text(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
