#!/usr/bin/env python3
"""usage: check_sram_pins.py [--top MODULE] [--clock PORT] [--test-mode PORT] [--liberty FILE]...
                         [--macro CELL]... [--blackbox MODULE]... [--srams N] NETLIST..."""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

MACROS = ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")
CLOCK_PINS = {"A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK"}
CORNER = "typ_1p20V_25C"
BYPASS_MUX = re.compile(r"sg13g2_mux2_\d+$")


class Unreadable(Exception):
    pass


def default_libraries():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise Unreadable("PDK_ROOT is not set and no --liberty was given")
    kit = Path(root) / "ihp-sg13g2" / "libs.ref"
    paths = [kit / "sg13g2_stdcell" / "lib" / f"sg13g2_stdcell_{CORNER}.lib"]
    paths += [kit / "sg13g2_sram" / "lib" / f"{macro}_{CORNER}.lib" for macro in MACROS]
    return [str(path) for path in paths]


# liberty

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\[ \t]*\r?\n|\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    __slots__ = ("kind", "args", "attrs", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]


def unquote(token):
    if len(token) >= 2 and token[0] == '"' and token[-1] == '"':
        return token[1:-1].strip()
    return token


def parse_liberty(path):
    text = Path(path).read_text()
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if not token.startswith(("/*", "\\"))]
    position = 0
    top = Group("file", [])
    stack = [top]
    while position < len(tokens):
        token = tokens[position]
        group = stack[-1]
        if token == "}":
            stack.pop()
            if not stack:
                raise Unreadable(f"{path}: unbalanced braces")
            position += 1
            continue
        if token in (";", "\n"):
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = position + 2
            # a missing semicolon ends the value at the line end
            while end < len(tokens) and tokens[end] not in (";", "\n", "{", "}"):
                end += 1
            group.attrs.setdefault(token, " ".join(unquote(value) for value in tokens[position + 2:end]))
            position = end
            continue
        if following == "(":
            try:
                close = tokens.index(")", position + 2)
            except ValueError:
                raise Unreadable(f"{path}: unclosed '(' after {token}") from None
            args = [unquote(value) for value in tokens[position + 2:close] if value not in (",", "\n")]
            position = close + 1
            while position < len(tokens) and tokens[position] == "\n":
                position += 1
            if position < len(tokens) and tokens[position] == "{":
                child = Group(token, args)
                group.groups.append(child)
                stack.append(child)
                position += 1
            continue
        raise Unreadable(f"{path}: unexpected '{token}' in group {group.kind}")
    if len(stack) != 1:
        raise Unreadable(f"{path}: unbalanced braces")
    return top


def expression_pin(expression):
    # a single pin, plain or negated: "CLK", "!RESET_B", "(RESET_B')"
    text = expression.replace(" ", "")
    while text.startswith("(") and text.endswith(")"):
        text = text[1:-1]
    inverted = False
    if text.startswith("!"):
        inverted, text = True, text[1:]
    elif text.endswith("'"):
        inverted, text = True, text[:-1]
    while text.startswith("(") and text.endswith(")"):
        text = text[1:-1]
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", text):
        return text, inverted
    return None


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.problem = None
        self.pins = {}
        self.buses = {}
        self.order = []
        self.functions = {}
        self.keepers = set()
        self.clock_pins = set()
        self.clock_pin = None
        self.clock_inverted = False
        self.gate_clock_pin = None
        self.gate_output = None
        self.async_pins = {}
        self.tie_value = None

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def follower(self):
        # input pin and inversion of a buffer or an inverter
        inputs = self.inputs()
        outputs = [pin for pin, direction in self.pins.items() if direction == "output"]
        if self.kind != "logic" or len(inputs) != 1 or len(outputs) != 1:
            return None
        sense = expression_pin(self.functions.get(outputs[0], ""))
        if sense and sense[0] == inputs[0]:
            return sense
        return None


def read_cell(group, bus_types):
    cell = Cell(group.args[0])
    if "clock_gating_integrated_cell" in group.attrs:
        cell.kind = "clock_gate"
    for pin_group in group.children("pin", "bus"):
        if pin_group.kind == "bus":
            name = pin_group.args[0]
            type_name = pin_group.attrs.get("bus_type")
            if type_name not in bus_types:
                cell.kind, cell.problem = "unknown", f"bus {name} has no known bus_type"
                continue
            first, last = bus_types[type_name]
            step = -1 if first > last else 1
            bits = [f"{name}[{index}]" for index in range(first, last + step, step)]
            cell.buses[name] = bits
            cell.order.append(name)
            for bit in bits:
                cell.pins[bit] = pin_group.attrs.get("direction", "")
            if unquote(pin_group.attrs.get("clock", "")) == "true":
                cell.clock_pins.update(bits)
            continue
        for name in pin_group.args:
            cell.pins[name] = pin_group.attrs.get("direction", "")
            cell.order.append(name)
            if "function" in pin_group.attrs:
                cell.functions[name] = pin_group.attrs["function"]
            if pin_group.attrs.get("driver_type") == "bus_hold":
                cell.keepers.add(name)
            if pin_group.attrs.get("clock") == "true":
                cell.clock_pins.add(name)
            if pin_group.attrs.get("clock_gate_clock_pin") == "true":
                cell.gate_clock_pin = name
            if pin_group.attrs.get("clock_gate_out_pin") == "true":
                cell.gate_output = name

    sequential = group.children("ff", "ff_bank", "latch", "latch_bank", "statetable")
    for state in sequential:
        if state.kind in ("latch", "latch_bank"):
            cell.kind = "latch"
        elif state.kind in ("ff", "ff_bank") and cell.kind == "logic":
            cell.kind = "flop"
            clock = expression_pin(state.attrs.get("clocked_on", ""))
            if not clock:
                cell.kind, cell.problem = "unknown", f"clocked_on '{state.attrs.get('clocked_on')}' is not one pin"
                continue
            cell.clock_pin, cell.clock_inverted = clock
            for key in ("clear", "preset"):
                if key not in state.attrs:
                    continue
                sense = expression_pin(state.attrs[key])
                if not sense:
                    cell.kind, cell.problem = "unknown", f"{key} '{state.attrs[key]}' is not one pin"
                    continue
                cell.async_pins[sense[0]] = "1" if sense[1] else "0"
        elif state.kind == "statetable" and cell.kind == "logic":
            cell.kind, cell.problem = "unknown", "statetable without a clock gate or flop"
    if cell.kind == "clock_gate" and not (cell.gate_clock_pin and cell.gate_output):
        cell.kind, cell.problem = "unknown", "clock gate without marked clock and output pins"

    if cell.kind == "logic" and not cell.inputs():
        values = {cell.functions.get(pin) for pin, direction in cell.pins.items() if direction == "output"}
        if values in ({"0"}, {"1"}):
            cell.kind, cell.tie_value = "tie", values.pop()
    if group.children("memory"):
        cell.kind = "memory"

    # A timing model without functions is never passed through as logic.
    blind = [pin for pin, direction in cell.pins.items() if direction == "output" and pin not in cell.functions]
    if cell.kind == "logic" and blind:
        cell.kind, cell.problem = "unknown", f"output {blind[0]} has no function"
    return cell


def read_libraries(paths):
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            raise Unreadable(f"missing Liberty file {path}")
        for library in parse_liberty(path).children("library"):
            bus_types = {}
            for type_group in library.children("type"):
                try:
                    bus_types[type_group.args[0]] = (int(type_group.attrs["bit_from"]), int(type_group.attrs["bit_to"]))
                except (KeyError, ValueError):
                    raise Unreadable(f"{path}: bus type {type_group.args[0]} without bit_from or bit_to") from None
            for cell_group in library.children("cell"):
                cells.setdefault(cell_group.args[0], read_cell(cell_group, bus_types))
    if not cells:
        raise Unreadable("no cells in the Liberty files")
    return cells


# verilog

VERILOG_TOKEN = re.compile(
    r"""(?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)
      | \\(?P<escaped>\S+)
      | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
      | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
      | (?P<symbol>[()\[\]{},;.:=#])
      | (?P<other>\S)""",
    re.X | re.S,
)
BASES = {"b": 2, "o": 8, "d": 10, "h": 16}
IGNORED = {"parameter", "localparam", "defparam", "genvar", "timeunit", "timeprecision"}
NET_KINDS = {"wire", "tri", "wand", "wor", "reg", "logic", "supply0", "supply1", "tri0", "tri1"}
BEHAVIOUR = {"always", "always_ff", "always_comb", "initial", "generate", "function", "task", "primitive"}


def verilog_tokens(path):
    text = Path(path).read_text()
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise Unreadable(f"{path}:{line}: unexpected '{match.group()}'")
        if kind == "escaped":
            tokens.append(("name", match.group("escaped")))
        else:
            tokens.append((kind, match.group()))
    return tokens


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        return [str(bit) for bit in format(int(text), "032b")]
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base, digits = BASES[rest[0].lower()], rest[1:].lower()
    if base == 10:
        bits = list(format(int(digits), "b"))
    else:
        width = {2: 1, 8: 3, 16: 4}[base]
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += ["x"] * width
            else:
                bits += list(format(int(digit, base), f"0{width}b"))
    size = int(size) if size else max(len(bits), 32)
    bits = ["0"] * max(0, size - len(bits)) + bits
    return bits[len(bits) - size:]


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.supplies = {}
        self.assigns = []
        self.instances = []

    def bits(self, expression):
        kind = expression[0]
        if kind == "const":
            return [("const", bit) for bit in expression[1]]
        if kind == "concat":
            return [bit for item in expression[1] for bit in self.bits(item)]
        if kind == "repeat":
            return self.bits(("concat", expression[2])) * expression[1]
        _, name, high, low = expression
        declared = self.ranges.get(name)
        if high is None:
            if declared is None:
                return [(name, None)]
            high, low = declared
        elif low is None:
            low = high
        if declared is None:
            raise Unreadable(f"{self.path}: module {self.name}: part select of scalar or undeclared net {name}")
        step = -1 if high > low else 1
        return [(name, index) for index in range(high, low + step, step)]

    def port_bits(self, port):
        # a bus port may also be connected bit by bit (.\data[3] (net))
        if port in self.directions:
            return self.bits(("ref", port, None, None))
        match = re.fullmatch(r"(.+)\[(\d+)\]", port)
        if match and match.group(1) in self.directions and match.group(1) in self.ranges:
            return [(match.group(1), int(match.group(2)))]
        return None


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = verilog_tokens(path)
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end" or (expected is not None and token[1] != expected):
            raise Unreadable(f"{self.path}: expected '{expected}' but found '{token[1]}' (token {self.position})")
        self.position += 1
        return token[1]

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            token = self.take()
            if token == opening:
                depth += 1
            elif token == closing:
                depth -= 1
                if depth == 0:
                    return

    def skip_statement(self):
        while self.take() != ";":
            pass

    def integer(self):
        kind, text = self.peek()
        if kind != "number" or "'" in text:
            raise Unreadable(f"{self.path}: expected an integer but found '{text}'")
        self.position += 1
        return int(text)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = self.integer()
        self.take(":")
        low = self.integer()
        self.take("]")
        return high, low

    def expression(self):
        kind, text = self.peek()
        if text == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.integer()
                self.take("{")
                items = self.expression_list("}")
                self.take("}")
                self.take("}")
                return ("repeat", count, items)
            items = self.expression_list("}")
            self.take("}")
            return ("concat", items)
        if kind == "number":
            self.position += 1
            return ("const", constant_bits(text))
        if kind == "name":
            self.position += 1
            if self.peek()[1] != "[":
                return ("ref", text, None, None)
            self.take("[")
            high = self.integer()
            low = None
            if self.peek()[1] == ":":
                self.take(":")
                low = self.integer()
            self.take("]")
            return ("ref", text, high, low)
        raise Unreadable(f"{self.path}: unexpected '{text}' in an expression")

    def expression_list(self, closing):
        items = []
        while self.peek()[1] != closing:
            items.append(self.expression())
            if self.peek()[1] == ",":
                self.take(",")
        return items

    def declaration(self, module, direction):
        while self.peek()[1] in NET_KINDS | {"signed", "unsigned"}:
            kind = self.take()
            if kind in ("supply0", "supply1"):
                direction = kind
        span = self.range()
        names = []
        while True:
            name = self.take()
            names.append(name)
            if span:
                module.ranges[name] = span
            if direction in ("input", "output", "inout"):
                module.directions[name] = direction
            elif direction in ("supply0", "supply1"):
                module.supplies[name] = direction[-1]
            if self.peek()[1] == "=":
                self.take("=")
                module.assigns.append((("ref", name, None, None), self.expression()))
            if self.peek()[1] != ",":
                return names
            self.take(",")
            if self.peek()[1] in ("input", "output", "inout"):
                return names

    def module(self):
        self.take()
        module = Module(self.take(), self.path)
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_balanced("(", ")")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                word = self.peek()[1]
                if word in ("input", "output", "inout"):
                    self.take()
                    module.ports += self.declaration(module, word)
                else:
                    module.ports.append(self.take())
                    if self.peek()[1] == ",":
                        self.take(",")
            self.take(")")
        self.take(";")

        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.take()
                return module
            if self.peek()[0] == "end":
                raise Unreadable(f"{self.path}: module {module.name} has no endmodule")
            if word in ("input", "output", "inout"):
                self.take()
                self.declaration(module, word)
                self.take(";")
            elif word in NET_KINDS:
                self.declaration(module, "wire")
                self.take(";")
            elif word == "assign":
                self.take()
                while True:
                    target = self.expression()
                    self.take("=")
                    module.assigns.append((target, self.expression()))
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif word in IGNORED:
                self.skip_statement()
            elif word == "specify":
                while self.take() != "endspecify":
                    pass
            elif word in BEHAVIOUR:
                raise Unreadable(f"{self.path}: module {module.name} is not a gate-level netlist ({word})")
            elif self.peek()[0] == "name":
                self.instances_of(module)
            else:
                raise Unreadable(f"{self.path}: module {module.name}: unexpected '{word}'")

    def instances_of(self, module):
        cell_type = self.take()
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_balanced("(", ")")
        while True:
            name = self.take()
            if self.peek()[1] == "[":
                raise Unreadable(f"{self.path}: instance array {name} of {cell_type}")
            self.take("(")
            named, positional = {}, []
            while self.peek()[1] != ")":
                if self.peek()[1] == ".":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    named[pin] = self.expression() if self.peek()[1] != ")" else None
                    self.take(")")
                else:
                    positional.append(self.expression())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
            module.instances.append((cell_type, name, named, positional))
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            word = self.peek()[1]
            if word in ("module", "macromodule"):
                found.append(self.module())
            else:
                raise Unreadable(f"{self.path}: unexpected '{word}' outside a module")
        return found


# flattened design

class Leaf:
    __slots__ = ("path", "type", "pins", "box")

    def __init__(self, path, cell_type, box):
        self.path = path
        self.type = cell_type
        self.pins = {}
        self.box = box


class Design:
    def __init__(self, modules, cells, boxes, top):
        self.modules = modules
        self.cells = cells
        self.boxes = boxes
        self.parent = []
        self.names = []
        self.constants = {}
        self.leaves = []
        self.inputs = {}
        self.unknown = defaultdict(int)
        module = modules[top]
        binding = {}
        for port in module.ports:
            direction = module.directions.get(port)
            if direction is None:
                raise Unreadable(f"{module.path}: port {port} of {top} has no direction")
            for bit in module.bits(("ref", port, None, None)):
                net = self.new_net(bit_name(bit))
                binding[bit] = net
                if direction in ("input", "inout"):
                    self.inputs[net] = bit_name(bit)
        self.elaborate(module, "", binding, 0)
        if self.unknown:
            listed = ", ".join(f"{name} ({count})" for name, count in sorted(self.unknown.items()))
            raise Unreadable(f"cells that no Liberty file or module defines: {listed}")
        self.finish()

    def new_net(self, name, value=None):
        self.parent.append(len(self.parent))
        self.names.append(name)
        if value is not None:
            self.constants[len(self.parent) - 1] = value
        return len(self.parent) - 1

    def root(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def union(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            first, second = min(first, second), max(first, second)
            self.parent[second] = first

    def elaborate(self, module, prefix, binding, depth):
        if depth > 64:
            raise Unreadable(f"hierarchy deeper than 64 levels at {prefix}")
        local = dict(binding)

        def net(bit):
            if bit[0] == "const":
                return self.new_net(f"1'b{bit[1]}", bit[1])
            if bit not in local:
                local[bit] = self.new_net(prefix + bit_name(bit), module.supplies.get(bit[0]))
            return local[bit]

        def connect(expression, width, where):
            bits = module.bits(expression)
            if len(bits) < width and all(bit[0] == "const" for bit in bits):
                bits = [("const", "0")] * (width - len(bits)) + bits
            if len(bits) != width:
                raise Unreadable(f"{module.path}: {where}: {len(bits)} bits on a {width}-bit pin")
            return [net(bit) for bit in bits]

        for target, source in module.assigns:
            targets = module.bits(target)
            sources = module.bits(source)
            if len(sources) < len(targets) and all(bit[0] == "const" for bit in sources):
                sources = [("const", "0")] * (len(targets) - len(sources)) + sources
            if len(sources) != len(targets):
                raise Unreadable(f"{module.path}: module {module.name}: assign of {len(sources)} bits to {len(targets)}")
            for target_bit, source_bit in zip(targets, sources):
                self.union(net(target_bit), net(source_bit))

        for cell_type, name, named, positional in module.instances:
            path = prefix + name
            if cell_type in self.modules:
                child = self.modules[cell_type]
                if positional:
                    named = dict(zip(child.ports, positional))
                child_binding = {}
                for port, expression in named.items():
                    port_bits = child.port_bits(port)
                    if port_bits is None:
                        raise Unreadable(f"{module.path}: {path}: {cell_type} has no port {port}")
                    if expression is None:
                        continue
                    for bit, value in zip(port_bits, connect(expression, len(port_bits), f"{path}.{port}")):
                        child_binding[bit] = value
                self.elaborate(child, path + "/", child_binding, depth + 1)
                continue

            if cell_type in self.cells:
                cell = self.cells[cell_type]
                if positional:
                    raise Unreadable(f"{module.path}: {path}: positional pins on library cell {cell_type}")
                leaf = Leaf(path, cell_type, False)
                for pin, expression in named.items():
                    if expression is None:
                        continue
                    bits = cell.buses.get(pin, [pin])
                    if bits[0] not in cell.pins:
                        raise Unreadable(f"{module.path}: {path}: {cell_type} has no pin {pin}")
                    for bit, value in zip(bits, connect(expression, len(bits), f"{path}.{pin}")):
                        leaf.pins[bit] = value
                self.leaves.append(leaf)
                continue

            if cell_type in self.boxes:
                leaf = Leaf(path, cell_type, True)
                for pin, expression in named.items():
                    if expression is None:
                        continue
                    for index, bit in enumerate(reversed(module.bits(expression))):
                        leaf.pins[f"{pin}[{index}]"] = net(bit)
                self.leaves.append(leaf)
                continue

            self.unknown[cell_type] += 1

    def finish(self):
        values = {}
        for net, value in self.constants.items():
            root = self.root(net)
            if values.get(root, value) != value:
                raise Unreadable(f"net {self.names[root]} is tied to both 0 and 1")
            values[root] = value
        self.constants = values
        self.drivers = defaultdict(list)
        self.uncertain = defaultdict(list)
        for net, name in self.inputs.items():
            self.drivers[self.root(net)].append(("port", name))
        for leaf in self.leaves:
            cell = self.cells.get(leaf.type)
            for pin, net in leaf.pins.items():
                root = self.root(net)
                leaf.pins[pin] = root
                if leaf.box:
                    self.uncertain[root].append(("box", leaf, pin))
                    continue
                direction = cell.pins[pin]
                if direction == "output":
                    self.drivers[root].append(("cell", leaf, pin))
                elif direction == "inout" and pin not in cell.keepers:
                    self.uncertain[root].append(("inout", leaf, pin))

    def driver(self, net):
        net = self.root(net)
        found = list(self.drivers.get(net, ()))
        if net in self.constants:
            found.append(("const", self.constants[net]))
        if len(found) == 1:
            return found[0]
        if len(found) > 1:
            return ("multiple", self.names[net])
        if net in self.uncertain:
            return self.uncertain[net][0]
        return ("undriven", self.names[net])


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def bit_name(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


def read_design(paths, cells, boxes, top):
    modules = {}
    for path in paths:
        if not Path(path).is_file():
            raise Unreadable(f"missing netlist {path}")
        for module in Parser(path).modules():
            if module.name in modules:
                raise Unreadable(f"module {module.name} is defined in {modules[module.name].path} and {path}")
            if module.name in cells:
                raise Unreadable(f"{path}: module {module.name} has the name of a library cell")
            modules[module.name] = module
    if not modules:
        raise Unreadable("no module in the netlists")
    if top is None:
        used = {instance[0] for module in modules.values() for instance in module.instances}
        tops = sorted(set(modules) - used)
        if len(tops) != 1:
            raise Unreadable(f"no single top module ({', '.join(tops) or 'none'}): give --top")
        top = tops[0]
    if top not in modules:
        raise Unreadable(f"top module {top} is not in the netlists")
    return top, Design(modules, cells, boxes, top)


# checks

class Checker:
    def __init__(self, design, clock, test_mode):
        self.design = design
        self.cells = design.cells
        self.clock = clock
        self.test_mode = test_mode
        self.bypasses = {}
        self.flop_memo = {}
        self.resets = defaultdict(set)

    def describe(self, end):
        kind = end[0]
        if kind == "port":
            return f"port {end[1]}"
        if kind in ("cell", "box", "inout"):
            return f"{end[1].path} ({end[1].type}) pin {end[2]}"
        if kind == "const":
            return f"constant {end[1]}"
        if kind == "unconnected":
            return f"unconnected pin {end[2]} of {end[1].path} ({end[1].type})"
        if kind == "multiple":
            return f"net {end[1]} with several drivers"
        return f"undriven net {end[1]}"

    def walk(self, net, gates=False, bypass=False):
        # back through buffers and inverters, and optionally through clock
        # gates and the reset bypass mux, to the end point and its inversion
        inverted = False
        seen = set()
        while True:
            net = self.design.root(net)
            if net in seen:
                return ("loop", self.design.names[net]), inverted
            seen.add(net)
            end = self.design.driver(net)
            if end[0] != "cell":
                return end, inverted
            leaf, pin = end[1], end[2]
            cell = self.cells[leaf.type]
            if cell.kind == "tie":
                return ("const", cell.tie_value), inverted
            step = None
            if cell.kind == "logic":
                sense = cell.follower()
                if sense:
                    step = sense
                elif bypass and BYPASS_MUX.match(leaf.type) and "S" in leaf.pins:
                    select, select_inverted = self.walk(leaf.pins["S"])
                    if select == ("port", self.test_mode):
                        step = ("A1" if select_inverted else "A0", False)
                        self.bypasses[leaf.path] = step[0]
            elif cell.kind == "clock_gate" and gates and pin == cell.gate_output:
                step = (cell.gate_clock_pin, False)
            if step is None:
                return end, inverted
            if step[0] not in leaf.pins:
                return ("unconnected", leaf, step[0]), inverted
            net = leaf.pins[step[0]]
            inverted ^= step[1]

    def constant(self, end, inverted):
        if end[0] != "const" or end[1] not in "01":
            return None
        return end[1] if not inverted else "10"[int(end[1])]

    def clock_problem(self, leaf, pin, edge_inverted):
        if pin not in leaf.pins:
            return f"clock pin {pin} unconnected", False
        end, inverted = self.walk(leaf.pins[pin], gates=True)
        if end == ("port", self.clock):
            if inverted ^ edge_inverted:
                return f"clocked on the falling edge of {self.clock}", False
            return None, False
        return f"clocked from {self.describe(end)}", end[0] in ("box", "inout", "multiple", "loop")

    def async_inactive(self, leaf, pin, inactive):
        if pin not in leaf.pins:
            return False
        end, inverted = self.walk(leaf.pins[pin], bypass=True)
        return self.constant(end, inverted) == inactive

    def flop_problem(self, leaf):
        # (problem, unresolved) for a flop that drives a pin
        if leaf.path in self.flop_memo:
            return self.flop_memo[leaf.path]
        cell = self.cells[leaf.type]
        result = self.clock_problem(leaf, cell.clock_pin, cell.clock_inverted)
        if result[0] is None:
            for pin, inactive in sorted(cell.async_pins.items()):
                result = self.async_problem(leaf, pin, inactive)
                if result[0]:
                    break
        self.flop_memo[leaf.path] = result
        return result

    def async_problem(self, leaf, pin, inactive):
        if pin not in leaf.pins:
            return f"{pin} unconnected", False
        end, inverted = self.walk(leaf.pins[pin], bypass=True)
        value = self.constant(end, inverted)
        if value is not None:
            if value == inactive:
                self.resets[leaf.path].add(f"{pin} tied {value}")
                return None, False
            return f"{pin} tied active ({value})", False
        if end[0] == "cell" and self.cells[end[1].type].kind == "flop":
            source = end[1]
            source_cell = self.cells[source.type]
            own = [name for name, off in sorted(source_cell.async_pins.items())
                   if not self.async_inactive(source, name, off)]
            if own:
                ends = [self.walk(source.pins[name], bypass=True)[0] if name in source.pins else None for name in own]
                named = ", ".join(f"{name} from {self.describe(end)}" if end else f"{name} unconnected"
                                  for name, end in zip(own, ends))
                return f"{pin} from {source.path} ({source.type}), which has its own {named}", False
            problem, unresolved = self.clock_problem(source, source_cell.clock_pin, source_cell.clock_inverted)
            if problem:
                return f"{pin} from {source.path} ({source.type}), {problem}", unresolved
            self.resets[leaf.path].add(f"{pin} from {source.path}")
            return None, False
        unresolved = end[0] in ("box", "inout", "multiple", "loop") or (
            end[0] == "cell" and self.cells[end[1].type].kind == "unknown")
        return f"{pin} from {self.describe(end)}", unresolved

    def sources(self, start):
        found = []
        seen = {start}
        stack = [start]
        while stack:
            end = self.design.driver(stack.pop())
            if end[0] == "cell":
                leaf = end[1]
                cell = self.cells[leaf.type]
                if cell.kind == "tie":
                    found.append(("const", cell.tie_value))
                    continue
                if cell.kind == "logic":
                    for pin in cell.inputs():
                        if pin not in leaf.pins:
                            found.append(("unconnected", leaf, pin))
                        elif leaf.pins[pin] not in seen:
                            seen.add(leaf.pins[pin])
                            stack.append(leaf.pins[pin])
                    continue
            found.append(end)
        return found

    def verdict(self, end):
        # (status, text) of one source: ok, tied, fail or unresolved
        kind = end[0]
        if kind == "const":
            return ("tied", end[1]) if end[1] in "01" else ("fail", f"constant {end[1]}")
        if kind == "cell":
            leaf = end[1]
            cell = self.cells[leaf.type]
            if cell.kind == "flop":
                problem, unresolved = self.flop_problem(leaf)
                if problem is None:
                    return "ok", leaf.path
                return ("unresolved" if unresolved else "fail"), f"flop {leaf.path} ({leaf.type}): {problem}"
            if cell.kind == "latch":
                return "fail", f"latch {leaf.path} ({leaf.type})"
            if cell.kind == "clock_gate":
                return "fail", f"clock gate output {leaf.path} ({leaf.type})"
            if cell.kind == "memory":
                return "fail", f"macro output {leaf.path} ({leaf.type}) pin {end[2]}"
            return "unresolved", f"{leaf.path}: {leaf.type} not classified ({cell.problem})"
        if kind == "port":
            return "fail", f"port {end[1]} without a flop"
        if kind in ("box", "inout", "multiple"):
            return "unresolved", self.describe(end)
        return "fail", self.describe(end)

    def macro(self, leaf):
        cell = self.cells[leaf.type]
        lines = []
        for group in cell.order:
            bits = cell.buses.get(group, [group])
            if cell.pins[bits[0]] != "input":
                continue
            if group in CLOCK_PINS or bits[0] in cell.clock_pins:
                problem, unresolved = self.clock_problem(leaf, bits[0], False)
                if problem is None:
                    lines.append(("skip-clock", group, f"clock pin, on {self.clock}"))
                else:
                    lines.append(("unresolved" if unresolved else "fail", group, f"clock pin {problem}"))
                continue

            results = []
            for bit in bits:
                if bit not in leaf.pins:
                    results.append((bit, "fail", "unconnected input"))
                    continue
                for end in self.sources(leaf.pins[bit]):
                    status, text = self.verdict(end)
                    results.append((bit, status, text))

            flops = {text for _, status, text in results if status == "ok"}
            tied = {text for _, status, text in results if status == "tied"}
            tied_bits = len(bits) - len({bit for bit, status, _ in results if status != "tied"})
            for status in ("unresolved", "fail"):
                bad = [(bit, text) for bit, kind, text in results if kind == status]
                if bad:
                    count = len({bit for bit, _ in bad})
                    lines.append((status, group, f"{count} of {plural(len(bits), 'bit')}, first {bad[0][0]}: {bad[0][1]}"))
                    break
            else:
                if not flops:
                    lines.append(("skip-tied", group, f"tied to {'/'.join(sorted(tied))}"))
                else:
                    note = f", {tied_bits} tied" if tied_bits else ""
                    resets = sorted({reset for flop in flops for reset in self.resets[flop]}) or ["no asynchronous pin"]
                    lines.append(("pass", group, f"{plural(len(bits), 'bit')} from {plural(len(flops), 'flop')}{note}, "
                                                 f"first {min(flops)}; {', '.join(resets)}"))
        return lines


def main():
    parser = argparse.ArgumentParser(description="SRAM input pins driven only by flops on the clock")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--liberty", action="append")
    parser.add_argument("--macro", action="append")
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--srams", type=int, help="number of SRAM instances expected")
    args = parser.parse_args()
    macros = args.macro or list(MACROS)

    try:
        libraries = args.liberty or default_libraries()
        cells = read_libraries(libraries)
        missing = [macro for macro in macros if macro not in cells]
        if missing:
            raise Unreadable(f"no Liberty view of {', '.join(missing)}")
        top, design = read_design(args.netlists, cells, set(args.blackbox), args.top)
    except (Unreadable, OSError, RecursionError) as error:
        print(f"sram pins: UNREADABLE {error}")
        print("summary: nothing checked; result UNREADABLE")
        return 2

    print(f"sram pins: top {top} from {' '.join(args.netlists)}")
    print(f"sram pins: cells from {' '.join(libraries)}")
    print(f"sram pins: clock {args.clock}, macros {' '.join(macros)}")
    if args.clock not in design.inputs.values():
        print(f"sram pins: UNREADABLE top {top} has no input port {args.clock}")
        print("summary: nothing checked; result UNREADABLE")
        return 2

    checker = Checker(design, args.clock, args.test_mode)
    srams = sorted((leaf for leaf in design.leaves if leaf.type in macros), key=lambda leaf: leaf.path)
    tally = defaultdict(int)
    for leaf in srams:
        for status, group, text in checker.macro(leaf):
            tally[status] += 1
            label = {"skip-clock": "SKIP", "skip-tied": "SKIP"}.get(status, status.upper())
            print(f"{label:<10} {leaf.path} {group}: {text}")

    # The bypass muxes pass the reset port in scan test, so only functional
    # mode is checked behind them.
    for pin in ("A0", "A1"):
        muxes = sorted(path for path, taken in checker.bypasses.items() if taken == pin)
        if muxes:
            select = "S from port" if pin == "A0" else "S inverted from port"
            print(f"sram pins: reset bypass muxes ({select} {args.test_mode}) followed on {pin} only, "
                  f"for functional mode with {args.test_mode} at 0: {' '.join(muxes)}")
    if not checker.bypasses:
        print(f"sram pins: no reset bypass mux on {args.test_mode} was met")

    by_type = defaultdict(int)
    for leaf in srams:
        by_type[leaf.type] += 1
    found = ", ".join(f"{count} {name}" for name, count in sorted(by_type.items())) or "none"
    count_fail = not srams or (args.srams is not None and len(srams) != args.srams)
    if count_fail:
        expected = f", {args.srams} expected" if args.srams is not None else ""
        print(f"FAIL       SRAM count: {len(srams)} found{expected}")
    if tally["unresolved"]:
        result, code = "UNREADABLE", 2
    elif tally["fail"] or count_fail:
        result, code = "FAIL", 1
    else:
        result, code = "PASS", 0
    groups = sum(tally.values())
    print(f"summary: {plural(len(srams), 'SRAM')} ({found}), {groups} pin groups: {tally['pass']} pass, {tally['fail']} fail, "
          f"{tally['unresolved']} unresolved, {tally['skip-clock']} clock and {tally['skip-tied']} tied skipped; "
          f"result {result}")
    return code


if __name__ == "__main__":
    sys.exit(main())
