#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

BUFFER_PREFIXES = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_dlyhold")
INVERTER_PREFIXES = ("sg13g2_inv_",)
CLOCK_GATE_PREFIXES = ("sg13g2_slgcp_", "sg13g2_lgcp_")

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
BIT = re.compile(r"^(" + IDENTIFIER + r")\s*(?:\[(\d+)\])?$")


def strip_comments(text):
    text = re.sub(r"//[^\n]*", "", text)
    return re.sub(r"/\*.*?\*/", "", text, flags=re.S)


def split_top(text, separator=","):
    parts, depth, start = [], 0, 0
    for i, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:i])
            start = i + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def bit_name(name, index=None):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name if index is None else f"{name}[{index}]"


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def expand(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            bits = []
            for part in split_top(expression[1:-1]):
                bits.extend(self.expand(part))
            return bits
        if re.match(r"^\d*'[bhd]", expression) or expression == "":
            return [None] * max(1, width_of_constant(expression))
        match = BIT.match(expression)
        if not match:
            raise ValueError(f"{self.name}: cannot read expression '{expression}'")
        name, index = match.group(1), match.group(2)
        if index is None and bit_name(name) in self.ranges:
            high, low = self.ranges[bit_name(name)]
            step = -1 if high >= low else 1
            return [bit_name(name, i) for i in range(high, low + step, step)]
        return [bit_name(name, index)]


def width_of_constant(expression):
    match = re.match(r"^(\d+)'", expression)
    return int(match.group(1)) if match else 1


def parse_netlist(path):
    text = strip_comments(Path(path).read_text())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(" + IDENTIFIER + r")\s*(\(.*?\))?\s*;(.*?)\bendmodule", text, re.S):
        module = Module(bit_name(match.group(1)))
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                kind = declaration.group(1)
                for name in split_top(declaration.group(4)):
                    name = bit_name(name)
                    if declaration.group(2) is not None:
                        module.ranges[name] = (int(declaration.group(2)), int(declaration.group(3)))
                    if kind == "input":
                        module.inputs.append(name)
                    elif kind == "output":
                        module.outputs.append(name)
                continue
            assign = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assign:
                module.assigns.append((assign.group(1), assign.group(2)))
                continue
            instance = re.match(r"^(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise ValueError(f"{path}: cannot read statement '{statement[:80]}'")
            pins = {}
            for connection in split_top(instance.group(3)):
                pin = re.match(r"^\.(" + IDENTIFIER + r")\s*\((.*)\)$", connection, re.S)
                if not pin:
                    raise ValueError(f"{path}: positional connection in {instance.group(2)}")
                pins[bit_name(pin.group(1))] = pin.group(2).strip()
            module.instances.append((bit_name(instance.group(1)), bit_name(instance.group(2)), pins))
        modules[module.name] = module
    return modules


def cell_outputs(model_files):
    outputs = {}
    for path in model_files:
        text = strip_comments(Path(path).read_text(errors="replace"))
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]+\]\s*)?([^;]*);", match.group(3)):
                names.update(name.strip() for name in declaration.group(1).split(",") if name.strip())
            for declaration in re.finditer(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]+\]\s*)?(\w+)", match.group(2)):
                names.add(declaration.group(1))
            outputs[match.group(1)] = names
    return outputs


class Level:
    def __init__(self, module, modules, outputs):
        self.module = module
        self.drivers = {}
        self.instances = {}
        self.pin_bits = {}
        for name in module.inputs:
            for bit in module.expand(name):
                self.drivers[bit] = ("port", bit, None)
        for cell, name, pins in module.instances:
            self.instances[name] = (cell, pins)
            if cell in modules:
                child = modules[cell]
                directions = {port: "output" for port in child.outputs}
                for pin, expression in pins.items():
                    bits = module.expand(expression)
                    port_bits = child.expand(pin)
                    if len(bits) != len(port_bits):
                        raise ValueError(f"{name}.{pin}: {len(bits)} bits for {len(port_bits)}")
                    self.pin_bits[(name, pin)] = list(zip(port_bits, bits))
                    if directions.get(pin) == "output":
                        for port_bit, bit in zip(port_bits, bits):
                            if bit is not None:
                                self.drivers[bit] = ("child", name, port_bit)
                continue
            if cell not in outputs:
                raise ValueError(f"no model for cell {cell} of {name}")
            for pin, expression in pins.items():
                if pin in outputs[cell]:
                    for bit in module.expand(expression):
                        if bit is not None:
                            self.drivers[bit] = ("cell", name, pin)
        for target, source in module.assigns:
            for left, right in zip(module.expand(target), module.expand(source)):
                self.drivers[left] = ("assign", right, None)

    def net_of(self, instance, pin):
        expression = self.instances[instance][1].get(pin)
        if expression is None:
            return None
        bits = self.module.expand(expression)
        return bits[0] if len(bits) == 1 else None

    def child_input_net(self, instance, port_bit):
        pin = re.sub(r"\[\d+\]$", "", port_bit)
        for child_bit, bit in self.pin_bits.get((instance, pin), []):
            if child_bit == port_bit:
                return bit
        return None

    def clock_root(self, bit, seen=None):
        seen = seen or set()
        while bit is not None and bit not in seen:
            seen.add(bit)
            kind, name, pin = self.drivers.get(bit, (None, None, None))
            if kind == "port":
                return name
            if kind == "assign":
                bit = name
                continue
            if kind != "cell":
                return None
            cell = self.instances[name][0]
            if cell.startswith(BUFFER_PREFIXES + INVERTER_PREFIXES):
                bit = self.net_of(name, "A")
            elif cell.startswith(CLOCK_GATE_PREFIXES):
                bit = self.net_of(name, "CLK")
            else:
                return None
        return None


# walk from an output bit back to an input port, through partitions
def trace(level, output_bit, levels, path):
    length = 0
    inversions = 0
    clocks = set()
    partitions = []
    flops = []
    bit = output_bit
    seen = set()
    while True:
        if bit is None:
            return dict(error=f"{path}: unconnected pin after {length} flops")
        if bit in seen:
            return dict(error=f"{path}: loop at {bit}")
        seen.add(bit)
        kind, name, pin = level.drivers.get(bit, (None, None, None))
        if kind is None:
            return dict(error=f"{path}: net {bit} has no driver after {length} flops")
        if kind == "port":
            return dict(length=length, inversions=inversions, start=name, clocks=clocks, partitions=partitions,
                        flops=flops)
        if kind == "assign":
            bit = name
            continue
        if kind == "child":
            cell = level.instances[name][0]
            inner = trace(levels[cell], pin, levels, f"{path}/{name}")
            if "error" in inner:
                return inner
            partitions.append((name, pin, inner["start"], inner["length"]))
            flops += [f"{name}/{flop}" for flop in inner["flops"]]
            length += inner["length"]
            inversions += inner["inversions"]
            for root in inner["clocks"]:
                outer = level.child_input_net(name, root) if root else None
                clocks.add(level.clock_root(outer) if outer else None)
            bit = level.child_input_net(name, inner["start"])
            continue
        cell = level.instances[name][0]
        if cell.startswith(BUFFER_PREFIXES):
            bit = level.net_of(name, "A")
        elif cell.startswith(INVERTER_PREFIXES):
            inversions += 1
            bit = level.net_of(name, "A")
        elif "SCD" in level.instances[name][1] and pin == "Q":
            length += 1
            flops.append(name)
            root = level.clock_root(level.net_of(name, "CLK"))
            clocks.add(root)
            bit = level.net_of(name, "SCD")
        else:
            return dict(error=f"{path}: chain passes {cell} {name} (pin {pin}) after {length} flops")


def stitched_lengths(path):
    found = re.findall(r"scan: chains of ([\d ]+) flops from port (\d+)", Path(path).read_text())
    if not found:
        raise ValueError(f"{path}: no stitching report")
    lengths, first = found[-1]
    return {int(first) + i: int(value) for i, value in enumerate(lengths.split())}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition-chains", type=int, default=0,
                        help="chains 4q to 4q + 3 run through instance u_quad<q>")
    parser.add_argument("--clock", action="append", default=[], help="CHAIN=PORT, the rest take clk")
    parser.add_argument("--stitch-log", required=True, help="layout log with the stitching report of this level")
    parser.add_argument("--partition-stitch-log", help="the same for the partition")
    parser.add_argument("--lengths", required=True, help="output: index, stitched length and clock a line")
    parser.add_argument("--report", required=True)
    parser.add_argument("--flop", action="append", default=[],
                        help="a flop that must be on a traced chain; its chain and place are reported")
    options = parser.parse_args()
    if options.partition_chains and not options.partition_stitch_log:
        parser.error("--partition-chains needs --partition-stitch-log")

    modules = {}
    for path in options.netlist:
        modules.update(parse_netlist(path))
    outputs = cell_outputs(options.models)
    levels = {name: Level(module, modules, outputs) for name, module in modules.items()}
    top = levels[options.top]
    expected_clock = {int(item.split("=")[0]): item.split("=")[1] for item in options.clock}

    stitched = stitched_lengths(options.stitch_log)
    if options.partition_chains:
        partition = stitched_lengths(options.partition_stitch_log)
        for chain in range(options.partition_chains):
            stitched[chain] = partition[chain % 4]

    errors = []
    rows = []
    places = {}
    for output_bit in sorted(top.module.expand("scan_out"), key=lambda b: int(re.search(r"\[(\d+)\]", b).group(1))):
        chain = int(re.search(r"\[(\d+)\]", output_bit).group(1))
        result = trace(top, output_bit, levels, output_bit)
        if "error" in result:
            errors.append(f"chain {chain}: {result['error']}")
            rows.append((chain, 0, stitched.get(chain, 0), 0, expected_clock.get(chain, "clk"), "broken"))
            continue
        problems = []
        if result["start"] != f"scan_in[{chain}]":
            problems.append(f"starts at {result['start']}")
        if result["inversions"] % 2:
            problems.append(f"{result['inversions']} inversions")
        roots = result["clocks"]
        want = expected_clock.get(chain, "clk")
        if roots != {want}:
            problems.append(f"clocks {sorted(str(r) for r in roots)}, expected {want}")
        if chain < options.partition_chains:
            expect = (f"u_quad{chain // 4}", f"scan_out[{chain % 4}]", f"scan_in[{chain % 4}]")
            seen = [(name, out, start) for name, out, start, _ in result["partitions"]]
            if seen != [expect]:
                problems.append(f"partition pins {seen}, expected {[expect]}")
        elif result["partitions"]:
            problems.append(f"passes partitions {result['partitions']}")
        if result["length"] == 0:
            problems.append("no flops")
        if result["length"] != stitched.get(chain):
            problems.append(f"{result['length']} flops, stitched {stitched.get(chain)}")
        for problem in problems:
            errors.append(f"chain {chain}: {problem}")
        # flops are met from scan_out backwards, so the last one met is first from scan_in
        for index, flop in enumerate(result["flops"]):
            places.setdefault(flop, []).append((chain, result["length"] - index, result["length"]))
        via = ",".join(f"{name}.{out}" for name, out, _, _ in result["partitions"]) or "-"
        rows.append((chain, result["length"], stitched.get(chain, 0), result["inversions"], want,
                     via if not problems else "; ".join(problems)))

    with open(options.lengths, "w") as handle:
        for chain, _, length, _, clock, _ in rows:
            handle.write(f"{chain} {length} {1 if clock == 'ro_clk' else 0}\n")
    with open(options.report, "w") as handle:
        handle.write(f"{'chain':>5}  {'traced':>6}  {'stitched':>8}  {'inverters':>9}  {'clock':<7}  through\n")
        for chain, traced, length, inverters, clock, note in rows:
            handle.write(f"{chain:>5}  {traced:>6}  {length:>8}  {inverters:>9}  {clock:<7}  {note}\n")
        for flop in options.flop:
            found = places.get(flop, [])
            if len(found) != 1:
                errors.append(f"flop {flop} is on {len(found)} traced chains")
            for chain, place, length in found:
                handle.write(f"flop {flop}: chain {chain}, place {place} of {length} from scan_in\n")
        for error in errors:
            handle.write(f"error: {error}\n")
    print(Path(options.report).read_text(), end="")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
