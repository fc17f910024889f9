#!/usr/bin/env python3
"""Power map of one level at the peak workload, from that level's sign-off outputs.

usage: power_map.py --signoff DIR [--partition DIR ...] [--before FILE] [--out FILE]
"""

import argparse
import itertools
import json
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

CELL_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = [
    "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib",
    "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib",
]
REPORT_KEYS = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
               "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.001
REPAIR_PREFIXES = ("rebuffer", "split", "fanout", "max_cap", "load_slew", "wire", "max_length")
GROUPS = [
    ("clock", "clock network"),
    ("gate", "clock gates"),
    ("register_clock", "registers, clock pin (est.)"),
    ("register", "registers, rest"),
    ("logic", "combinational logic"),
    ("repair", "repair buffers"),
    ("hold", "hold cells"),
    ("port", "port buffers"),
    ("tie", "tie cells"),
    ("spare", "spare cells"),
    ("physical", "fill, decap, antenna"),
    ("sram", "SRAMs"),
    ("partition", "partitions"),
]


class MapError(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def new_group(kind, arguments):
    return {"type": kind, "args": arguments, "attrs": {}, "complex": defaultdict(list), "groups": []}


def parse_liberty(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise MapError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\r\n", " ").replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = new_group("", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise MapError(f"{path}: unbalanced '}}' at token {position}")
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        follow = tokens[position + 1] if position + 1 < len(tokens) else ""
        if follow == ":" and position + 2 < len(tokens):
            stack[-1]["attrs"][token] = tokens[position + 2].strip('"')
            position += 3
            continue
        if follow != "(":
            raise MapError(f"{path}: cannot parse '{token} {follow}' at token {position}")
        arguments = []
        current = ""
        position += 2
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] == ",":
                arguments.append(current)
                current = ""
            else:
                current += tokens[position].strip('"')
            position += 1
        if position == len(tokens):
            raise MapError(f"{path}: unclosed '(' after {token}")
        if current or arguments:
            arguments.append(current)
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            group = new_group(token, arguments)
            stack[-1]["groups"].append(group)
            stack.append(group)
            position += 1
        else:
            stack[-1]["complex"][token].append(arguments)
    if len(stack) != 1:
        raise MapError(f"{path}: {len(stack) - 1} groups not closed")
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        raise MapError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def numbers(arguments):
    values = []
    for argument in arguments:
        values.extend(float(item) for item in re.split(r"[,\s]+", argument.strip()) if item)
    return values


def power_table(group, path):
    if group is None:
        return None
    rows = group["complex"].get("values")
    if not rows or len(rows) != 1:
        raise MapError(f"{path}: power table without one values attribute")
    values = numbers(rows[0])
    if len(rows[0]) > 1:
        return "two-dimensional", values
    index = group["complex"].get("index_1")
    if index:
        index = numbers(index[0])
        if len(index) != len(values):
            raise MapError(f"{path}: index_1 and values differ in length")
    elif len(values) != 1:
        raise MapError(f"{path}: table of {len(values)} values without index_1")
    return index or None, values


def table_value(table, slew):
    if table is None:
        return 0.0
    index, values = table
    if index == "two-dimensional":
        raise MapError("an input pin's internal power table has two dimensions")
    if index is None:
        return values[0]
    if len(index) == 1:
        return values[0]
    for left in range(len(index) - 1):
        if slew <= index[left + 1] or left == len(index) - 2:
            weight = (slew - index[left]) / (index[left + 1] - index[left])
            return values[left] + weight * (values[left + 1] - values[left])
    return values[-1]


def pin_names(argument):
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", argument)
    if not match:
        return [argument]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{base}[{bit}]" for bit in range(high, low + step, step)]


def add_pin(cell, group, bus, path):
    for name in [item for argument in group["args"] for item in pin_names(argument)]:
        pin = cell["pins"].setdefault(name, {"direction": None, "clock": False, "function": None, "power": []})
        for source in (bus, group):
            if source is None:
                continue
            attrs = source["attrs"]
            pin["direction"] = attrs.get("direction", pin["direction"])
            pin["clock"] = pin["clock"] or attrs.get("clock") == "true"
            pin["function"] = attrs.get("function", pin["function"])
        for power in group["groups"]:
            if power["type"] != "internal_power":
                continue
            tables = {kind["type"]: kind for kind in power["groups"]}
            when = power["attrs"].get("when")
            pin["power"].append({
                "when": When(when) if when else None,
                "related": power["attrs"].get("related_pin"),
                "rise": power_table(tables.get("rise_power"), path),
                "fall": power_table(tables.get("fall_power"), path),
            })


def read_cells(path, cells):
    library = parse_liberty(path)
    load = library["complex"].get("capacitive_load_unit")
    if not load or [item.lower() for item in load[0]] != ["1", "pf"] or \
            library["attrs"].get("voltage_unit") != "1V":
        raise MapError(f"{path}: energies are read as pJ, which needs capacitive_load_unit (1,pf) and 1V")
    found = 0
    for group in library["groups"]:
        if group["type"] != "cell":
            continue
        cell = {"pins": {}, "state": None, "macro": Path(path).name.startswith("RM_")}
        for child in group["groups"]:
            if child["type"] == "pin":
                add_pin(cell, child, None, path)
            elif child["type"] == "bus":
                for pin in child["groups"]:
                    if pin["type"] == "pin":
                        add_pin(cell, pin, child, path)
            elif child["type"] in ("ff", "latch"):
                cell["state"] = child["type"]
        cells[group["args"][0]] = cell
        found += 1
    if not found:
        raise MapError(f"{path}: no cells")


# when conditions

WHEN_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[!'&*|+^()01])")


class When:
    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        text = text.rstrip()
        while position < len(text):
            match = WHEN_TOKEN.match(text, position)
            if not match:
                raise MapError(f"cannot parse when condition '{self.text}'")
            self.tokens.append(match.group(1))
            position = match.end()
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise MapError(f"cannot parse when condition '{self.text}'")
        self.pins = sorted(self.names(self.tree))

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def parse_or(self):
        tree = self.parse_and()
        while self.peek() in ("|", "+"):
            self.position += 1
            tree = ("or", tree, self.parse_and())
        return tree

    def parse_and(self):
        tree = self.parse_xor()
        while True:
            token = self.peek()
            if token in ("&", "*"):
                self.position += 1
            elif token is None or token in ("|", "+", ")", "^", "'"):
                return tree
            tree = ("and", tree, self.parse_xor())

    def parse_xor(self):
        tree = self.parse_unary()
        while self.peek() == "^":
            self.position += 1
            tree = ("xor", tree, self.parse_unary())
        return tree

    def parse_unary(self):
        token = self.peek()
        if token is None:
            raise MapError(f"when condition '{self.text}' ends early")
        self.position += 1
        if token == "!":
            tree = ("not", self.parse_unary())
        elif token == "(":
            tree = self.parse_or()
            if self.peek() != ")":
                raise MapError(f"unbalanced '(' in when condition '{self.text}'")
            self.position += 1
        elif token in ("0", "1"):
            tree = ("const", token == "1")
        elif re.fullmatch(r"[A-Za-z_][\w\[\]]*", token):
            tree = ("pin", token)
        else:
            raise MapError(f"unexpected '{token}' in when condition '{self.text}'")
        while self.peek() == "'":
            self.position += 1
            tree = ("not", tree)
        return tree

    def names(self, tree):
        if tree[0] == "pin":
            return {tree[1]}
        if tree[0] == "const":
            return set()
        return set().union(*(self.names(branch) for branch in tree[1:]))

    def value(self, tree, setting):
        kind = tree[0]
        if kind == "pin":
            return setting[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return not self.value(tree[1], setting)
        left, right = self.value(tree[1], setting), self.value(tree[2], setting)
        if kind == "and":
            return left and right
        if kind == "or":
            return left or right
        return left != right

    # share of time in which the condition holds, each variable high for its duty and independent of the rest
    def share(self, variable_of, duty_of):
        variables = sorted({variable_of(pin) for pin in self.pins})
        total = 0.0
        for bits in itertools.product((False, True), repeat=len(variables)):
            setting = dict(zip(variables, bits))
            weight = 1.0
            for variable, bit in setting.items():
                duty = duty_of(variable)
                weight *= duty if bit else 1.0 - duty
            if weight and self.value(self.tree, {pin: setting[variable_of(pin)] for pin in self.pins}):
                total += weight
        return total


# sign-off outputs

def need(path):
    if not path.is_file():
        raise MapError(f"missing {path}")
    return path


def read_report(folder):
    path = need(folder / "report.json")
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise MapError(f"{path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict) or "top" not in report:
        raise MapError(f"{path}: no figures or no top")
    missing = [key for key in REPORT_KEYS if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise MapError(f"{path}: missing figures {', '.join(missing)}")
    return report


def read_instances(folder):
    path = need(folder / "power" / "instances.tsv")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != TSV_HEADER:
        raise MapError(f"{path}: header is not {' '.join(TSV_HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(TSV_HEADER):
            raise MapError(f"{path}:{number}: {len(fields)} fields, want {len(TSV_HEADER)}")
        try:
            powers = [float(field) for field in fields[2:]]
        except ValueError:
            raise MapError(f"{path}:{number}: power is not a number")
        if abs(sum(powers[:3]) - powers[3]) > 1e-6 * max(abs(powers[3]), 1e-12):
            raise MapError(f"{path}:{number}: internal, switching and leakage do not add to the total")
        if fields[0] in rows:
            raise MapError(f"{path}:{number}: {fields[0]} appears twice")
        rows[fields[0]] = {"cell": fields[1], "internal": powers[0], "switching": powers[1],
                           "leakage": powers[2], "total": powers[3]}
    if not rows:
        raise MapError(f"{path}: no instances")
    return rows


ACTIVITY_LINE = re.compile(r'set "::so::activity\(((?:[^)\\]|\\.)+)\)" \{(\S+) (\S+)\}\s*$')


def read_activity(folder):
    path = need(folder / "activity" / "activity.tcl")
    activity = {}
    applying = False
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if applying and line.startswith("set "):
            raise MapError(f"{path}:{number}: activity after the block that applies it")
        if applying or not line.strip():
            continue
        if line.startswith("foreach "):
            applying = True
            continue
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise MapError(f"{path}:{number}: cannot parse '{line[:80]}'")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            activity[name] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise MapError(f"{path}:{number}: rate or duty is not a number")
    if not applying:
        raise MapError(f"{path}: no foreach block that applies the activity")
    if not activity:
        raise MapError(f"{path}: no activity")
    return activity


# netlist

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self, path, top):
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise MapError(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.path = path
        self.tokens = VERILOG_TOKEN.findall(text)
        self.position = 0
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        modules = []
        while self.position < len(self.tokens):
            if self.next() != "module":
                raise MapError(f"{path}: text outside a module")
            name = self.next()
            modules.append(name)
            if name == top:
                self.read_module()
            else:
                while self.next() != "endmodule":
                    pass
        if top not in modules:
            raise MapError(f"{path}: no module {top}")

    def next(self):
        if self.position >= len(self.tokens):
            raise MapError(f"{self.path}: ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, token):
        found = self.next()
        if found != token:
            raise MapError(f"{self.path}: want '{token}', found '{found}' at token {self.position}")

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def read_range(self):
        if self.tokens[self.position] != "[":
            return None
        self.expect("[")
        high = int(self.next())
        self.expect(":")
        low = int(self.next())
        self.expect("]")
        return high, low

    def read_module(self):
        while self.next() != ";":
            pass
        while True:
            keyword = self.next()
            if keyword == "endmodule":
                return
            if keyword in ("input", "output", "inout", "wire"):
                bits = self.read_range()
                while True:
                    name = self.name(self.next())
                    if bits:
                        self.ranges[name] = bits
                    if keyword != "wire":
                        self.ports[name] = keyword
                    if self.next() == ";":
                        break
                continue
            if keyword in ("assign", "supply0", "supply1", "tri", "reg"):
                raise MapError(f"{self.path}: '{keyword}' statement is not read")
            self.read_instance(keyword)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def read_expression(self):
        token = self.next()
        if token == "{":
            nets = []
            while True:
                nets.extend(self.read_expression())
                token = self.next()
                if token == "}":
                    return nets
                if token != ",":
                    raise MapError(f"{self.path}: want ',' or '}}' in a concatenation, found '{token}'")
        if "'" in token:
            return [None] * int(token.split("'")[0])
        name = self.name(token)
        if self.tokens[self.position] == "[":
            self.expect("[")
            high = int(self.next())
            if self.tokens[self.position] == ":":
                self.expect(":")
                low = int(self.next())
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.expect("]")
            return [f"{name}[{high}]"]
        return self.bits(name)

    def read_instance(self, cell):
        instance = self.name(self.next())
        if instance == "#":
            raise MapError(f"{self.path}: parameters on an instance of {cell} are not read")
        self.expect("(")
        pins = {}
        if self.tokens[self.position] == ")":
            self.next()
        while self.tokens[self.position - 1] != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            nets = []
            if self.tokens[self.position] != ")":
                nets = self.read_expression()
            self.expect(")")
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
            separator = self.next()
            if separator not in (",", ")"):
                raise MapError(f"{self.path}: want ',' or ')' after pin {instance}.{pin}")
        self.expect(";")
        if instance in self.instances:
            raise MapError(f"{self.path}: instance {instance} appears twice")
        self.instances[instance] = {"cell": cell, "pins": pins}


# one level

def first_unit(name, deep):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if parts[0] in deep:
        return f"{parts[0]}.{parts[1]}" if len(parts) > 2 else f"{parts[0]} (own)"
    return parts[0]


class Level:
    def __init__(self, folder, cells, partitions, slew_ns):
        self.folder = folder
        self.report = read_report(folder)
        self.figures = self.report["figures"]
        self.top = self.report["top"]
        self.rows = read_instances(folder)
        self.activity = read_activity(folder)
        self.netlist = Netlist(need(folder / "layout" / "final.v"), self.top)
        self.cells = cells
        self.partitions = partitions
        if "clk" not in self.activity:
            raise MapError(f"{folder}: no activity on the clock port clk")
        self.clock_rate = self.activity["clk"][0]
        self.frequency = self.clock_rate / 2
        if slew_ns is None and not isinstance(self.figures.get("clock_slew_ps"), (int, float)):
            raise MapError(f"{folder}: report.json has no clock_slew_ps, give --clock-slew")
        self.slew = slew_ns if slew_ns is not None else self.figures["clock_slew_ps"] / 1000
        self.connect()
        self.classify()
        self.assign_units()
        self.check_sum()

    def pin_direction(self, instance, pin):
        cell = self.netlist.instances[instance]["cell"]
        if cell in self.partitions:
            direction = self.partitions[cell].netlist.ports.get(re.sub(r"\[\d+\]$", "", pin))
        else:
            entry = self.cells[cell]["pins"].get(pin)
            direction = entry["direction"] if entry else None
        if direction is None:
            raise MapError(f"{self.folder}: no direction for pin {pin} of {cell} ({instance})")
        return direction

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        for port, direction in self.netlist.ports.items():
            for net in self.netlist.bits(port):
                if direction == "input":
                    self.driver[net] = ("port", port)
                else:
                    self.loads[net].append(("port", port))
        for name, instance in self.netlist.instances.items():
            cell = instance["cell"]
            if cell not in self.cells and cell not in self.partitions:
                raise MapError(f"{self.folder}: no Liberty view or partition for cell {cell} ({name})")
            for pin, net in instance["pins"].items():
                direction = self.pin_direction(name, pin)
                if net is None:
                    continue
                if direction == "output":
                    self.driver[net] = (name, pin)
                    self.outputs[name].append((pin, net))
                else:
                    self.loads[net].append((name, pin))

        missing = [name for name in self.netlist.instances if name not in self.rows]
        if missing:
            raise MapError(f"{self.folder}: {len(missing)} netlist instances have no power row, "
                           f"first {missing[0]}")
        for name, row in self.rows.items():
            if name in self.netlist.instances:
                continue
            cell = self.cells.get(row["cell"])
            if cell is None or any(pin["direction"] for pin in cell["pins"].values()) or row["total"]:
                raise MapError(f"{self.folder}: power row {name} ({row['cell']}) is not in the netlist")

    def is_buffer(self, cell):
        pins = self.cells[cell]["pins"]
        inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
        outputs = [pin for pin in pins.values() if pin["direction"] == "output"]
        if len(inputs) != 1 or len(outputs) != 1 or not outputs[0]["function"]:
            return False
        function = outputs[0]["function"].replace(" ", "")
        while function.startswith("(") and function.endswith(")"):
            function = function[1:-1]
        return function in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})")

    def trace_clocks(self):
        sinks = []
        for name, instance in self.netlist.instances.items():
            cell = self.cells.get(instance["cell"])
            if cell is None:
                continue
            for pin, net in instance["pins"].items():
                entry = cell["pins"].get(pin)
                if net and entry and entry["clock"] and entry["direction"] == "input":
                    sinks.append(net)
        traced = set()
        seen = set()
        while sinks:
            net = sinks.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None or source[0] == "port":
                continue
            name = source[0]
            cell = self.netlist.instances[name]["cell"]
            if cell in self.partitions:
                continue
            if "lgcp" in cell:
                sinks.extend(net for pin, net in self.netlist.instances[name]["pins"].items()
                             if net and self.cells[cell]["pins"][pin]["clock"])
                continue
            traced.add(name)
            if self.is_buffer(cell):
                sinks.extend(net for pin, net in self.netlist.instances[name]["pins"].items()
                             if net and self.cells[cell]["pins"][pin]["direction"] == "input")
        return traced

    # Sign-off weights every internal_power group of the clock pin by the share of its when
    # condition and adds the group without a condition at full weight, which comes to about
    # twice that default group. The estimate counts the same way, and the default group alone
    # is kept for comparison.
    def clock_pin_estimate(self, name, cell):
        pins = self.cells[cell]["pins"]
        clocks = [pin for pin, entry in pins.items() if entry["clock"]]
        if len(clocks) != 1:
            raise MapError(f"{cell}: want one clock pin, found {len(clocks)}")
        groups = pins[clocks[0]]["power"]
        defaults = [power for power in groups if power["when"] is None]
        if not defaults:
            raise MapError(f"{cell}: clock pin {clocks[0]} has no internal power without a when condition")
        rate = self.pin_activity(f"{name}.{clocks[0]}")[0]

        def duty(pin):
            return self.pin_activity(f"{name}.{pin}")[1]

        counted = 0.0
        default = 0.0
        for power in groups:
            energy = (table_value(power["rise"], self.slew) + table_value(power["fall"], self.slew)) / 2
            if power["when"] is None:
                counted += energy
                default += energy / len(defaults)
            else:
                counted += energy * power["when"].share(lambda pin: pin, duty)
        return counted * 1e-12 * rate, default * 1e-12 * rate, rate

    def clock_only(self, name, cell):
        for pin, entry in self.cells[cell]["pins"].items():
            if not entry["clock"] and entry["direction"] in ("input", "output"):
                if self.pin_activity(f"{name}.{pin}")[0]:
                    return False
        return True

    def classify(self):
        traced = self.trace_clocks()
        self.group_of = {}
        self.clock_by_name = 0
        self.clock_by_trace = 0
        self.clock_estimate = {}
        self.clock_rates = []
        self.clock_default = 0.0
        self.clock_check = [0, 0.0, 0.0]
        for name, row in self.rows.items():
            cell = row["cell"]
            library = self.cells.get(cell)
            if cell in self.partitions:
                group = "partition"
            elif library is None:
                raise MapError(f"{self.folder}: no Liberty view for cell {cell} ({name})")
            elif library["macro"]:
                group = "sram"
            elif name.startswith("spare_"):
                group = "spare"
            elif "lgcp" in cell:
                group = "gate"
            elif library["state"]:
                group = "register"
                self.clock_estimate[name], default, rate = self.clock_pin_estimate(name, cell)
                self.clock_default += default
                self.clock_rates.append(rate)
                if self.clock_only(name, cell):
                    self.clock_check[0] += 1
                    self.clock_check[1] += self.clock_estimate[name]
                    self.clock_check[2] += row["internal"]
            elif name.startswith("clk") or name in traced:
                group = "clock"
                if name.startswith("clk"):
                    self.clock_by_name += 1
                else:
                    self.clock_by_trace += 1
            elif name.startswith("hold") or "dlygate" in cell:
                group = "hold"
            elif name.startswith(REPAIR_PREFIXES):
                group = "repair"
            elif name.startswith(("input", "output")):
                group = "port"
            elif cell.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
                group = "tie"
            elif not any(pin["direction"] == "output" for pin in library["pins"].values()):
                group = "physical"
            else:
                group = "logic"
            self.group_of[name] = group

    def assign_units(self):
        deep = {"u_accum"}
        self.unit_of = {}
        self.unit_by_name = set()
        for name in self.rows:
            unit = first_unit(name, deep)
            if self.group_of[name] == "partition":
                unit = name
            if unit is None and name in self.netlist.instances:
                for pin, net in self.outputs[name]:
                    unit = first_unit(net, deep)
                    if unit:
                        break
            if unit:
                self.unit_of[name] = unit
                self.unit_by_name.add(name)

        # a flat name takes the unit that most of its loads carry (partition pins and ports carry none)
        changed = True
        while changed:
            changed = False
            for name in self.netlist.instances:
                if name in self.unit_of:
                    continue
                votes = defaultdict(int)
                for pin, net in self.outputs[name]:
                    for load, _ in self.loads.get(net, []):
                        unit = self.unit_of.get(load)
                        if load != "port" and unit and self.group_of.get(load) != "partition":
                            votes[unit] += 1
                if votes:
                    self.unit_of[name] = max(sorted(votes), key=lambda unit: votes[unit])
                    changed = True
        for name in self.rows:
            self.unit_of.setdefault(name, "(none)")

    def partition_figures(self, cell):
        figures = self.partitions[cell].figures
        return (figures["internal_power_mw"] / 1000, figures["switching_power_mw"] / 1000,
                figures["leakage_power_mw"] / 1000, figures["power_mw"] / 1000)

    def powers(self, name):
        row = self.rows[name]
        if row["cell"] in self.partitions:
            return self.partition_figures(row["cell"])
        return row["internal"], row["switching"], row["leakage"], row["total"]

    def group_table(self):
        table = {key: [0, 0.0, 0.0, 0.0, 0.0] for key, _ in GROUPS}
        for name, group in self.group_of.items():
            internal, switching, leakage, total = self.powers(name)
            if group == "register":
                estimate = min(self.clock_estimate[name], internal)
                entry = table["register_clock"]
                entry[0] += 1
                entry[1] += estimate
                entry[4] += estimate
                internal -= estimate
                total -= estimate
            entry = table[group]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            entry[4] += total
        return table

    def check_sum(self):
        own = [sum(row[key] for row in self.rows.values()) for key in ("internal", "switching", "leakage")]
        for value, key in zip(own, ("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
            reported = self.figures[key]
            if abs(1000 * value - reported) > TOLERANCE * max(reported, 1e-3):
                raise MapError(f"{self.folder}: instances add to {1000 * value:.4f} mW of {key}, "
                               f"report.json gives {reported:.4f}")
        total = sum(entry[4] for entry in self.group_table().values())
        reported = self.figures["power_mw"]
        if abs(1000 * total - reported) > TOLERANCE * reported:
            raise MapError(f"{self.folder}: groups add to {1000 * total:.4f} mW, "
                           f"report.json power_mw is {reported:.4f} (tolerance 0.1%)")
        self.total = total

    def pin_activity(self, key):
        if key not in self.activity:
            raise MapError(f"{self.folder}: no activity on {key}")
        return self.activity[key]

    # A when condition is a function of pins, each given a duty by the activity.
    # Taken as independent, a condition's share is the product of its literals'
    # duties: A_MEN & A_REN & !A_WEN reads 0.5 x 0.5 x 1 = 0.25 when both enables
    # are high half the time. The bank wrappers drive A_MEN and A_REN from one
    # net (B_MEN and B_WEN likewise), so the two are one signal, and the true
    # share is 0.5. The tied reading maps every pin to its net and sums the
    # condition over the settings of the distinct nets, so a net counts once.
    def sram_model(self, name):
        cell = self.rows[name]["cell"]
        pins = self.cells[cell]["pins"]
        nets = self.netlist.instances[name]["pins"]

        def net_of(pin):
            return nets.get(pin) or f"(open {pin})"

        tied = {}

        def duty_tied(net):
            if net not in tied:
                tied[net] = duty_of_net(net)
            return tied[net]

        def duty_of_net(net):
            duties = {self.pin_activity(f"{name}.{pin}")[1] for pin in pins if nets.get(pin) == net}
            if not duties:
                return self.pin_activity(f"{name}.{net[6:-1]}")[1]
            if max(duties) - min(duties) > 1e-6:
                raise MapError(f"{name}: pins on net {net} carry duties {sorted(duties)}")
            return duties.pop()

        def duty_own(pin):
            return self.pin_activity(f"{name}.{pin}")[1]

        model = {"independent": 0.0, "tied": 0.0, "ports": []}
        for pin_name, pin in sorted(pins.items()):
            if pin["direction"] != "input" or not pin["power"]:
                continue
            rate = self.pin_activity(f"{name}.{pin_name}")[0]
            for power in pin["power"]:
                energy = (table_value(power["rise"], 0) + table_value(power["fall"], 0)) / 2
                if power["when"] is None:
                    shares = (1.0, 1.0)
                else:
                    shares = (power["when"].share(lambda pin: pin, duty_own),
                              power["when"].share(net_of, duty_tied))
                model["independent"] += energy * 1e-12 * shares[0] * rate
                model["tied"] += energy * 1e-12 * shares[1] * rate
            if not pin["clock"]:
                continue
            prefix = pin_name[:-3]
            enables = [f"{prefix}{kind}" for kind in ("MEN", "REN", "WEN")]
            if not all(enable in pins for enable in enables):
                raise MapError(f"{cell}: clock pin {pin_name} without {', '.join(enables)}")
            access = {}
            for kind, text in (("read", "{0} & {1} & !{2}"), ("write", "{0} & {2} & !{1}"),
                               ("both", "{0} & {1} & {2}")):
                condition = When(text.format(*enables))
                energy = [(table_value(power["rise"], 0) + table_value(power["fall"], 0))
                          for power in pin["power"]
                          if power["when"] and equivalent(power["when"], condition)]
                if len(energy) != 1:
                    raise MapError(f"{cell}: no single {kind} condition on {pin_name}")
                access[kind] = (energy[0], condition.share(net_of, duty_tied),
                                condition.share(lambda pin: pin, duty_own))
            model["ports"].append((pin_name, rate, access))
        return model


def equivalent(first, second):
    pins = sorted(set(first.pins) | set(second.pins))
    for bits in itertools.product((False, True), repeat=len(pins)):
        setting = dict(zip(pins, bits))
        if first.value(first.tree, setting) != second.value(second.tree, setting):
            return False
    return True


# tables

def mw(value):
    return f"{round(1000 * value, 3) + 0.0:.3f}"


def table(title, header, rows, out):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)] if rows else \
        [len(item) for item in header]
    out.append(title)
    out.append("")
    line = "  ".join("-" * width for width in widths)
    out.append(line)
    out.append("  ".join(f"{item:<{width}}" if index == 0 else f"{item:>{width}}"
                         for index, (item, width) in enumerate(zip(header, widths))))
    out.append(line)
    for row in rows:
        out.append("  ".join(f"{str(item):<{width}}" if index == 0 else f"{str(item):>{width}}"
                             for index, (item, width) in enumerate(zip(row, widths))))
    out.append(line)
    out.append("")


def group_rows(groups, total):
    rows = []
    sums = [0, 0.0, 0.0, 0.0, 0.0]
    for key, label in GROUPS:
        count, internal, switching, leakage, power = groups[key]
        if not count:
            continue
        rows.append([label, count, mw(internal), mw(switching), mw(leakage), mw(power),
                     f"{100 * power / total:.1f}"])
        if key != "register_clock":
            sums[0] += count
        for index in range(1, 5):
            sums[index] += groups[key][index]
    rows.append(["sum", sums[0], mw(sums[1]), mw(sums[2]), mw(sums[3]), mw(sums[4]), "100.0"])
    return rows


GROUP_HEADER = ["group", "cells", "internal", "switching", "leakage", "total (mW)", "%"]


def write_level(level, out, block_partitions):
    figures = level.figures
    out.append(f"{level.report.get('name', level.top)}: {level.folder}")
    out.append(f"power_mw {figures['power_mw']:.4f}, clk {level.clock_rate:.6g} transitions/s "
               f"({level.frequency / 1e6:.3f} MHz), workload {figures.get('workload_ns', 0):.0f} ns")
    out.append("")

    groups = level.group_table()
    table("Power by group", GROUP_HEADER, group_rows(groups, level.total), out)
    out.append(f"sum {1000 * level.total:.4f} mW against report.json power_mw {figures['power_mw']:.4f} mW "
               f"({100 * (1000 * level.total / figures['power_mw'] - 1):+.4f}%)")
    cells = level.total - groups["sram"][4] - groups["partition"][4]
    out.append(f"standard cells of this level: {1000 * cells:.3f} mW, SRAMs {1000 * groups['sram'][4]:.3f} mW"
               + (f", partitions {1000 * groups['partition'][4]:.3f} mW" if groups["partition"][0] else ""))
    out.append("sign-off's own split: " + ", ".join(
        f"{key[:-9]} {figures[key]:.3f}" for key in
        ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")) + " mW")
    rates = level.clock_rates
    if rates:
        free = sum(1 for rate in rates if rate >= 0.99 * level.clock_rate)
        counted = groups["register_clock"][1]
        out.append(f"registers: {len(rates)}, {free} clocked every cycle, mean clock pin rate "
                   f"{sum(rates) / len(rates) / level.clock_rate:.3f} of clk")
        out.append(f"register clock pins at {1000 * level.slew:.1f} ps: {1000 * counted:.3f} mW with every "
                   f"internal_power group weighted by its when condition (as counted), "
                   f"{1000 * level.clock_default:.3f} mW from the group without a condition alone")
        count, estimate, internal = level.clock_check
        if count:
            out.append(f"check: {count} registers whose only switching pin is the clock pin count "
                       f"{1000 * internal:.3f} mW of internal power, the estimate gives {1000 * estimate:.3f} mW "
                       f"({estimate / internal:.3f})")
    traced = sorted(name for name, group in level.group_of.items()
                    if group == "clock" and not name.startswith("clk"))
    out.append(f"clock network: {level.clock_by_name} cells by name (clk*), {level.clock_by_trace} "
               f"more found on clock nets in the netlist" + (f" ({', '.join(traced[:5])})" if traced else ""))
    out.append("")

    kinds = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, group in level.group_of.items():
        if group != "clock":
            continue
        if name.startswith("clkbuf_leaf_"):
            kind = "leaf buffers (clkbuf_leaf_*)"
        elif name.startswith("clkbuf_"):
            kind = "tree buffers (clkbuf_*)"
        elif name.startswith("clk"):
            kind = "trunk, taps, SRAM clocks (clk*)"
        else:
            kind = "other cells on clock nets"
        entry = kinds[kind]
        for index, value in enumerate((1,) + level.powers(name)):
            entry[index] += value
    table("Clock network by kind", ["kind", "cells", "internal", "switching", "leakage", "total (mW)"],
          [[kind, entry[0], mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(entry[4])]
           for kind, entry in sorted(kinds.items(), key=lambda item: -item[1][4])], out)

    units = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    for name in level.rows:
        entry = units[level.unit_of[name]]
        entry[0] += 1
        entry[1] += name in level.unit_by_name
        for index, value in enumerate(level.powers(name)):
            entry[2 + index] += value
    ranked = sorted(units.items(), key=lambda item: -item[1][5])
    table("Power by unit, top 20", ["unit", "cells", "by name", "internal", "switching", "leakage",
                                    "total (mW)"],
          [[unit, entry[0], entry[1], mw(entry[2]), mw(entry[3]), mw(entry[4]), mw(entry[5])]
           for unit, entry in ranked[:20]], out)
    out.append("A cell belongs to the unit of its own name or of its output net. A cell with a flat name")
    out.append("takes the unit of most of its loads (by name, then repeated), counted under 'cells' only.")
    unplaced = sum(1 for name in level.rows
                   if level.unit_of[name] == "(none)" and level.group_of[name] != "physical")
    out.append(f"{len(units)} units in all. '(none)' holds the fill, decap and antenna cells and "
               f"{unplaced} other cells whose loads carry no unit.")
    out.append("")

    for title, skip in (("Highest switching power", ("partition",)),
                        ("Highest switching power outside the clock network",
                         ("partition", "clock", "gate"))):
        switching = sorted((row["switching"], name) for name, row in level.rows.items()
                           if level.group_of[name] not in skip)
        rows = []
        for power, name in reversed(switching[-20:]):
            outputs = level.outputs.get(name, [])
            nets = outputs[0][1] if outputs else "-"
            if len(outputs) > 1:
                nets += f" (+{len(outputs) - 1} more)"
            fanout = sum(len(level.loads.get(net, [])) for _, net in outputs)
            toggles = [level.pin_activity(f"{name}.{pin}")[0] / level.frequency for pin, _ in outputs]
            rows.append([name, level.rows[name]["cell"], level.group_of[name], level.unit_of[name], nets,
                         fanout, f"{max(toggles, default=0):.3f}", f"{1e6 * power:.2f}"])
        table(title, ["instance", "cell", "group", "unit", "output net", "fanout", "toggles/cycle",
                      "switching (uW)"], rows, out)
    out.append("Fanout counts the load pins and output ports on the output nets. Toggles per cycle are")
    out.append("the output pin's transitions per clk cycle in the activity.")
    out.append("")

    for key, title in (("hold", "Hold cells by cell"), ("repair", "Repair buffers by name and cell")):
        cells = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        for name, group in level.group_of.items():
            if group != key:
                continue
            label = level.rows[name]["cell"]
            if key == "repair":
                label = f"{next(prefix for prefix in REPAIR_PREFIXES if name.startswith(prefix))}* "\
                        f"{label}"
            elif not name.startswith("hold"):
                label = f"{label} (not hold*)"
            entry = cells[label]
            for index, value in enumerate((1,) + level.powers(name)):
                entry[index] += value
        rows = [[label, entry[0], mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(entry[4])]
                for label, entry in sorted(cells.items(), key=lambda item: -item[1][4])]
        count = sum(entry[0] for entry in cells.values())
        rows.append(["sum", count, *(mw(sum(entry[index] for entry in cells.values())) for index in range(1, 5))])
        table(title, ["cell", "count", "internal", "switching", "leakage", "total (mW)"], rows, out)

    write_srams(level, out)

    if block_partitions:
        write_block(level, groups, out)


def write_srams(level, out):
    srams = sorted(name for name, group in level.group_of.items() if group == "sram")
    if not srams:
        raise MapError(f"{level.folder}: no SRAM instance")
    rows = []
    ports = []
    idle = set()
    totals = [0.0, 0.0, 0.0]
    for name in srams:
        row = level.rows[name]
        model = level.sram_model(name)
        expected = model["tied"] + row["switching"] + row["leakage"]
        independent = model["independent"] + row["switching"] + row["leakage"]
        read = sum(access["read"][1] + access["both"][1] for _, _, access in model["ports"])
        write = sum(access["write"][1] + access["both"][1] for _, _, access in model["ports"])
        rows.append([name, mw(row["total"]), mw(independent), mw(expected), mw(expected - row["total"]),
                     f"{row['total'] / expected:.3f}", f"{read:.3f}", f"{write:.3f}"])
        totals[0] += row["total"]
        totals[1] += independent
        totals[2] += expected
        for pin, rate, access in model["ports"]:
            if not any(share for _, tied, own in access.values() for share in (tied, own)):
                idle.add(pin)
                continue
            frequency = rate / 2
            tied = sum(energy * 1e-12 * frequency * share for energy, share, _ in access.values())
            own = sum(energy * 1e-12 * frequency * share for energy, _, share in access.values())
            ports.append([name, pin, f"{access['read'][0]:.2f}", f"{access['write'][0]:.2f}",
                          f"{access['read'][1]:.3f}", f"{access['write'][1]:.3f}",
                          f"{access['read'][2]:.3f}", f"{access['write'][2]:.3f}",
                          mw(own), mw(tied)])
    level.sram_shortfall = totals[2] - totals[0]
    rows.append(["sum", mw(totals[0]), mw(totals[1]), mw(totals[2]), mw(totals[2] - totals[0]),
                 f"{totals[0] / totals[2]:.3f}", "", ""])
    table("SRAMs: counted against expected", ["instance", "counted (mW)", "independent", "expected",
                                              "not counted", "counted/expected", "reads/cycle",
                                              "writes/cycle"], rows, out)
    table("SRAM accesses by clock pin", ["instance", "clock pin", "E read (pJ)", "E write (pJ)",
                                         "read share", "write share", "read, indep.", "write, indep.",
                                         "access mW, indep.", "access mW, tied"], ports, out)
    if idle:
        out.append(f"Clock pins with no access in either reading, left out above: {', '.join(sorted(idle))}")
    out.extend([
        "counted     = the instance's total_w in instances.tsv",
        "independent = sum over input pins and their internal_power groups of",
        "              (E_rise + E_fall) / 2 * P(when) * rate(pin), every pin taken as its own signal,",
        "              plus the counted switching and leakage (this should come back to counted)",
        "expected    = the same with the pins of one net taken as one signal, plus switching and leakage",
        "access mW   = f * (E_read * P(MEN & REN & !WEN) + E_write * P(MEN & WEN & !REN)",
        "              + E_rw * P(MEN & WEN & REN)) for each clock pin, f = rate(clock pin) / 2",
        "              (E is the clock pin's rise energy, its fall energy is 0 in the views)",
        "share       = P(condition) from the duties of the enable pins in the activity",
        "",
    ])


REACH = ("clock", "gate", "logic", "repair", "port")


def placed_groups(level):
    counts = defaultdict(int)
    for name, group in level.group_of.items():
        if group == "partition":
            counts[level.rows[name]["cell"]] += 1
    inside = {key: [0, 0.0, 0.0, 0.0, 0.0] for key, _ in GROUPS}
    shortfall = level.sram_shortfall
    for cell, count in counts.items():
        partition = level.partitions[cell]
        shortfall += count * partition.sram_shortfall
        for key, entry in partition.group_table().items():
            for index in range(5):
                inside[key][index] += count * entry[index]
    return counts, inside, shortfall


def write_block(level, groups, out):
    counts, inside, shortfall = placed_groups(level)
    total = level.total

    rows = []
    sums = [0, 0.0, 0.0, 0.0]
    for key, label in GROUPS:
        if key == "partition":
            continue
        count = groups[key][0] + inside[key][0]
        if not count:
            continue
        own, placed = groups[key][4], inside[key][4]
        rows.append([label, count, mw(own), mw(placed), mw(own + placed), f"{100 * (own + placed) / total:.1f}"])
        if key != "register_clock":
            sums[0] += count
        sums[1] += own
        sums[2] += placed
    rows.append(["sum", sums[0], mw(sums[1]), mw(sums[2]), mw(sums[1] + sums[2]), "100.0"])
    copies = ", ".join(f"{count} x {cell}" for cell, count in counts.items())
    table(f"Power by group, whole block ({copies})", ["group", "cells", "top (mW)", "partitions (mW)",
                                                      "total (mW)", "%"], rows, out)

    reach = sum(groups[key][4] + inside[key][4] for key in REACH)
    fixed = sum(groups[key][4] + inside[key][4] for key in ("sram", "register_clock"))
    out.append(f"clock network, clock gates, combinational logic, repair buffers and port buffers: "
               f"{1000 * reach:.3f} mW ({100 * reach / total:.1f}%)")
    out.append(f"SRAMs and register clock pins: {1000 * fixed:.3f} mW ({100 * fixed / total:.1f}%)")
    out.append(f"whole block with every SRAM at its expected power: {1000 * (total + shortfall):.3f} mW "
               f"({1000 * total:.3f} counted + {1000 * shortfall:.3f} not counted)")
    out.append("")


# before and after

LEVEL_LINE = re.compile(r"^(\S+): (\S+)$")
POWER_LINE = re.compile(r"^power_mw (-?\d+(?:\.\d+)?), ")
BLOCK_TITLE = "Power by group, whole block"
BLOCK_HEADER = ["group", "cells", "top (mW)", "partitions (mW)", "total (mW)", "%"]
LABELS = {label for _, label in GROUPS}


def dashes(line):
    return bool(line.strip()) and set(line.strip()) <= {"-", " "}


def read_group_table(path, lines, start, header):
    opening = lines[start + 1:start + 5]
    if len(opening) < 4 or opening[0] != "" or not dashes(opening[1]) or not dashes(opening[3]) or \
            re.split(r"\s{2,}", opening[2].strip()) != header:
        raise MapError(f"{path}:{start + 1}: the table '{lines[start]}' does not open with the header "
                       f"{', '.join(header)}")
    position = start + 5
    total_column = header.index("total (mW)")
    rows = {}
    while True:
        if position == len(lines):
            raise MapError(f"{path}:{start + 1}: the table '{lines[start]}' is cut off")
        line = lines[position].rstrip()
        position += 1
        if dashes(line):
            break
        fields = re.split(r"\s{2,}", line.strip())
        if len(fields) != len(header) or (fields[0] not in LABELS and fields[0] != "sum") or fields[0] in rows:
            raise MapError(f"{path}:{position}: unparsed row '{line}'")
        try:
            rows[fields[0]] = (int(fields[1]), float(fields[total_column]))
        except ValueError:
            raise MapError(f"{path}:{position}: unparsed row '{line}'")
    if list(rows)[-1:] != ["sum"]:
        raise MapError(f"{path}:{start + 1}: the table '{lines[start]}' has no sum row")
    total = rows.pop("sum")[1]
    added = sum(power for _, power in rows.values())
    if abs(added - total) > 0.0005 * len(rows) + 1e-9:
        raise MapError(f"{path}:{start + 1}: rows add to {added:.3f} mW, the sum row reads {total:.3f} mW")
    return rows, total


def read_before(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise MapError(f"cannot read {path}: {error.strerror}")
    body = 0
    while body < len(lines) and lines[body].startswith("#"):
        body += 1
    match = LEVEL_LINE.match(lines[body]) if body < len(lines) else None
    power = POWER_LINE.match(lines[body + 1]) if body + 1 < len(lines) else None
    if not match or not power:
        raise MapError(f"{path}: no level line and power_mw line where the map begins")
    before = {"path": path, "line": lines[body], "name": match.group(1), "power_mw": float(power.group(1)),
              "level": None, "block": None}

    # the level's own table and the whole block's come first, the partitions' after them
    for number in range(body, len(lines)):
        if lines[number] == "Power by group" and before["level"] is None:
            before["level"] = read_group_table(path, lines, number, GROUP_HEADER)
        elif lines[number].startswith(BLOCK_TITLE + " (") and before["block"] is None:
            before["block"] = read_group_table(path, lines, number, BLOCK_HEADER)
    if before["level"] is None:
        raise MapError(f"{path}: no table 'Power by group'")
    return before


def change_row(label, old, new):
    change = (new or 0.0) - (old or 0.0)
    return [label, "-" if old is None else f"{old:.3f}", "-" if new is None else f"{new:.3f}",
            f"{round(change, 3) + 0.0:+.3f}", f"{100 * change / old:+.1f}" if old else "-"]


# changes between the figures as printed
def compare_rows(before, after):
    rows = []
    old_rows, old_total = before
    for key, label in GROUPS:
        if key not in after or (label not in old_rows and not after[key][0]):
            continue
        old = old_rows[label][1] if label in old_rows else None
        rows.append(change_row(label, old, float(mw(after[key][1])) if after[key][0] else None))
    new_total = sum(power for _, power in after.values())
    rows.append(change_row("sum", old_total, float(mw(new_total))))
    return rows


def write_before(level, before, out):
    name = level.report.get("name", level.top)
    if before["name"] != level.top and not before["name"].startswith(level.top + "-"):
        raise MapError(f"{before['path']}: a power map of {before['name']}, not of {level.top}")
    block = bool(level.partitions)
    if block != (before["block"] is not None):
        raise MapError(f"{before['path']}: " + ("no table 'Power by group, whole block'" if block else
                                                 "a whole block's table, and no partition is given here"))
    header = ["group", "before (mW)", "after (mW)", "change (mW)", "change (%)"]

    out.append("")
    out.append(f"before: {before['line']} ({before['path']})")
    out.append(f"after:  {name}: {level.folder}")
    out.append("")
    groups = level.group_table()
    after = {key: (entry[0], entry[4]) for key, entry in groups.items()}
    table(f"Power by group, before and after ({level.top})", header, compare_rows(before["level"], after), out)
    if block:
        counts, inside, _ = placed_groups(level)
        after = {key: (groups[key][0] + inside[key][0], groups[key][4] + inside[key][4]) for key, _ in GROUPS}
        after.pop("partition")
        copies = ", ".join(f"{count} x {cell}" for cell, count in counts.items())
        table(f"Power by group, whole block, before and after ({copies})", header,
              compare_rows(before["block"], after), out)
    old, new = before["power_mw"], level.figures["power_mw"]
    out.append(f"report.json power_mw: before {old:.4f} mW, after {new:.4f} mW, "
               f"change {round(new - old, 4) + 0.0:+.4f} mW ({round(100 * (new - old) / old, 2) + 0.0:+.2f}%)")
    out.append("")


def main():
    parser = argparse.ArgumentParser(description="power map of one level from its sign-off outputs")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the level")
    parser.add_argument("--partition", action="append", default=[],
                        help="sign-off output folder of a partition placed in the level")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty views (default: the kit's typical standard cells and SRAMs)")
    parser.add_argument("--clock-slew", type=float, help="clock pin slew in ns for the register estimate "
                                                         "(default: report.json clock_slew_ps)")
    parser.add_argument("--before", help="power map of the same level from an earlier run, printed against "
                                         "this one by group")
    parser.add_argument("--out", help="output file (default: standard output)")
    args = parser.parse_args()

    try:
        before = read_before(args.before) if args.before else None
        libraries = args.liberty
        if not libraries:
            root = os.environ.get("PDK_ROOT")
            if not root:
                raise MapError("PDK_ROOT is not set and no --liberty given")
            libraries = [str(Path(root) / path) for path in [CELL_LIBERTY] + SRAM_LIBERTY]
        cells = {}
        for path in libraries:
            read_cells(path, cells)
        partitions = {}
        for folder in args.partition:
            partition = Level(Path(folder), cells, {}, args.clock_slew)
            partitions[partition.top] = partition
        level = Level(Path(args.signoff), cells, partitions, args.clock_slew)
        placed = {row["cell"] for row in level.rows.values()}
        unused = set(partitions) - placed
        if unused:
            raise MapError(f"{args.signoff}: no instance of partition {', '.join(sorted(unused))}")

        # partitions first, because the whole block reads their SRAM figures
        placed = []
        for partition in partitions.values():
            placed.append("")
            write_level(partition, placed, False)
        out = []
        write_level(level, out, bool(partitions))
        out.extend(placed)
        if before:
            write_before(level, before, out)
        text = "\n".join(out) + "\n"
        if args.out:
            Path(args.out).write_text(text)
        else:
            sys.stdout.write(text)
    except MapError as error:
        print(f"power_map: error: {error}", file=sys.stderr)
        return 1
    print(f"power_map: {level.report.get('name', level.top)} {1000 * level.total:.3f} mW in groups, "
          f"report.json {level.figures['power_mw']:.3f} mW", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
