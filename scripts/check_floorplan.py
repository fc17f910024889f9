#!/usr/bin/env python3
"""usage: check_floorplan.py cep_quad|cep_top PLACED.def"""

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
        for match in re.finditer(
                r"ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text):
            x, y, count, step = (int(v) for v in match.groups())
            self.rows.append((x / self.unit, y / self.unit, (x + count * step) / self.unit))
        self.components = {}
        for body in section(text, "COMPONENTS").split(";"):
            match = re.search(
                r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                body, re.S)
            if match:
                name, master, x, y, orient = match.groups()
                self.components[unescape(name)] = (
                    master, int(x) / self.unit, int(y) / self.unit, orient)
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
            ends = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
            self.nets[net] = ends
            for end in ends:
                self.net_of[end] = net


def section(text, name):
    start = text.index(f"\n{name} ")
    return text[text.index(";", start) + 1:text.index(f"END {name}", start)]


def unescape(name):
    return name.replace("\\", "")


def settings(level):
    values = {"PROJECT": str(ROOT), "FLOW_DIR": str(ROOT / "flow")}
    for path in (ROOT / "flow" / level / "config.mk", ROOT / "flow" / "common.mk"):
        for line in path.read_text().splitlines():
            match = re.match(r"export\s+(\w+)\s*[:?+]?=\s*(.*)", line)
            if match and match.group(1) not in values:
                values[match.group(1)] = match.group(2).strip()
    return values


def macro_sizes(level):
    flow = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    files = [flow / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
             sram / "RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
             sram / "RM_IHPSG13_2P_512x32_c2_bm_bist.lef"]
    if level == "cep_top":
        files.append(ROOT / f"build/cep_quad/results/ihp-sg13g2/cep_quad/{VARIANT}/cep_quad.lef")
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


def check(level, def_path):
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


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("cep_quad", "cep_top"):
        sys.exit(__doc__)
    faults, report = check(sys.argv[1], sys.argv[2])
    for line in report:
        print(f"{sys.argv[1]}: {line}")
    for fault in faults:
        print(f"{sys.argv[1]}: FAIL {fault}")
    print(f"{sys.argv[1]}: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
