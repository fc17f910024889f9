#!/usr/bin/env python3
"""usage: check_floorplan.py cep_quad|cep_top PLACED.def [--used USED_SPARES]
       check_floorplan.py cep_quad|cep_top --spares ROUTED.def PLACED.def [--used USED_SPARES]"""

import math
import os
import re
import sys
import tomllib
from fnmatch import fnmatchcase
from pathlib import Path

VARIANT = os.environ.get("VARIANT", "compact")

ROOT = Path(__file__).resolve().parent.parent
SCAN_PIN = "SCD"
THROUGH_CELLS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")
CLOCK_GATES = ("sg13g2_slgcp", "sg13g2_lgcp")
SCAN_ENABLE_FANOUT = 16
CHAIN_BALANCE = 0.10
DENSITY_ABOVE_TARGET = 0.05
QUAD_CHAINS = 16
TOP_CHAIN_LENGTH = 500
SIDE_TOLERANCE_UM = 1.0
ROW_HEIGHT_UM = 3.78
ORIENTATION = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


class Design:
    def __init__(self, path):
        text = Path(path).read_text()
        self.unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(
            r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [v / self.unit for v in die]
        self.rows = []
        self.steps = {}
        for match in re.finditer(
                r"ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text):
            x, y, count, step = (int(v) for v in match.groups())
            self.rows.append((x / self.unit, y / self.unit, (x + count * step) / self.unit))
            self.steps[self.rows[-1]] = (x, step)
        self.components = {}
        self.status = {}
        for body in section(text, "COMPONENTS").split(";"):
            match = re.search(
                r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                body, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[unescape(name)] = (
                    master, int(x) / self.unit, int(y) / self.unit, orient)
                self.status[unescape(name)] = status
            elif re.search(r"-\s+\S+\s+\S+", body):
                name = re.search(r"-\s+(\S+)", body).group(1)
                self.components[unescape(name)] = (None, None, None, None)
        self.pins = {}
        for body in section(text, "PINS").split(";"):
            name = re.search(r"-\s+(\S+)", body)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", body)
            if name:
                self.pins[unescape(name.group(1))] = (
                    layer.group(1) if layer else None,
                    int(place.group(1)) / self.unit if place else None,
                    int(place.group(2)) / self.unit if place else None,
                    "USE POWER" in body or "USE GROUND" in body)
        self.nets = {}
        self.net_of = {}
        for body in section(text, "NETS").split(";"):
            name = re.search(r"-\s+(\S+)", body)
            if not name:
                continue
            net = unescape(name.group(1))
            # a routed net's wiring, after the first '+', holds points, not pins
            connections = body.split("\n      +")[0].split(" + ")[0]
            ends = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
            self.nets[net] = ends
            for end in ends:
                self.net_of[end] = net


def section(text, name):
    start = text.index(f"\n{name} ")
    return text[text.index(";", start) + 1:text.index(f"END {name}", start)]


def unescape(name):
    return name.replace("\\", "")


def settings(level):
    """The level's exported make settings; the variant's file takes precedence."""
    values = {"PROJECT": str(ROOT), "FLOW_DIR": str(ROOT / "flow")}
    # a variant's file may include another variant's, whose settings it overrides
    variant = os.environ.get("QUAD_VARIANT", VARIANT) if level == "cep_quad" else VARIANT
    variants = [ROOT / "flow" / level / f"{variant}.mk"]
    if variants[0].exists():
        for match in re.finditer(r"^include \$\(FLOW_DIR\)/(\S+\.mk)$", variants[0].read_text(), re.M):
            variants.append(ROOT / "flow" / match.group(1))
    for path in (*variants, ROOT / "flow" / level / "config.mk", ROOT / "flow" / "common.mk"):
        text = path.read_text().replace("\\\n", " ")
        for line in text.splitlines():
            match = re.match(r"export\s+(\w+)\s*[:?+]?=\s*(.*)", line)
            if match and match.group(1) not in values:
                values[match.group(1)] = " ".join(match.group(2).split())
    for name, value in values.items():
        values[name] = re.sub(r"\$\((\w+)\)", lambda m: values.get(m.group(1), m.group(0)), value)
    return values


def macro_sizes(level):
    flow = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    files = [flow / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
             sram / "RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
             sram / "RM_IHPSG13_2P_512x32_c2_bm_bist.lef"]
    if level == "cep_top":
        quad_variant = os.environ.get("QUAD_VARIANT", VARIANT)
        files.append(ROOT / f"build/cep_quad/results/ihp-sg13g2/cep_quad/{quad_variant}/cep_quad.lef")
    sizes = {}
    for path in files:
        for block in path.read_text().split("\nMACRO ")[1:]:
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", block)
            sizes[block.split()[0]] = (float(size.group(1)), float(size.group(2)))
    return sizes


def box(design, sizes, name):
    master, x, y, orient = design.components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def side(design, x, y):
    west, south, east, north = design.die
    if abs(y - south) <= SIDE_TOLERANCE_UM:
        return "south"
    if abs(y - north) <= SIDE_TOLERANCE_UM:
        return "north"
    if abs(x - west) <= SIDE_TOLERANCE_UM:
        return "west"
    if abs(x - east) <= SIDE_TOLERANCE_UM:
        return "east"
    return "inside"


def loads(design, net, pin):
    """Pins of one kind reached from a net through buffers and inverters, and
    the ports on the way."""
    found, ports, seen, queue = [], [], set(), [net]
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, term in design.nets.get(current, []):
            if inst == "PIN":
                ports.append(term)
                continue
            master = design.components.get(inst, (None,))[0] or ""
            if term == pin:
                found.append(inst)
            elif master.startswith(THROUGH_CELLS) and term == "A":
                for out in ("X", "Y"):
                    if (inst, out) in design.net_of:
                        queue.append(design.net_of[(inst, out)])
    return found, ports, seen


def clock_domains(design, ports):
    """The clock port that reaches each flop's clock pin, through buffers,
    inverters and clock gates."""
    domain = {}
    for port in ports:
        queue, seen = [design.net_of.get(("PIN", port))], set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, term in design.nets.get(net, []):
                master = design.components.get(inst, (None,))[0] or ""
                if term == "CLK" and master.startswith("sg13g2_sdf"):
                    domain.setdefault(inst, set()).add(port)
                elif master.startswith(THROUGH_CELLS) and term == "A":
                    queue += [design.net_of.get((inst, out)) for out in ("X", "Y")]
                elif master.startswith(CLOCK_GATES) and term == "CLK":
                    queue.append(design.net_of.get((inst, "GCLK")))
    return domain


def check_spares(level, def_path, placed_path, used=None):
    """The spare cells alone, in a routed DEF whose rows the fill cut into
    pieces: the rows, and so the tiles, are those of the placed DEF."""
    config = settings(level)
    design = Design(def_path)
    placed = Design(placed_path)
    design.rows, design.steps = placed.rows, placed.steps
    sizes = macro_sizes(level)
    halo = float(config["MACRO_HALO"])
    macros = {n: c for n, c in design.components.items()
              if c[0] and (c[0].startswith("RM_IHPSG13") or c[0] == "cep_quad")}
    return spares(design, config, sizes, macros, halo, used)


def check(level, def_path, used=None):
    faults = []
    config = settings(level)
    limits = tomllib.loads((ROOT / "signoff" / f"{level}.limits.toml").read_text())
    design = Design(def_path)
    sizes = macro_sizes(level)
    halo = float(config["MACRO_HALO"])
    report = []

    # routing layers
    if config["MAX_ROUTING_LAYER"] != limits["routing"]["top_layer"]:
        faults.append(f"MAX_ROUTING_LAYER {config['MAX_ROUTING_LAYER']} is not "
                      f"{limits['routing']['top_layer']}")
    top_signal = LAYERS.index(limits["routing"]["top_layer"])
    for name, (layer, _, _, supply) in design.pins.items():
        if supply and layer != limits["routing"]["top_supply_layer"]:
            faults.append(f"supply pin {name} is on {layer}, not "
                          f"{limits['routing']['top_supply_layer']}")
        if layer not in LAYERS:
            faults.append(f"pin {name} has no shape on a routing layer")
        elif not supply and LAYERS.index(layer) > top_signal:
            faults.append(f"signal pin {name} is on {layer}")

    # macros, keep-outs and placement density
    macros = {n: c for n, c in design.components.items()
              if c[0] and (c[0].startswith("RM_IHPSG13") or c[0] == "cep_quad")}
    unplaced = [n for n, c in design.components.items() if c[0] is None]
    if unplaced:
        faults.append(f"{len(unplaced)} instances unplaced, such as {unplaced[0]}")
    keepouts = []
    for name in macros:
        west, south, east, north = box(design, sizes, name)
        keepouts.append((name, west - halo, south - halo, east + halo, north + halo))
    core = (min(r[0] for r in design.rows), min(r[1] for r in design.rows),
            max(r[2] for r in design.rows), max(r[1] for r in design.rows) + ROW_HEIGHT_UM)
    cell_area = 0.0
    for name, (master, x, y, _) in design.components.items():
        if name in macros or master is None:
            continue
        if master not in sizes:
            faults.append(f"{name}: no LEF size for {master}")
            continue
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        width, height = sizes[master]
        cell_area += width * height
        for macro, west, south, east, north in keepouts:
            if x < east and x + width > west and y < north and y + height > south:
                faults.append(f"{name} lies in the keep-out of {macro}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocked = 0.0
    for macro, west, south, east, north in keepouts:
        west, south = max(west, core[0]), max(south, core[1])
        east, north = min(east, core[2]), min(north, core[3])
        blocked += max(0.0, east - west) * max(0.0, north - south)
    density = cell_area / (core_area - blocked)
    report.append(f"die {design.die[2]:.2f} x {design.die[3]:.2f} um, placement density "
                  f"{100 * density:.1f} %")
    if "TARGET_DENSITY" in config:
        target = float(config["TARGET_DENSITY"])
        if not target - 0.01 <= density <= target + DENSITY_ABOVE_TARGET:
            faults.append(f"placement density {100 * density:.1f} % is off the target "
                          f"{100 * target:.0f} %")

    if level == "cep_quad":
        faults += quad_rules(design, sizes, macros, halo, core)
    else:
        faults += top_rules(design, sizes, macros, config, core)

    # scan chains
    chain_faults, chain_report = chains(level, design, config)
    faults += chain_faults
    report += chain_report

    # spare cells
    spare_faults, spare_report = spares(design, config, sizes, macros, halo, used)
    faults += spare_faults
    report += spare_report
    return faults, report


def quad_rules(design, sizes, macros, halo, core):
    faults = []
    if len(macros) != 1:
        return [f"{len(macros)} macros, not one map SRAM"]
    name = next(iter(macros))
    west, south, east, north = box(design, sizes, name)
    if design.components[name][3] != ORIENTATION["R0"]:
        faults.append(f"{name} is {design.components[name][3]}, not R0")
    if abs(west - core[0]) > SIDE_TOLERANCE_UM or abs(north - core[3]) > SIDE_TOLERANCE_UM:
        faults.append(f"{name} is not in the north-west corner of the core")
    rules = [("south", ["ev_*", "scan_in*", "scan_out*"]),
             ("north", ["clk", "rst_n", "cfg_mode3x3", "map_*", "pos_*", "mbist_*",
                        "scan_en", "test_mode"])]
    faults += pin_sides(design, rules)
    die_east = design.die[2]
    for pin, (_, x, y, supply) in design.pins.items():
        if supply or side(design, x, y) != "north":
            continue
        if x < east + halo:
            faults.append(f"pin {pin} is not east of the SRAM")
        if pin in ("clk", "rst_n") and x < die_east - 45:
            faults.append(f"pin {pin} is not at the north-east end")
    return faults


def top_rules(design, sizes, macros, config, core):
    faults = []
    quads = sorted(n for n in macros if design.components[n][0] == "cep_quad")
    if quads != [f"u_quad{q}" for q in range(4)]:
        return [f"partitions {quads}"]
    boxes = [box(design, sizes, q) for q in quads]
    for q, (west, south, east, north) in enumerate(boxes):
        if design.components[quads[q]][3] != ORIENTATION["R0"]:
            faults.append(f"u_quad{q} is not R0")
        if south != boxes[0][1]:
            faults.append(f"u_quad{q} is not in the row of u_quad0")
        if q and not 0 <= west - boxes[q - 1][2] <= 40.0:
            faults.append(f"channel west of u_quad{q} is {west - boxes[q - 1][2]:.2f} um")
    if boxes[0][1] - core[1] > float(config["SOUTH_STRIP"]) + SIDE_TOLERANCE_UM:
        faults.append("the partitions are not on the south strip")
    banks = {}
    for name in macros:
        match = re.search(r"g_bank\[(\d+)\]", name)
        if match:
            banks[int(match.group(1))] = name
    if "BANK_COLUMN_GAPS" in config:
        faults += compact_banks(design, sizes, banks, boxes, config, core)
        banks = {}
    groups = min(4, len(banks) // 2)
    row_y = {}
    for index, name in sorted(banks.items()):
        west, south, east, north = box(design, sizes, name)
        column, row = index % groups, index // groups
        wanted = ORIENTATION["MX" if row == 0 else "R0"]
        if design.components[name][3] != wanted:
            faults.append(f"bank {index} is {design.components[name][3]}, not {wanted}")
        over = boxes[column]
        if west < over[0] or east > over[2]:
            faults.append(f"bank {index} is not above partition {column}")
        if south < boxes[0][3]:
            faults.append(f"bank {index} is not north of the partitions")
        row_y.setdefault(row, set()).add(south)
    for row, ys in row_y.items():
        if len(ys) != 1:
            faults.append(f"bank row {row} is not straight")
    rules = [("north", ["clk", "rst_n", "host_*", "ro_*", "scan_en", "test_mode", "mbist_*"])]
    faults += pin_sides(design, rules)
    for pin, (_, x, y, supply) in design.pins.items():
        if supply:
            continue
        quadrant = re.match(r"ev(\d)_", pin)
        chain = re.match(r"scan_(?:in|out)\[(\d+)\]$", pin)
        if chain and int(chain.group(1)) >= QUAD_CHAINS:
            if side(design, x, y) != "north":
                faults.append(f"pin {pin} is not on the north edge")
            continue
        q = int(quadrant.group(1)) if quadrant else int(chain.group(1)) // 4 if chain else None
        if q is None:
            continue
        if side(design, x, y) != "south":
            faults.append(f"pin {pin} is not on the south edge")
        elif not boxes[q][0] <= x <= boxes[q][2]:
            faults.append(f"pin {pin} is not in front of u_quad{q}")
    return faults


# compact outline: bank, row (A, B or C, south to north), column, orientation
COMPACT_BANKS = {0: ("A", 0, "MX"), 1: ("B", 0, "R0"), 2: ("A", 1, "MX"), 3: ("B", 1, "R0"),
                 4: ("A", 2, "MX"), 5: ("B", 2, "R0"), 6: ("C", 1, "MX"), 7: ("C", 2, "MX")}


def compact_banks(design, sizes, banks, boxes, config, core):
    """Three bank rows over the partitions: A and B face strip S1, C stands
    back to back on B and faces strip S2; each column is one x in every row,
    and the last column ends its gap short of the core's east edge."""
    faults = []
    if sorted(banks) != sorted(COMPACT_BANKS):
        return [f"banks {sorted(banks)}, the compact outline holds {sorted(COMPACT_BANKS)}"]
    rows, columns = {}, {}
    for index, name in sorted(banks.items()):
        row, column, orient = COMPACT_BANKS[index]
        west, south, east, north = box(design, sizes, name)
        if design.components[name][3] != ORIENTATION[orient]:
            faults.append(f"bank {index} is {design.components[name][3]}, not {ORIENTATION[orient]}")
        rows.setdefault(row, set()).add((south, north))
        columns.setdefault(column, set()).add(round(west, 3))
    for row, spans in rows.items():
        if len(spans) != 1:
            faults.append(f"bank row {row} is not straight")
    for column, wests in columns.items():
        if len(wests) != 1:
            faults.append(f"bank column {column} is not one x in every row")
    if faults:
        return faults
    (a_south, a_north), = rows["A"]
    (b_south, b_north), = rows["B"]
    (c_south, c_north), = rows["C"]
    if a_south < max(q[3] for q in boxes):
        faults.append("bank row A is not north of the partitions")
    if not a_north < b_south < c_south:
        faults.append("bank rows are not A, B and C from south to north")
    if c_south - b_north > float(config["BANK_PAIR_GAP"]) + SIDE_TOLERANCE_UM:
        faults.append(f"bank rows B and C stand {c_south - b_north:.2f} um apart, not back to back")
    gaps = [float(gap) for gap in config["BANK_COLUMN_GAPS"].split()]
    width = sizes[design.components[banks[0]][0]][0]
    east = next(iter(columns[2])) + width
    if abs(core[2] - east - gaps[-1]) > SIDE_TOLERANCE_UM:
        faults.append(f"the last bank column ends {core[2] - east:.2f} um short of the core's east edge, "
                      f"not {gaps[-1]:.2f} um")
    for column in (1, 2):
        gap = next(iter(columns[column])) - next(iter(columns[column - 1])) - width
        if abs(gap - gaps[column - 1]) > SIDE_TOLERANCE_UM:
            faults.append(f"the gap after bank column {column - 1} is {gap:.2f} um, not {gaps[column - 1]:.2f} um")
    return faults


def pin_sides(design, rules):
    faults = []
    for wanted, patterns in rules:
        for pin, (_, x, y, supply) in design.pins.items():
            if supply or not any(fnmatchcase(pin, p) for p in patterns):
                continue
            if x is None:
                faults.append(f"pin {pin} is not placed")
            elif side(design, x, y) != wanted:
                faults.append(f"pin {pin} is on the {side(design, x, y)} side, not {wanted}")
    return faults


def chains(level, design, config):
    faults, report = [], []
    first = int(config["SCAN_FIRST_PORT"])
    own_clock = config.get("SCAN_OWN_CLOCK")
    sync = config["SCAN_SYNC_FIRST_STAGE"]
    scan_flops = {n for n, c in design.components.items()
                  if c[0] and c[0].startswith("sg13g2_sdf")}
    indexes = sorted(int(m.group(1)) for p in design.pins
                     if (m := re.match(r"scan_in\[(\d+)\]$", p)) and int(m.group(1)) >= first)
    if not indexes:
        return ["no scan ports"], report
    on_chain, lengths, chains_of = set(), {}, {}
    for index in indexes:
        net = design.net_of.get(("PIN", f"scan_in[{index}]"))
        chain = []
        while net is not None:
            found, ports, _ = loads(design, net, SCAN_PIN)
            found = [f for f in found if f in scan_flops]
            if f"scan_out[{index}]" in ports and not found:
                break
            if len(found) != 1:
                faults.append(f"chain {index} forks or stops after {len(chain)} flops")
                break
            flop = found[0]
            if flop in on_chain:
                faults.append(f"chain {index} meets {flop} twice")
                break
            chain.append(flop)
            on_chain.add(flop)
            net = design.net_of.get((flop, "Q"))
        lengths[index] = len(chain)
        chains_of[index] = chain
        if chain and fnmatchcase(chain[-1], sync):
            faults.append(f"chain {index} ends on the synchronizer stage {chain[-1]}")
    clocks = ["clk"] + ([own_clock] if own_clock else [])
    domain = clock_domains(design, clocks)
    for index, chain in chains_of.items():
        seen = set().union(*(domain.get(flop, {"no clock"}) for flop in chain)) if chain else set()
        if len(seen) > 1:
            faults.append(f"chain {index} changes clock: {sorted(seen)}")
    missing = scan_flops - on_chain
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    balanced = [lengths[i] for i in indexes[:-1]] if own_clock else list(lengths.values())
    if balanced and (max(balanced) - min(balanced)) > CHAIN_BALANCE * max(balanced):
        faults.append(f"chains are not within {100 * CHAIN_BALANCE:.0f} %: {balanced}")
    if level == "cep_quad" and len(indexes) != 4:
        faults.append(f"{len(indexes)} chains, not 4")
    if level == "cep_top" and max(balanced) > (1 + CHAIN_BALANCE) * TOP_CHAIN_LENGTH:
        faults.append(f"clk chains of {max(balanced)} flops, so more chains are needed "
                      f"at {TOP_CHAIN_LENGTH} a chain")
    report.append("chains " + " ".join(f"{i}:{lengths[i]}" for i in indexes))

    enables, _, tree = loads(design, design.net_of.get(("PIN", config["SCAN_ENABLE"])), "SCE")
    unreached = [f for f in scan_flops if f not in set(enables)]
    if unreached:
        faults.append(f"{len(unreached)} scan flops have no scan enable, such as {unreached[0]}")
    widest = max(len(design.nets[n]) - 1 for n in tree)
    if widest > SCAN_ENABLE_FANOUT:
        faults.append(f"a scan enable net drives {widest} pins, so it has no buffer tree")
    report.append(f"scan enable tree of {len(tree)} nets, widest fanout {widest}")
    return faults, report


def liberty_limits(cells, tie):
    """Input pin capacitances of the given cells, and the tie output's fanout
    and capacitance limits, from the slow Liberty view the flow reads."""
    flow = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    text = (flow / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib").read_text()
    fanout = float(re.search(r"default_max_fanout\s*:\s*([\d.]+)", text).group(1))
    capacitance = float(re.search(r"default_max_capacitance\s*:\s*([\d.]+)", text).group(1))
    pins = {}
    for cell in set(cells) | {tie}:
        start = re.search(rf"\n\s*cell\s*\(\"?{cell}\"?\)", text)
        if not start:
            raise ValueError(f"no cell {cell} in the Liberty view")
        end = re.search(r"\n\s*cell\s*\(", text[start.end():])
        body = text[start.end():start.end() + end.start()] if end else text[start.end():]
        for pin, pin_body in re.findall(r"pin\s*\(\"?(\w+)\"?\)\s*\{(.*?)\n\s{4}\}", body, re.S):
            cap = re.search(r"\n\s*capacitance\s*:\s*([\d.]+)", pin_body)
            limit = re.search(r"max_capacitance\s*:\s*([\d.]+)", pin_body)
            pins[(cell, pin)] = float(cap.group(1)) if cap else 0.0
            if cell == tie and limit:
                capacitance = float(limit.group(1))
    return pins, fanout, capacitance


def pin_edges(masters):
    """The side of each macro master that its signal pins face, from its LEF."""
    sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    edges = {}
    for path in sram.glob("*.lef"):
        for block in path.read_text().split("\nMACRO ")[1:]:
            name = block.split()[0]
            if name not in masters:
                continue
            width, height = (float(v) for v in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", block).groups())
            xs, ys = [], []
            for pin in re.findall(r"\n\s*PIN (.*?)\n\s*END ", block, re.S):
                if "USE SIGNAL" not in pin:
                    continue
                for rect in re.findall(r"RECT ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", pin):
                    x0, y0, x1, y1 = (float(v) for v in rect)
                    xs.append((x0 + x1) / 2)
                    ys.append((y0 + y1) / 2)
            mean_x, mean_y = sum(xs) / len(xs), sum(ys) / len(ys)
            gaps = {"south": mean_y, "north": height - mean_y, "west": mean_x, "east": width - mean_x}
            edges[name] = min(gaps, key=gaps.get)
    return edges


TURNED = {"N": {}, "FS": {"south": "north", "north": "south"},
          "FN": {"west": "east", "east": "west"},
          "S": {"south": "north", "north": "south", "west": "east", "east": "west"}}


def spare_tiles(design, config, sizes, macros, halo):
    """Standard-cell area of each tile, by the rules of flow/spares.tcl."""
    pitch = float(config["SPARE_PITCH"])
    band = float(config.get("SPARE_PIN_EDGE_BAND", 0))
    band_masters = config.get("SPARE_PIN_EDGE_MACROS", "")
    min_stretch = float(config.get("SPARE_MIN_STRETCH", 0))
    west_core = min(r[0] for r in design.rows)
    south_core = min(r[1] for r in design.rows)
    east_core = max(r[2] for r in design.rows)
    north_core = max(r[1] for r in design.rows) + ROW_HEIGHT_UM
    blocked = []
    edges = pin_edges({design.components[m][0] for m in macros})
    for name in macros:
        west, south, east, north = box(design, sizes, name)
        west, south, east, north = west - halo, south - halo, east + halo, north + halo
        blocked.append((west, south, east, north))
        master, _, _, orient = design.components[name]
        if not band or not fnmatchcase(master, band_masters) or master not in edges:
            continue
        edge = TURNED.get(orient, {}).get(edges[master], edges[master])
        blocked.append({"south": (west, south - band, east, south),
                        "north": (west, north, east, north + band),
                        "west": (west - band, south, west, north),
                        "east": (east, south, east + band, north)}[edge])
    strips = config.get("SPARE_EDGE_STRIPS", "").split()
    for edge, width in zip(strips[::2], strips[1::2]):
        width = float(width)
        blocked.append({"south": (west_core, south_core, east_core, south_core + width),
                        "north": (west_core, north_core - width, east_core, north_core),
                        "west": (west_core, south_core, west_core + width, north_core),
                        "east": (east_core - width, south_core, east_core, north_core)}[edge])
    stretches = []
    for west, south, east in design.rows:
        north = south + ROW_HEIGHT_UM
        pieces = [(west, east)]
        for block_west, block_south, block_east, block_north in blocked:
            if block_south >= north or block_north <= south:
                continue
            cut = []
            for a, b in pieces:
                if block_east <= a or block_west >= b:
                    cut.append((a, b))
                    continue
                if block_west > a:
                    cut.append((a, block_west))
                if block_east < b:
                    cut.append((block_east, b))
            pieces = cut
        stretches += [(a, b, south) for a, b in pieces if b > a and b - a >= min_stretch]
    areas = {}
    columns = math.ceil((east_core - west_core) / pitch - 1e-9)
    tile_rows = math.ceil((north_core - south_core) / pitch - 1e-9)
    for r in range(tile_rows):
        for c in range(columns):
            west, south = west_core + c * pitch, south_core + r * pitch
            east, north = min(west + pitch, east_core), min(south + pitch, north_core)
            area = sum((min(b, east) - max(a, west)) * ROW_HEIGHT_UM
                       for a, b, y in stretches if south <= y < north and min(b, east) > max(a, west))
            areas[(c, r)] = (area, (west, south, east, north))
    return areas, blocked


def spares(design, config, sizes, macros, halo, used=None):
    """Spare modules: one in each tile with enough standard-cell area, each
    with the module's kinds and counts, inputs on tie cells within their
    limits, outputs open, the flop clocked, reset and on a chain. A spare on
    the used list has its inputs and outputs on logic instead."""
    faults, report = [], []
    found = {n: c for n, c in design.components.items() if n.startswith("spare_")}
    in_use = set(used or [])
    for name in sorted(in_use):
        if name not in design.components:
            faults.append(f"used spare {name} is not in the DEF")
        elif name not in found:
            faults.append(f"used spare {name} is not a spare cell")
    for name in sorted({n for n in used or [] if used.count(n) > 1}):
        faults.append(f"used spare {name} is listed more than once")
    if "SPARE_PITCH" not in config:
        if found:
            faults.append(f"{len(found)} spare cells, but the level has no SPARE_PITCH")
        return faults, report
    prefix = f"spare_{config['SPARE_LEVEL']}_"
    module = config["SPARE_MODULE"].split()
    kinds = {kind: (master, int(count)) for kind, master, count in
             zip(module[::3], module[1::3], module[2::3])}
    tie, tie_pin = config["SPARE_TIE"].split()
    pitch = float(config["SPARE_PITCH"])
    share = float(config.get("SPARE_MIN_SHARE", 0.5))
    areas, blocked = spare_tiles(design, config, sizes, macros, halo)
    expected = {tile for tile, (area, _) in areas.items() if area >= share * pitch * pitch}
    pins, fanout_limit, cap_limit = liberty_limits({m for m, _ in kinds.values()}, tie)

    tiles = {}
    for name, (master, x, y, orient) in found.items():
        match = re.fullmatch(rf"{prefix}c(\d+)_r(\d+)_(\w+)_(\d+)", name)
        if not match:
            faults.append(f"spare cell {name} does not name its level, tile and kind")
            continue
        tile = (int(match.group(1)), int(match.group(2)))
        kind = match.group(3)
        tiles.setdefault(tile, {}).setdefault(kind, []).append(name)
        wanted = tie if kind == "tielo" else kinds.get(kind, (None,))[0]
        if master != wanted:
            faults.append(f"spare cell {name} is {master}, not {wanted}")
        if design.status.get(name) not in ("FIXED", "FIRM"):
            faults.append(f"spare cell {name} is not fixed")
        width, height = sizes.get(master, (0.0, 0.0))
        if tile in areas:
            west, south, east, north = areas[tile][1]
            if not (west <= x and x + width <= east + 1e-6 and south <= y < north):
                faults.append(f"spare cell {name} lies outside its tile")
        for block_west, block_south, block_east, block_north in blocked:
            if x < block_east and x + width > block_west and y < block_north and y + height > block_south:
                faults.append(f"spare cell {name} lies in a keep-out, port strip or delay-cell band")
                break
        row = [r for r in design.rows if abs(r[1] - y) < 1e-6 and r[0] <= x < r[2]]
        if not row:
            faults.append(f"spare cell {name} is on no row")
        else:
            origin, step = design.steps[row[0]]
            if (round(x * design.unit) - origin) % step:
                faults.append(f"spare cell {name} is off its row's sites")

    for tile in sorted(expected - set(tiles)):
        faults.append(f"tile c{tile[0]:02d} r{tile[1]:02d} has no spare module")
    for tile in sorted(set(tiles) - expected):
        faults.append(f"tile c{tile[0]:02d} r{tile[1]:02d} holds spares but too little cell area")
    for tile, held in sorted(tiles.items()):
        counts = {kind: len(names) for kind, names in held.items() if kind != "tielo"}
        if counts != {kind: count for kind, (_, count) in kinds.items()}:
            faults.append(f"tile c{tile[0]:02d} r{tile[1]:02d} holds {counts}, not the module")

    # connections
    domain = clock_domains(design, [config["SPARE_CLOCK_PORT"]])
    roots = {}
    for name, (master, *_rest) in design.components.items():
        net = design.net_of.get((name, "RESET_B"))
        if net and not name.startswith("spare_") and design.net_of.get((name, "CLK")) is not None:
            roots.setdefault(reset_root(design, net), []).append(name)
    main_root = max(roots, key=lambda r: len(roots[r])) if roots else None
    flops = 0
    for name, (master, *_rest) in found.items():
        if master == tie:
            net = design.net_of.get((name, tie_pin))
            loads = [end for end in design.nets.get(net, []) if end != (name, tie_pin)]
            load_cap = sum(pins.get((found.get(inst, (None,))[0], pin), 0.0) for inst, pin in loads)
            # a tie whose loads were all taken into use is left without one
            module = name.rsplit("_", 2)[0]
            if not loads and not any(cell.startswith(module + "_") for cell in in_use):
                faults.append(f"spare tie {name} drives nothing")
            if len(loads) > fanout_limit:
                faults.append(f"spare tie {name} drives {len(loads)} pins, over {fanout_limit:.0f}")
            if load_cap > cap_limit:
                faults.append(f"spare tie {name} drives {load_cap:.4f} pF, over {cap_limit} pF")
            if name not in in_use and any(not inst.startswith(module) for inst, _ in loads):
                faults.append(f"spare tie {name} drives a cell outside its module")
            continue
        inputs = [pin for (cell, pin) in pins if cell == master and pin not in ("Q", "X", "Y")]
        for pin in inputs:
            net = design.net_of.get((name, pin))
            if pin in ("CLK", "RESET_B", "SCE", "SCD"):
                continue
            driver = [inst for inst, _ in design.nets.get(net, [])
                      if design.components.get(inst, (None,))[0] == tie]
            if name in in_use:
                if len(design.nets.get(net, [])) < 2:
                    faults.append(f"used spare input {name}/{pin} is open")
                elif driver and master.startswith("sg13g2_sdf"):
                    faults.append(f"used spare flop {name} still has {pin} on a tie cell")
            elif not driver:
                faults.append(f"spare input {name}/{pin} is not on a tie cell")
        loaded = []
        for out in ("Q", "X", "Y"):
            if out == "Q" and master.startswith("sg13g2_sdf"):
                continue
            if len(design.nets.get(design.net_of.get((name, out)), [])) > 1:
                loaded.append(out)
            if (name, out) in design.net_of and name not in in_use:
                faults.append(f"spare output {name}/{out} is connected")
        if name in in_use and not loaded and not master.startswith("sg13g2_sdf"):
            faults.append(f"used spare {name} has no load on its output")
        if master.startswith("sg13g2_sdf"):
            flops += 1
            if config["SPARE_CLOCK_PORT"] not in domain.get(name, set()):
                faults.append(f"spare flop {name} is not clocked from {config['SPARE_CLOCK_PORT']}")
            reset = design.net_of.get((name, "RESET_B"))
            if reset is None or reset_root(design, reset) != main_root:
                faults.append(f"spare flop {name} is not on the level's main reset")
    report.append(f"spares: {len(tiles)} modules in {len(expected)} tiles of {pitch:.0f} um, "
                  f"{len(found)} cells, {flops} flops")
    if used is not None:
        free = {}
        for name, (master, *_rest) in sorted(found.items()):
            match = re.fullmatch(rf"{prefix}c\d+_r\d+_(\w+)_\d+", name)
            if match and master != tie and name not in in_use:
                free[match.group(1)] = free.get(match.group(1), 0) + 1
        report.append(f"spares: {len(in_use & set(found))} used, free "
                      + ", ".join(f"{kind} {free.get(kind, 0)}" for kind in kinds))
    return faults, report


def reset_root(design, net):
    """The net that drives a reset net through buffers only."""
    for _ in range(32):
        drivers = [inst for inst, pin in design.nets.get(net, []) if pin == "X"
                   and (design.components.get(inst, (None,))[0] or "").startswith("sg13g2_buf_")]
        if not drivers:
            return net
        net = design.net_of.get((drivers[0], "A"))
    return net


def read_used(level, path):
    """Names of the spares taken into use, one a line; blank lines and lines
    starting with # are skipped."""
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        print(f"{level}: FAIL cannot read the used spares {path}: {error}")
        sys.exit(1)
    return [line.strip() for line in lines if line.strip() and not line.lstrip().startswith("#")]


def main():
    arguments = sys.argv[1:]
    used = None
    if len(arguments) >= 2 and arguments[-2] == "--used":
        used = read_used(arguments[0], arguments[-1])
        arguments = arguments[:-2]
    if len(arguments) == 4 and arguments[1] == "--spares" and arguments[0] in ("cep_quad", "cep_top"):
        faults, report = check_spares(arguments[0], arguments[2], arguments[3], used)
    elif len(arguments) == 2 and arguments[0] in ("cep_quad", "cep_top"):
        faults, report = check(arguments[0], arguments[1], used)
    else:
        sys.exit(__doc__)
    for line in report:
        print(f"{arguments[0]}: {line}")
    for fault in faults:
        print(f"{arguments[0]}: FAIL {fault}")
    print(f"{arguments[0]}: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
