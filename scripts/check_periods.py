#!/usr/bin/env python3
"""usage: check_periods.py SIGNOFF_DIR --clock NAME=NS... --shift-period NS [--crossing NS]
                        --reset NS --reset-port PORT... [--modes MODE...] [--summary FILE]"""

import argparse
import re
import sys
from pathlib import Path

TOLERANCE = 5e-7

# write_sdc's commands that hold no period and no bound
PASSED = {
    "current_design",
    "set_clock_uncertainty",
    "set_propagated_clock",
    "set_input_delay",
    "set_output_delay",
    "set_case_analysis",
    "set_load",
    "set_driving_cell",
    "set_timing_derate",
}
VALUE_OPTIONS = {"-from", "-to", "-through", "-name", "-period", "-waveform"}

CLOCKS = re.compile(r"^\[get_clocks \{?([^{}\[\]\s]+)\}?\]$")
PORTS = re.compile(r"\[get_ports \{?([^{}\[\]]+?)\}?\]")
PORT_LIST = re.compile(r"^(?:\[list\s+)?(\[get_ports [^\]]+\]\s*)+\]?$")


class SdcError(Exception):
    pass


def commands(path):
    """Commands of a write_sdc file, with continued lines joined."""
    joined = []
    pending = ""
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        joined.append((line_number, pending + line))
        pending = ""
    if pending:
        raise SdcError("the file ends inside a continued line")
    return joined


def words(text):
    """Tcl words, with brackets and braces kept whole."""
    result = []
    word = ""
    depth = 0
    for char in text:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
            if depth < 0:
                raise SdcError("unbalanced brackets")
        if char.isspace() and depth == 0:
            if word:
                result.append(word)
            word = ""
        else:
            word += char
    if depth != 0:
        raise SdcError("unbalanced brackets")
    if word:
        result.append(word)
    return result


def options(arguments):
    """Options with their values, flags, and positional words."""
    values = {}
    flags = set()
    positional = []
    index = 0
    while index < len(arguments):
        word = arguments[index]
        if word in VALUE_OPTIONS:
            if index + 1 >= len(arguments) or word in values:
                raise SdcError(f"{word} without a value or given twice")
            values[word] = arguments[index + 1]
            index += 2
        elif word.startswith("-") and not re.match(r"^-?\d", word):
            flags.add(word)
            index += 1
        else:
            positional.append(word)
            index += 1
    return values, flags, positional


def number(text):
    try:
        return float(text)
    except ValueError:
        raise SdcError(f"{text} is not a number") from None


def read_sdc(path):
    sdc = {"clocks": {}, "crossings": {}, "resets": {}}
    for line_number, text in commands(path):
        try:
            command, *arguments = words(text)
            if command in PASSED:
                continue
            values, flags, positional = options(arguments)
            if command == "create_clock":
                read_clock(sdc, values, flags, positional)
            elif command == "set_max_delay":
                read_max_delay(sdc, values, flags, positional)
            elif command == "set_false_path":
                # a false path that also covers setup would void the bound
                if flags != {"-hold"} or set(values) - {"-from", "-to"}:
                    raise SdcError("a false path that is not for hold alone")
            else:
                raise SdcError(f"command {command} is not one that this check reads")
        except SdcError as error:
            raise SdcError(f"line {line_number}: {error}: {text.strip()[:120]}") from None
    return sdc


def read_clock(sdc, values, flags, positional):
    if flags - {"-add"} or "-name" not in values or "-period" not in values or len(positional) != 1:
        raise SdcError("unparsed create_clock")
    name = values["-name"]
    if name in sdc["clocks"]:
        raise SdcError(f"clock {name} created twice")
    sdc["clocks"][name] = number(values["-period"])


def read_max_delay(sdc, values, flags, positional):
    if flags - {"-ignore_clock_latency"} or set(values) - {"-from", "-to"} or len(positional) != 1:
        raise SdcError("unparsed set_max_delay")
    bound = number(positional[0])
    source = values.get("-from", "")
    target = values.get("-to")
    launch = CLOCKS.match(source)
    if launch and target is not None and CLOCKS.match(target):
        pair = (launch.group(1), CLOCKS.match(target).group(1))
        if pair in sdc["crossings"]:
            raise SdcError(f"crossing {pair[0]} to {pair[1]} bounded twice")
        sdc["crossings"][pair] = bound
    elif target is None and PORT_LIST.match(source):
        for group in PORTS.findall(source):
            for port in group.split():
                if port in sdc["resets"]:
                    raise SdcError(f"port {port} bounded twice")
                sdc["resets"][port] = bound
    else:
        raise SdcError("a set_max_delay that is neither between two clocks nor from ports")


def equal(value, expected):
    return value is not None and abs(value - expected) <= TOLERANCE


def judge(sdc, mode, expected):
    faults = []
    shift = mode == expected["shift_mode"]
    clocks = {
        name: (expected["shift_period"] if shift else period) for name, period in expected["clocks"].items()
    }
    for name, period in clocks.items():
        value = sdc["clocks"].get(name)
        if value is None:
            faults.append(f"no clock {name}")
        elif not equal(value, period):
            faults.append(f"{name} period {value:.3f}, expected {period:.3f}")
    for name in sorted(set(sdc["clocks"]) - set(clocks)):
        faults.append(f"clock {name} not expected")

    pairs = {(a, b) for a in clocks for b in clocks if a != b}
    for pair in sorted(pairs):
        value = sdc["crossings"].get(pair)
        if value is None:
            faults.append(f"no bound {pair[0]} to {pair[1]}")
        elif not equal(value, expected["crossing"]):
            faults.append(f"bound {pair[0]} to {pair[1]} {value:.3f}, expected {expected['crossing']:.3f}")
    for pair in sorted(set(sdc["crossings"]) - pairs):
        faults.append(f"bound {pair[0]} to {pair[1]} not expected")

    for port in expected["reset_ports"]:
        value = sdc["resets"].get(port)
        if value is None:
            faults.append(f"no bound from {port}")
        elif not equal(value, expected["reset"]):
            faults.append(f"bound from {port} {value:.3f}, expected {expected['reset']:.3f}")
    for port in sorted(set(sdc["resets"]) - set(expected["reset_ports"])):
        faults.append(f"bound from {port} not expected")
    return faults


def cell(value):
    return "-" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Periods and bounds of every mode's effective SDC.")
    parser.add_argument("signoff_dir", type=Path)
    parser.add_argument("--clock", action="append", required=True, metavar="NAME=NS")
    parser.add_argument("--shift-mode", default="shift")
    parser.add_argument("--shift-period", type=float, required=True)
    parser.add_argument("--crossing", type=float)
    parser.add_argument("--reset", type=float, required=True)
    parser.add_argument("--reset-port", action="append", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture", "mbist"])
    parser.add_argument("--summary", type=Path)
    args = parser.parse_args()

    clocks = {}
    for item in args.clock:
        name, _, value = item.partition("=")
        if not name or name in clocks:
            parser.error(f"--clock {item}")
        clocks[name] = float(value)
    if len(clocks) > 1 and args.crossing is None:
        parser.error("two clocks need --crossing")
    expected = {
        "clocks": clocks,
        "shift_mode": args.shift_mode,
        "shift_period": args.shift_period,
        "crossing": args.crossing,
        "reset": args.reset,
        "reset_ports": args.reset_port,
    }

    names = list(clocks)
    pairs = [(a, b) for a in names for b in names if a != b]
    header = ["mode", "corner"] + names + [f"{a}>{b}" for a, b in pairs] + ["reset", "result"]
    widths = [max(len(title), 8) for title in header[:-1]] + [0]
    widths[1] = 16
    rows = []
    failed = False

    def row(values):
        rows.append(" ".join(f"{value:<{width}}" if width else value for value, width in zip(values, widths)))

    row(header)
    if not args.signoff_dir.is_dir():
        row(["-", "-"] + ["-"] * (len(names) + len(pairs) + 1) + [f"FAIL: no sign-off output folder {args.signoff_dir}"])
        failed = True
    timing = args.signoff_dir / "timing"
    found_modes = sorted(path.name for path in timing.iterdir() if path.is_dir()) if timing.is_dir() else []
    corners = None
    for mode in args.modes + sorted(set(found_modes) - set(args.modes)):
        if mode not in args.modes:
            row([mode, "-"] + ["-"] * (len(names) + len(pairs) + 1) + ["FAIL: mode not expected"])
            failed = True
            continue
        mode_dir = timing / mode
        mode_corners = sorted(path.name for path in mode_dir.iterdir() if path.is_dir()) if mode_dir.is_dir() else []
        if not mode_corners:
            row([mode, "-"] + ["-"] * (len(names) + len(pairs) + 1) + [f"FAIL: no corner in {mode_dir}"])
            failed = True
            continue
        if corners is None:
            corners = mode_corners
        for corner in sorted(set(corners) | set(mode_corners)):
            path = mode_dir / corner / "effective.sdc"
            faults = []
            sdc = {"clocks": {}, "crossings": {}, "resets": {}}
            if corner not in mode_corners:
                faults.append("corner missing in this mode")
            elif not path.is_file() or path.stat().st_size == 0:
                faults.append(f"no {path}")
            else:
                try:
                    sdc = read_sdc(path)
                    faults = judge(sdc, mode, expected)
                except (SdcError, UnicodeDecodeError) as error:
                    faults.append(f"unparsed, {error}")
            reset_values = sorted({sdc["resets"].get(port) for port in args.reset_port} - {None})
            reset = cell(reset_values[0]) if len(reset_values) == 1 else ("-" if not reset_values else "mixed")
            result = "pass" if not faults else "FAIL: " + "; ".join(faults)
            failed = failed or bool(faults)
            row(
                [mode, corner]
                + [cell(sdc["clocks"].get(name)) for name in names]
                + [cell(sdc["crossings"].get(pair)) for pair in pairs]
                + [reset, result]
            )

    verdict = "FAIL" if failed else "PASS"
    rows.append(f"check_periods: {verdict} {args.signoff_dir}")
    text = "\n".join(rows) + "\n"
    sys.stdout.write(text)
    if args.summary:
        args.summary.parent.mkdir(parents=True, exist_ok=True)
        args.summary.write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
