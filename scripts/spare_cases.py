#!/usr/bin/env python3
"""Spare cells of a layout worked against a past patch, new fixes by region, their clocks and their cost."""
import argparse
import glob
import gzip
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

REACH = 25.0
SPARE = "spare_"
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ASYNC", "ICG")
CLOCK_BUFFERS = ("BUF", "CKINV", "INV", "HB")
FLAVOR = re.compile(r"_ASAP7_75t_(L|SL|R)$")
DRIVE = re.compile(r"x\d+(p\d+)?f?(DC)?$")

# Gates of the spare mix that can stand in for a function, with their pins tied low or joined
ALTERNATES = {
    "INV": ["NAND2", "NOR2", "XNOR2", "OAI21"],
    "AND2": ["AND3", "AO21", "AO32", "AO221"],
    "OR2": ["OR3", "AO21"],
    "AND3": ["AO32"],
    "OR3": ["AO221"],
    "NAND2": ["OAI21"],
    "AO21": ["AO221", "AO32"],
    "OA21": ["OA211"],
}

# Types outside the mix, each built from gates of the mix
BUILT_FROM = {
    "AND4": ["AND3", "AND2"],
    "AND5": ["AND3", "AND3"],
    "OR5": ["OR3", "OR3"],
    "OA331": ["OA332"],
    "AO331": ["AO332"],
    "AO33": ["AO332"],
}

# A plausible fix of about thirty gates in the table's allocation logic
ALLOCATION_FIX = {
    "INV": 4, "NAND2": 2, "NOR2": 1, "AND2": 6, "OR2": 2, "AND3": 2, "OR3": 1, "AO21": 2,
    "OA21": 1, "AO32": 2, "AO221": 1, "XOR2": 2, "XNOR2": 2, "FA": 2,
}


def fail(message):
    sys.exit(f"spare_cases: {message}")


def type_of(master):
    return FLAVOR.sub("", master)


def function_of(master):
    return DRIVE.sub("", type_of(master))


# LEF
def read_lefs(directory):
    paths = sorted(glob.glob(os.path.join(directory, "*.lef")))
    if not paths:
        fail(f"no LEF in {directory}")
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "outputs": set(), "pins": set()}
            elif name is None:
                continue
            elif words[0] == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = words[1]
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"].add(pin)
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                macros[name]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
                pin = None
    return macros


# DEF
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def read_def(path, nets=False):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    layout = {"path": path, "die": None, "units": None, "rows": [], "cells": {}, "regions": {},
              "soft": [], "groups": {}, "nets": {}, "ended": set()}
    section = None
    net = None
    routed = False
    group = None
    for number, line in enumerate(handle, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            layout["ended"].add(section)
            section = None
            continue
        if section is None:
            if words[0] == "UNITS":
                layout["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                layout["die"] = (int(words[6]), int(words[7]))
            elif words[0] == "ROW":
                if len(words) < 12 or not all(word.isdigit() for word in words[3:5] + words[7:8] + words[9:10] + words[11:12]):
                    fail(f"{path}:{number}: row line not understood")
                layout["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])))
            elif words[0] in ("COMPONENTS", "REGIONS", "BLOCKAGES", "GROUPS", "NETS", "PINS", "SPECIALNETS"):
                section = words[0]
            continue
        if section == "COMPONENTS" and words[0] == "-":
            found = COMPONENT.match(line)
            if not found:
                fail(f"{path}:{number}: component line not understood")
            name = found.group(1).replace("\\", "")
            layout["cells"][name] = (found.group(2), int(found.group(3)), int(found.group(4)), found.group(5))
        elif section == "REGIONS" and words[0] == "-":
            numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
            layout["regions"][words[1]] = tuple(numbers[:4])
        elif section == "BLOCKAGES" and "SOFT" in words and "RECT" in words:
            numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
            layout["soft"].append(tuple(numbers[:4]))
        elif section == "GROUPS":
            if words[0] == "-":
                group = words[1]
                layout["groups"][group] = set(word.replace("\\", "") for word in words[2:] if word not in (";", "+"))
            elif group and not words[0].startswith("+"):
                layout["groups"][group].update(word.replace("\\", "") for word in words if word != ";")
            if words[-1] == ";" or words[0].startswith("+"):
                group = None
        elif section == "NETS" and nets:
            if words[0] == "-":
                net = words[1].replace("\\", "")
                layout["nets"][net] = []
                routed = False
            elif routed or words[0] in ("+", "NEW"):
                routed = True
                continue
            text = line.split(" + ")[0]
            if " + " in line:
                routed = True
            layout["nets"][net] += [(inst.replace("\\", ""), pin) for inst, pin in CONNECTION.findall(text)]
    if layout["die"] is None or layout["units"] is None or not layout["rows"]:
        fail(f"{path}: no DIEAREA, UNITS or ROW, not a placed DEF")
    if not layout["cells"] or "COMPONENTS" not in layout["ended"]:
        fail(f"{path}: no complete COMPONENTS section")
    if nets and (not layout["nets"] or "NETS" not in layout["ended"]):
        fail(f"{path}: no complete NETS section")
    return layout


class Layout:
    def __init__(self, layout, macros):
        self.__dict__.update(layout)
        self.macros = macros
        scale = float(self.units)
        self.scale = scale
        missing = sorted({master for master, *_ in self.cells.values() if master not in macros})
        if missing:
            fail(f"{self.path}: masters not in the LEFs: {', '.join(missing[:5])}")
        ys = sorted({row[1] for row in self.rows})
        height = min(b - a for a, b in zip(ys, ys[1:])) if len(ys) > 1 else 270
        self.core = (min(row[0] for row in self.rows) / scale, ys[0] / scale,
                     max(row[0] + row[2] * row[4] for row in self.rows) / scale, (ys[-1] + height) / scale)

    def size(self, name):
        master, _, _, orient = self.cells[name]
        width, height = self.macros[master]["size"]
        return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)

    def centre(self, name):
        master, x, y, _ = self.cells[name]
        width, height = self.size(name)
        return x / self.scale + width / 2, y / self.scale + height / 2

    def area(self, name):
        width, height = self.macros[self.cells[name][0]]["size"]
        return width * height

    def box(self, rectangle):
        return tuple(value / self.scale for value in rectangle)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def distance_to_box(point, box):
    x0, y0, x1, y1 = box
    dx = x0 - point[0] if point[0] < x0 else (point[0] - x1 if point[0] > x1 else 0.0)
    dy = y0 - point[1] if point[1] < y0 else (point[1] - y1 if point[1] > y1 else 0.0)
    return dx + dy


def inside(point, box):
    return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


def is_sequential(master):
    return master.startswith(SEQUENTIAL)


# Spares
def spares_of(layout):
    spares = {}
    for name, (master, *_ ) in layout.cells.items():
        if name.startswith(SPARE):
            group = name[len(SPARE):].split("_")[0]
            spares[name] = {"group": group, "master": master, "function": function_of(master),
                            "centre": layout.centre(name)}
    if not spares:
        fail(f"{layout.path}: no {SPARE}* instance, the layout carries no spares")
    groups = defaultdict(list)
    for name, spare in spares.items():
        groups[spare["group"]].append(name)
    boxes = {}
    for group, names in groups.items():
        corners = []
        for name in names:
            _, x, y, _ = layout.cells[name]
            width, height = layout.size(name)
            corners.append((x / layout.scale, y / layout.scale, x / layout.scale + width, y / layout.scale + height))
        boxes[group] = (min(c[0] for c in corners), min(c[1] for c in corners), max(c[2] for c in corners), max(c[3] for c in corners))
    return spares, groups, boxes


# Matching
def match(demands, supplies, limit):
    """Most demands (functions, point, label) matched to distinct supplies (function, point) within limit."""
    edges = []
    for functions, point, _ in demands:
        edges.append(sorted((distance(point, supply[1]), index) for index, supply in enumerate(supplies)
                            if supply[0] in functions and distance(point, supply[1]) <= limit))
    owner = {}

    def augment(demand, seen):
        for _, supply in edges[demand]:
            if supply in seen:
                continue
            seen.add(supply)
            if supply not in owner or augment(owner[supply], seen):
                owner[supply] = demand
                return True
        return False

    sys.setrecursionlimit(10000)
    for demand in range(len(demands)):
        augment(demand, set())
    assigned = {demand: supply for supply, demand in owner.items()}
    return assigned


def bottleneck(demands, supplies):
    """Smallest limit at which every demand finds a spare, and the matching at it."""
    candidates = sorted({round(distance(point, supply[1]), 3) for functions, point, _ in demands
                         for supply in supplies if supply[0] in functions})
    low, high = 0, len(candidates) - 1
    if high < 0 or len(match(demands, supplies, candidates[high])) < len(demands):
        return None, {}
    while low < high:
        middle = (low + high) // 2
        if len(match(demands, supplies, candidates[middle])) == len(demands):
            high = middle
        else:
            low = middle + 1
    return candidates[low], match(demands, supplies, candidates[low])


def report_matching(title, demands, supplies, spares_names, spares):
    assigned = match(demands, supplies, REACH)
    missing = Counter(demands[index][2] for index in range(len(demands)) if index not in assigned)
    print(f"  {title}: {len(assigned)} of {len(demands)} cells find a spare within {REACH:.0f} um")
    if missing:
        print("    short: " + ", ".join(f"{function} {count}" for function, count in sorted(missing.items(), key=lambda item: -item[1])))
    limit, full = bottleneck(demands, supplies)
    if limit is None:
        print("    the whole layout does not hold enough spares of these functions")
    else:
        groups = Counter(spares[spares_names[supply]]["group"] for supply in full.values())
        print(f"    with no limit, every cell is matched at most {limit:.1f} um away, from {len(groups)} groups")
    return assigned, limit


def supplies_of(spares, kind="gate"):
    names = [name for name, spare in spares.items()
             if (spare["function"] == "DFFHQN") == (kind == "flop") and spare["function"] != "TIELO"]
    return names, [(spares[name]["function"], spares[name]["centre"]) for name in names]


# Clocks
class Netlist:
    def __init__(self, layout):
        self.layout = layout
        self.pin_net = {}
        self.driver = {}
        self.sinks = defaultdict(list)
        self.port_net = {}
        for net, pins in layout.nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    self.port_net[pin] = net
                    continue
                if inst not in layout.cells:
                    continue
                self.pin_net[(inst, pin)] = net
                if pin in layout.macros[layout.cells[inst][0]]["outputs"]:
                    self.driver[net] = (inst, pin)
                else:
                    self.sinks[net].append((inst, pin))

    def master(self, inst):
        return self.layout.cells[inst][0]

    def clock_muxes(self):
        muxes = {}
        for port, net in self.port_net.items():
            if not re.fullmatch(r"core_clk|pipe_tx_clk|pipe_rx\d_clk", port):
                continue
            while True:
                sinks = sorted({inst for inst, _ in self.sinks.get(net, [])})
                if len(sinks) != 1:
                    fail(f"clock port {port} reaches {len(sinks)} cells, not one clock mux")
                inst = sinks[0]
                if not self.master(inst).startswith("BUF"):
                    break
                net = self.pin_net[(inst, "Y")]
            outputs = [self.pin_net[(inst, pin)] for pin in self.layout.macros[self.master(inst)]["outputs"] if (inst, pin) in self.pin_net]
            muxes[inst] = (port, outputs[0])
        return muxes

    def trace(self, net, muxes, memo):
        """Root port, buffer levels and clock gates between a clock pin's net and its mux."""
        first = net
        chain = []
        while True:
            if net in memo:
                port, levels, gates = memo[net]
                break
            driver = self.driver.get(net)
            if driver and driver[0] in muxes:
                port, levels, gates = muxes[driver[0]][0], 0, 0
                memo[net] = (port, levels, gates)
                break
            master = self.master(driver[0]) if driver else ""
            if master.startswith("ICG"):
                chain.append((net, 1))
                net = self.pin_net.get((driver[0], "CLK"))
            elif master.startswith(CLOCK_BUFFERS):
                chain.append((net, 0))
                net = self.pin_net.get((driver[0], "A"))
            else:
                port, levels, gates = None, 0, 0
                memo[net] = (port, levels, gates)
                break
            if net is None:
                port, levels, gates = None, 0, 0
                break
        for entry, gate in reversed(chain):
            levels += 1
            gates += gate
            memo[entry] = (port, levels, gates)
        return memo[first]


def clocks_of_registers(netlist, muxes):
    memo = {}
    clocks = {}
    for inst, (master, *_ ) in netlist.layout.cells.items():
        if is_sequential(master) and not master.startswith("ICG") and (inst, "CLK") in netlist.pin_net:
            clocks[inst] = netlist.trace(netlist.pin_net[(inst, "CLK")], muxes, memo)
    return clocks


# Cones
def cone(netlist, starts, forward, depth):
    seen = set()
    frontier = set(starts)
    for _ in range(depth):
        following = set()
        for inst in frontier:
            macro = netlist.layout.macros[netlist.master(inst)]
            pins = macro["outputs"] if forward else macro["pins"] - macro["outputs"]
            for pin in pins:
                net = netlist.pin_net.get((inst, pin))
                if net is None:
                    continue
                if forward:
                    nexts = [sink for sink, _ in netlist.sinks.get(net, [])]
                else:
                    nexts = [netlist.driver[net][0]] if net in netlist.driver else []
                for other in nexts:
                    if other not in seen and not is_sequential(netlist.master(other)):
                        seen.add(other)
                        following.add(other)
        frontier = following
    return seen


def spread(layout, names):
    points = [layout.centre(name) for name in names]
    xs = sorted(point[0] for point in points)
    ys = sorted(point[1] for point in points)
    centre = (statistics.median(xs), statistics.median(ys))
    return centre, (xs[len(xs) // 10], ys[len(ys) // 10], xs[len(xs) * 9 // 10], ys[len(ys) * 9 // 10])


def nearest(point, supplies, count):
    return sorted(distance(point, supply[1]) for supply in supplies)[:count]


# Liberty
def liberty_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            text = opener(path, "rt").read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for block in re.split(r"\n\s*cell \(", text)[1:]:
            name = block.split(")", 1)[0]
            leakage = [float(value) for value, pg in re.findall(r"leakage_power \(\) \{\s*value : ([\d.eE+-]+);\s*when : \"[^\"]*\";\s*related_pg_pin : (\w+)", block) if pg == "VDD"]
            cells[name] = {"leakage_pw": statistics.mean(leakage) if leakage else 0.0, "block": block}
    return cells


def clock_pin_energy(block, when, slew_index):
    """Energy of one rise and one fall at the CLK pin for the given state, in fJ, VDD and VSS groups."""
    pin = block.split("pin (CLK)", 1)[1].split("pin (", 1)[0]
    total = {}
    for group in pin.split("internal_power ()")[1:]:
        state = re.search(r"when : \"([^\"]*)\"", group).group(1)
        supply = re.search(r"related_pg_pin : (\w+)", group).group(1)
        if state != when:
            continue
        energy = 0.0
        for edge in ("rise_power", "fall_power"):
            values = re.search(edge + r" \([^)]*\) \{.*?values \( \\?\s*\"([^\"]*)\"", group, re.S).group(1).split(",")
            energy += float(values[min(slew_index, len(values) - 1)])
        total[supply] = energy
    capacitance = float(re.search(r"capacitance : ([\d.]+);", pin).group(1))
    return total, capacitance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="final DEF of the layout with spares")
    parser.add_argument("--placed", help="placed DEF of the same layout, for its utilization")
    parser.add_argument("--patch-layout", required=True, help="final DEF of the layout that the patch went into")
    parser.add_argument("--patch", required=True, help="patch table (kind, name, detail)")
    parser.add_argument("--older", nargs="*", default=[], help="final DEFs of earlier releases, for hold cells and utilization")
    parser.add_argument("--lef", required=True, help="folder of the platform LEFs")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical Liberty files of the base flavor")
    parser.add_argument("--voltage", type=float, default=0.7)
    args = parser.parse_args()

    macros = read_lefs(args.lef)
    layout = Layout(read_def(args.layout, nets=True), macros)
    spares, groups, boxes = spares_of(layout)
    netlist = Netlist(layout)
    muxes = netlist.clock_muxes()
    clocks = clocks_of_registers(netlist, muxes)
    gate_names, gate_supplies = supplies_of(spares)
    flop_names, _ = supplies_of(spares, "flop")
    flops_by_clock = defaultdict(list)
    for name in flop_names:
        flops_by_clock[clocks[name][0]].append(name)
    print(f"layout {args.layout}: die {layout.die[0] / layout.scale:.3f} x {layout.die[1] / layout.scale:.3f} um, "
          f"{len(spares)} spares in {len(groups)} groups, {len(flop_names)} flops, {len(gate_names)} gates")

    # Ties and open outputs
    floating = 0
    foreign = 0
    driven = 0
    for name, spare in spares.items():
        macro = macros[spare["master"]]
        for pin in macro["pins"] - {"VDD", "VSS"}:
            net = netlist.pin_net.get((name, pin))
            if pin in macro["outputs"]:
                driven += net is not None and spare["function"] != "TIELO" and len(netlist.sinks.get(net, [])) > 0
            elif pin != "CLK":
                floating += net is None
                foreign += net is not None and not net.startswith(f"{SPARE}{spare['group']}_tie")
    tie_loads = [len(netlist.sinks[net]) for net in netlist.sinks if net.startswith(SPARE)]
    print(f"  spare inputs not tied: {floating}, tied to a net not of their group: {foreign}; spare outputs with a load: {driven}; "
          f"{len(tie_loads)} tie nets with {min(tie_loads)} to {max(tie_loads)} loads")

    # (a) release 1.2 patch remade from spares
    print("\n(a) the patch remade from spares")
    patch_cells = []
    try:
        rows = [line.rstrip("\n").split("\t") for line in open(args.patch)]
    except OSError as error:
        fail(f"cannot read {args.patch}: {error.strerror}")
    if rows[0] != ["kind", "name", "detail"]:
        fail(f"{args.patch}: header is not kind, name, detail")
    for row in rows[1:]:
        if len(row) != 3:
            fail(f"{args.patch}: line not understood: {row}")
        if row[0] == "added_cell":
            patch_cells.append((row[1], row[2]))
    changed_pins = sum(1 for row in rows[1:] if row[0] == "changed_pin")
    old = Layout(read_def(args.patch_layout), macros)
    if any(name.startswith(SPARE) for name in old.cells):
        print(f"  note: {args.patch_layout} carries spares too")
    absent = [name for name, _ in patch_cells if name not in old.cells]
    if absent:
        fail(f"{args.patch_layout}: patch cells not placed: {', '.join(absent[:5])}")
    resized = sum(1 for name, master in patch_cells if type_of(old.cells[name][0]) != type_of(master))
    reflavored = sum(1 for name, master in patch_cells if type_of(old.cells[name][0]) == type_of(master) and old.cells[name][0] != master)
    slvt = sum(1 for name, _ in patch_cells if old.cells[name][0].endswith("_SL"))
    patch_flops = sum(1 for _, master in patch_cells if is_sequential(master))
    print(f"  patch: {len(patch_cells)} cells ({patch_flops} flops), {changed_pins} changed data pins; "
          f"in its final layout {resized} cells are resized, {reflavored} more change flavor only, {slvt} are SLVT")

    # Each patch cell moves with the median shift of the eight nearest flops that both layouts hold.
    anchors = [name for name, (master, *_ ) in old.cells.items()
               if is_sequential(master) and not master.startswith("ICG") and name in layout.cells]
    anchor_points = [(old.centre(name), layout.centre(name)) for name in anchors]
    mapped = {}
    shifts = []
    for name, _ in patch_cells:
        point = old.centre(name)
        near = sorted(anchor_points, key=lambda pair: distance(point, pair[0]))[:8]
        dx = statistics.median(new[0] - before[0] for before, new in near)
        dy = statistics.median(new[1] - before[1] for before, new in near)
        shifts.append((dx, dy))
        mapped[name] = (point[0] + dx, point[1] + dy)
    endpoints = sorted({row[1].rsplit("/", 1)[0] for row in rows[1:] if row[0] == "changed_pin"} & set(anchors))
    if endpoints:
        before, _ = spread(old, endpoints)
        after, _ = spread(layout, endpoints)
        print(f"  the {len(endpoints)} flops whose D pins the patch changed: median {before[0]:.1f} {before[1]:.1f} um before, {after[0]:.1f} {after[1]:.1f} um now")
    sx = layout.die[0] / old.die[0]
    sy = layout.die[1] / old.die[1]
    scaled = {name: (old.centre(name)[0] * sx, old.centre(name)[1] * sy) for name, _ in patch_cells}
    old_centre, old_box = spread(old, [name for name, _ in patch_cells])
    old_soft = [old.box(box) for box in old.soft]
    in_channels = sum(1 for name, _ in patch_cells if any(inside(old.centre(name), box) for box in old_soft))
    print(f"  patch cells that its layout placed in the pin channels and kept-free strips: {in_channels}")
    print(f"  patch in its own layout: median {old_centre[0]:.1f} {old_centre[1]:.1f} um, "
          f"80% within x {old_box[0]:.1f} .. {old_box[2]:.1f}, y {old_box[1]:.1f} .. {old_box[3]:.1f}")
    print(f"  {len(anchors)} flops in both layouts; shift of the patch cells' anchors: median "
          f"{statistics.median(s[0] for s in shifts):+.1f} {statistics.median(s[1] for s in shifts):+.1f} um, "
          f"x {min(s[0] for s in shifts):+.1f} .. {max(s[0] for s in shifts):+.1f}, y {min(s[1] for s in shifts):+.1f} .. {max(s[1] for s in shifts):+.1f}")
    for title, places in (("by anchor flops", mapped), ("by outline scale", scaled)):
        xs = sorted(point[0] for point in places.values())
        ys = sorted(point[1] for point in places.values())
        print(f"  placed {title}: median {statistics.median(xs):.1f} {statistics.median(ys):.1f} um")
        exact = [({function_of(master)}, places[name], function_of(master)) for name, master in patch_cells if function_of(master) not in BUILT_FROM]
        outside = Counter(function_of(master) for _, master in patch_cells if function_of(master) in BUILT_FROM)
        print(f"    types outside the mix: {sum(outside.values())} ({', '.join(f'{k} {v}' for k, v in sorted(outside.items()))})")
        report_matching("same function", exact, gate_supplies, gate_names, spares)
        demands = []
        for name, master in patch_cells:
            for part in BUILT_FROM.get(function_of(master), [function_of(master)]):
                demands.append(({part, *ALTERNATES.get(part, [])}, places[name], part))
        report_matching("with stand-ins and tied or joined pins", demands, gate_supplies, gate_names, spares)
        near = sorted(group for group, box in boxes.items()
                      if any(distance_to_box(point, box) <= REACH for point in places.values()))
        need = Counter(function_of(master) for _, master in patch_cells)
        have = Counter(spares[name]["function"] for group in near for name in groups[group])
        print(f"    groups within {REACH:.0f} um of some patch cell: {len(near)} ({' '.join(near)})")
        print("    need against held by those groups: " + ", ".join(
            f"{function} {count}/{have.get(function, 0)}" for function, count in sorted(need.items(), key=lambda item: -item[1])))
        centre = (statistics.median(xs), statistics.median(ys))
        local = sorted(group for group, box in boxes.items() if distance_to_box(centre, box) <= REACH)
        print(f"    groups within {REACH:.0f} um of the patch's median point: {len(local)} ({' '.join(local)})")
        reachable = [demand for demand in demands
                     if any(supply[0] in demand[0] and distance(demand[1], supply[1]) <= REACH for supply in gate_supplies)]
        print(f"    cells with no spare of a fitting function within {REACH:.0f} um at all: {len(demands) - len(reachable)}")
        for multiple in range(2, 9):
            if len(match(reachable, gate_supplies * multiple, REACH)) == len(reachable):
                print(f"    with every group's gates {multiple} times over, the other {len(reachable)} fit within {REACH:.0f} um")
                break
        else:
            print(f"    even eight times every group's gates leave the patch short within {REACH:.0f} um")

    # (b) flops in the configuration registers, gates in the table's allocation logic
    print("\n(b) eight core_clk flops in the configuration registers, thirty gates in the allocation logic")
    config = [name for name in layout.cells if name.startswith("u_transaction_core.u_config_registers.")]
    if not config:
        fail(f"{args.layout}: no configuration register found")
    config_centre, config_box = spread(layout, config)
    core_flops = [(spares[name]["function"], spares[name]["centre"]) for name in flops_by_clock["core_clk"]]
    print(f"  {len(config)} configuration registers: median {config_centre[0]:.1f} {config_centre[1]:.1f} um, "
          f"80% within x {config_box[0]:.1f} .. {config_box[2]:.1f}, y {config_box[1]:.1f} .. {config_box[3]:.1f}")
    distances = nearest(config_centre, core_flops, 12)
    print(f"  core_clk spare flops within {REACH:.0f} um of that point: {sum(d <= REACH for d in distances)}; "
          f"nearest eight at {', '.join(f'{d:.1f}' for d in distances[:8])} um")
    best = max(config, key=lambda name: sum(distance(layout.centre(name), point) <= REACH for _, point in core_flops))
    distances = nearest(layout.centre(best), core_flops, 8)
    print(f"  best placed configuration register ({best}): {sum(d <= REACH for d in distances)} core_clk spare flops within {REACH:.0f} um, eighth at {distances[-1]:.1f} um")
    core_registers = [name for name, clock in clocks.items() if clock[0] == "core_clk" and not name.startswith(SPARE)]
    counts = sorted(sum(distance(layout.centre(name), point) <= REACH for _, point in core_flops) for name in core_registers)
    print(f"  core_clk spare flops within {REACH:.0f} um of each of the {len(counts)} core_clk registers: "
          f"least {counts[0]}, median {statistics.median(counts):.0f}, most {counts[-1]}; "
          + ", ".join(f"{100 * sum(c >= k for c in counts) / len(counts):.1f}% see {k} or more" for k in (2, 4, 8)))
    print("  with more flops in every group: " + ", ".join(
        f"{multiple} times, {100 * sum(multiple * c >= 8 for c in counts) / len(counts):.0f}% see 8 or more" for multiple in (2, 3, 4)))
    valid = [name for name in layout.cells if re.fullmatch(r"u_transaction_core\.u_transaction_table\.g_entry\[\d+\]\.valid_q\S*", name)]
    enables = [name for name in layout.cells if name.endswith(".u_entry_gate.u_icg")]
    if not valid or not enables:
        fail(f"{args.layout}: the table's valid flops or entry gates not found")
    allocation = cone(netlist, valid, True, 14) & cone(netlist, enables, False, 14)
    alloc_centre, alloc_box = spread(layout, allocation)
    print(f"  allocation logic (from the entries' valid flops to their entry gates' enables): {len(allocation)} cells, "
          f"median {alloc_centre[0]:.1f} {alloc_centre[1]:.1f} um, 80% within x {alloc_box[0]:.1f} .. {alloc_box[2]:.1f}, "
          f"y {alloc_box[1]:.1f} .. {alloc_box[3]:.1f}")
    demands = [({function, *ALTERNATES.get(function, [])}, alloc_centre, function) for function, count in ALLOCATION_FIX.items() for _ in range(count)]
    exact = [({function}, alloc_centre, function) for function, count in ALLOCATION_FIX.items() for _ in range(count)]
    local = sorted(group for group, box in boxes.items() if distance_to_box(alloc_centre, box) <= REACH)
    print(f"  groups within {REACH:.0f} um of the allocation logic's median point: {len(local)} ({' '.join(local)})")
    report_matching(f"{len(exact)} gates, same function", exact, gate_supplies, gate_names, spares)
    report_matching(f"{len(exact)} gates, with tied or joined pins", demands, gate_supplies, gate_names, spares)

    # (c) a lane fix, and the spare flops' clocks
    print("\n(c) two gates and one flop on a lane clock, in the lane's band")
    for lane in range(8):
        band = layout.groups.get(f"lane_group_{lane}")
        if not band:
            fail(f"{args.layout}: lane_group_{lane} missing from GROUPS")
        members = [name for name in band if name in layout.cells and not name.startswith(SPARE)]
        port = f"pipe_rx{lane}_clk"
        lane_flops = [name for name in flops_by_clock[port]]
        group_gates = [name for name in gate_names if spares[name]["group"] in {spares[flop]["group"] for flop in lane_flops}]
        receive = [name for name in members if is_sequential(layout.cells[name][0]) and clocks.get(name, (None,))[0] == port]
        core_side = [name for name in members if is_sequential(layout.cells[name][0]) and clocks.get(name, (None,))[0] == "core_clk"]
        worst_flop = max(min(distance(layout.centre(name), spares[flop]["centre"]) for flop in lane_flops) for name in members) if lane_flops else None
        worst_gate = max(max(min(distance(layout.centre(name), spares[gate]["centre"]) for gate in group_gates if spares[gate]["function"] == function)
                             for function in {spares[gate]["function"] for gate in group_gates}) for name in members) if group_gates else None
        far = max(members, key=lambda name: min(distance(layout.centre(name), spares[flop]["centre"]) for flop in lane_flops))
        twin = [({"AND2", *ALTERNATES["AND2"]}, layout.centre(far), "AND2")] * 2
        twin_limit, _ = bottleneck(twin, gate_supplies)
        exact_twin, _ = bottleneck([({"AND2"}, layout.centre(far), "AND2")] * 2, gate_supplies)
        print(f"  lane {lane}: {len(members)} cells, {len(receive)} registers on {port}, {len(core_side)} on core_clk; "
              f"spare flops on {port}: {len(lane_flops)}; farthest band cell to it {worst_flop:.1f} um, to every gate type {worst_gate:.1f} um; "
              f"two AND2 at the farthest cell: {exact_twin:.1f} um, or {twin_limit:.1f} um with tied or joined pins")
    print("  spare flops by clock root (buffer levels from the mux, clock gates on the way):")
    for port in sorted(flops_by_clock, key=str):
        traced = [clocks[name] for name in flops_by_clock[port]]
        others = [clock[1] for name, clock in clocks.items() if clock[0] == port and not name.startswith(SPARE)]
        gated = sum(1 for clock in traced if clock[2])
        print(f"    {port}: {len(traced)} spare flops at {min(c[1] for c in traced)} .. {max(c[1] for c in traced)} levels, "
              f"{gated} gated; the clock's other {len(others)} registers at {min(others) if others else '-'} .. {max(others) if others else '-'} levels")
    unrooted = [name for name in flop_names if clocks[name][0] is None]
    if unrooted:
        print(f"    not traced to a clock mux: {', '.join(unrooted)}")
    by_group = defaultdict(list)
    for name in flop_names:
        by_group[spares[name]["group"]].append(clocks[name][0])
    wrong = [group for group, roots in by_group.items()
             if (group.startswith("c") and set(roots) != {"core_clk"})
             or (group.startswith("t") and Counter(roots) != Counter({"pipe_tx_clk": 2, "core_clk": 1}))
             or (group.startswith("l") and roots != [f"pipe_rx{group[1]}_clk"])]
    print(f"    groups whose flops are not on their region's clocks: {len(wrong)} {' '.join(wrong)}")

    # Reach of every standard cell, as the layout's own check measures it
    print("\n  reach of every standard cell outside the channels and strips:")
    soft = [layout.box(box) for box in layout.soft]
    lane_boxes = {int(name.rsplit("_", 1)[1]): layout.box(box) for name, box in layout.regions.items()}
    worst = defaultdict(lambda: (0.0, None))
    beyond = Counter()
    near_groups = Counter()
    channel = Counter()
    channel_beyond = Counter()
    channel_worst = {}
    for name, (master, *_ ) in layout.cells.items():
        if name.startswith(SPARE) or master.startswith(PHYSICAL) or macros[master]["class"] != "CORE":
            continue
        point = layout.centre(name)
        if any(inside(point, box) for box in soft):
            if is_sequential(master) and not master.startswith("ICG"):
                kind = "registers"
            elif master.startswith(("BUF", "HB", "INV")):
                kind = "buffers and inverters"
            elif master.startswith(("TIE", "ICG")):
                kind = "ties and clock gates"
            else:
                kind = "logic gates"
            gap = min(distance_to_box(point, box) for group, box in boxes.items() if not group.startswith("l"))
            channel[kind] += 1
            channel_beyond[kind] += gap > REACH
            if gap > channel_worst.get(kind, (0.0, None))[0]:
                channel_worst[kind] = (gap, name)
            continue
        lane = next((lane for lane, box in lane_boxes.items() if inside(point, box)), None)
        candidates = [group for group in boxes if (group == f"l{lane}" if lane is not None else not group.startswith("l"))]
        gap = min(distance_to_box(point, boxes[group]) for group in candidates)
        region = f"lane{lane}" if lane is not None else "other"
        if lane is None:
            near_groups[sum(distance_to_box(point, boxes[group]) <= REACH for group in candidates)] += 1
        if gap > worst[region][0]:
            worst[region] = (gap, name)
        beyond[region] += gap > REACH
        if is_sequential(master) and not master.startswith("ICG") and clocks.get(name, (None,))[0]:
            own = flops_by_clock.get(clocks[name][0], [])
            gap = min((distance(point, spares[flop]["centre"]) for flop in own), default=float("inf"))
            key = f"registers on {clocks[name][0]}"
            if gap > worst[key][0]:
                worst[key] = (gap, name)
            beyond[key] += gap > REACH
    for region in sorted(worst):
        print(f"    {region}: farthest {worst[region][0]:.1f} um ({worst[region][1]}), {beyond[region]} beyond {REACH:.0f} um")
    print("  full groups within reach of each standard cell outside the bands, channels and strips: " + ", ".join(
        f"{count} for {100 * share:.0f}%" for count, share in sorted(
            (count, number / sum(near_groups.values())) for count, number in near_groups.items())))
    print("  cells in the pin channels and kept-free strips, against the nearest core or transmit group:")
    for kind in sorted(channel):
        print(f"    {kind}: {channel[kind]}, {channel_beyond[kind]} beyond {REACH:.0f} um, farthest {channel_worst[kind][0]:.1f} um ({channel_worst[kind][1]})")

    # (d) cost
    print("\n(d) cost")
    spare_area = Counter()
    for name, spare in spares.items():
        kind = "flops" if spare["function"] == "DFFHQN" else ("ties" if spare["function"] == "TIELO" else "gates")
        spare_area[kind] += layout.area(name)
    print(f"  spare area {sum(spare_area.values()):.1f} um2 (flops {spare_area['flops']:.1f}, gates {spare_area['gates']:.1f}, ties {spare_area['ties']:.1f})")
    for path in [args.layout, *([args.placed] if args.placed else []), *args.older]:
        other = layout if path == args.layout else Layout(read_def(path), macros)
        core = other.core
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        standard = sum(other.area(name) for name, (master, *_ ) in other.cells.items()
                       if macros[master]["class"] == "CORE" and not master.startswith(("FILLER", "DECAP")))
        blocks = sum(other.area(name) for name, (master, *_ ) in other.cells.items() if macros[master]["class"] == "BLOCK")
        spare = sum(other.area(name) for name in other.cells if name.startswith(SPARE))
        holds = sum(1 for name in other.cells if re.fullmatch(r"hold\d+", name))
        print(f"  {path}: core {core_area:.0f} um2, standard cells {standard:.1f} um2 with {holds} hold cells, SRAMs {blocks:.1f} um2, "
              f"utilization {100 * (standard + blocks) / core_area:.2f}%, without spares {100 * (standard - spare + blocks) / core_area:.2f}%")
    on_spares = 0
    for net, pins in layout.nets.items():
        names = [inst for inst, _ in pins]
        if any(re.fullmatch(r"hold\d+", inst) for inst in names) and any(inst.startswith(SPARE) for inst in names):
            on_spares += 1
    print(f"  nets joining a hold cell and a spare: {on_spares}")
    library = liberty_cells(args.liberty)
    flop_master = layout.cells[flop_names[0]][0]
    if flop_master not in library:
        fail(f"{flop_master} not in the Liberty files given")
    energy, capacitance = clock_pin_energy(library[flop_master]["block"], "(!D * QN)", 2)
    frequency = {"core_clk": 0.8e9}
    totals = Counter()
    for port, names in sorted(flops_by_clock.items()):
        rate = frequency.get(port, 0.5e9)
        totals["VDD"] += len(names) * rate * energy["VDD"] * 1e-15
        totals["both"] += len(names) * rate * sum(energy.values()) * 1e-15
        totals["pins"] += len(names) * rate * capacitance * 1e-15 * args.voltage ** 2
        print(f"  {port}: {len(names)} spare flops at {rate / 1e6:.0f} MHz")
    leakage = sum(library.get(spare["master"], {"leakage_pw": 0.0})["leakage_pw"] for spare in spares.values()) * 1e-12
    unknown = sorted({spare["master"] for spare in spares.values() if spare["master"] not in library})
    print(f"  clock pin energy a cycle at 20 ps slew with D low: {energy['VDD']:.3f} fJ (VDD tables), {sum(energy.values()):.3f} fJ with the VSS tables; "
          f"pin {capacitance:.3f} fF at {args.voltage} V")
    print(f"  every spare flop: internal {totals['VDD'] * 1e6:.1f} uW from the VDD tables, {totals['both'] * 1e6:.1f} uW with the VSS tables, "
          f"and {totals['pins'] * 1e6:.1f} uW switching their clock pins; leakage of every spare {leakage * 1e6:.2f} uW"
          + (f" (no Liberty for {', '.join(unknown)})" if unknown else ""))

if __name__ == "__main__":
    main()
