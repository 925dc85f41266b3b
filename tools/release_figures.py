#!/usr/bin/env python3
# Release figures of one build: power, cell area, hold cells, clock gating and clock trees

import argparse
import collections
import csv
import glob
import hashlib
import json
import os
import re
import shlex
import sys
import tomllib

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]
LAYOUT_LOGS = ["8_cts.log", "10_routed.log", "11_eco.log"]
HOLD_LOG_LINE = re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers\.")
PASS_COLUMN_MISSING = "not recorded"

AREA_ORIGINS = [
    ("synthesized", "synthesized logic and scan flops"),
    ("hold", "hold cells"),
    ("repair", "timing repair"),
    ("port", "port buffers"),
    ("clock_tree", "clock tree buffers"),
    ("sram_clock", "SRAM clock taps and delay buffers"),
    ("scan_chain", "scan chain cells"),
    ("scan_clock_delay", "scan clock delay buffers"),
    ("clock_gate", "clock gates"),
    ("tie", "tie cells"),
    ("spare", "spare cells and their ties"),
    ("other", "other"),
]
NAME_ORIGINS = [
    (re.compile(r"hold\d+$"), "hold"),
    (re.compile(r"(rebuffer|remap|split|load_slew|clone|gate_clone|wire|max_length|max_cap|max_slew)\d+$"),
     "repair"),
    (re.compile(r"(input|output|port_buffer)\d+$"), "port"),
    (re.compile(r"(clkbuf|clkload|clkinv|delaybuf)_"), "clock_tree"),
    (re.compile(r"sram_clock_(buffer_|delay)\d+$"), "sram_clock"),
    (re.compile(r"scan_(in_hold|out_buffer|lockup)_[\d_]+$"), "scan_chain"),
    (re.compile(r"scan_clock_delay\d+$"), "scan_clock_delay"),
]
EXCLUDED_MASTERS = re.compile(r"(FILLER|DECAP|TAPCELL)")

SHIFT_ENDPOINTS = {"scan input", "lockup latch", "scan output port"}


class FigureError(Exception):
    pass


def fail(message):
    raise FigureError(message)


def need_file(path):
    if not os.path.isfile(path):
        fail(f"missing input: {path}")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# LEF: sizes and pin directions
def read_lef(path, masters):
    master = None
    pin = None
    with open(need_file(path)) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"class": None, "size": None, "pins": {}, "clock_pins": set()}
                masters[words[1]] = master
                name = words[1]
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                if master["size"] is None:
                    fail(f"{path}:{number}: macro {name} has no SIZE")
                master = None
            elif words[0] == "CLASS" and pin is None:
                master["class"] = words[1]
            elif words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    fail(f"{path}:{number}: unparsed SIZE line: {line.strip()}")
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1]
            elif words[0] == "USE" and pin is not None and words[1] == "CLOCK":
                master["clock_pins"].add(pin)
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None


# DEF: components, ports and net connections
def read_def(path):
    components = {}
    ports = {}
    nets = {}
    declared = {}
    ended = set()
    section = None
    net = None
    in_connections = False
    units = None
    with open(need_file(path)) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped:
                continue
            words = stripped.split()
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                elif words[0] == "UNITS":
                    units = int(words[3])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                ended.add(section)
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] != "-" or len(words) < 3 or not stripped.endswith(";"):
                    fail(f"{path}:{number}: unparsed component line: {stripped[:120]}")
                components[words[1]] = words[2]
            elif section == "PINS":
                if words[0] == "-":
                    port = words[1]
                    ports[port] = None
                if "DIRECTION" in words:
                    ports[port] = words[words.index("DIRECTION") + 1]
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    nets[net] = []
                    words = words[2:]
                    in_connections = True
                if in_connections:
                    index = 0
                    while index < len(words):
                        word = words[index]
                        if word in ("+", ";"):
                            in_connections = False
                            break
                        if word == "(":
                            if index + 3 >= len(words) or words[index + 3] != ")":
                                fail(f"{path}:{number}: unparsed connection: {stripped[:120]}")
                            nets[net].append((words[index + 1], words[index + 2]))
                            index += 4
                            continue
                        fail(f"{path}:{number}: unparsed net line: {stripped[:120]}")
                if stripped.endswith(";"):
                    in_connections = False
    for name, count in (("COMPONENTS", len(components)), ("PINS", len(ports)), ("NETS", len(nets))):
        if name not in ended:
            fail(f"{path}: section {name} is missing or has no END (truncated file?)")
        if declared[name] != count:
            fail(f"{path}: {name} declares {declared[name]} entries but {count} were read")
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS line")
    return components, ports, nets


# Netlist view over the DEF's nets
class Netlist:
    def __init__(self, components, ports, nets, masters):
        self.components = components
        self.masters = masters
        self.ports = ports
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pin_net = {}
        for net, connections in nets.items():
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = net
                if instance == "PIN":
                    if ports.get(pin) == "OUTPUT":
                        self.loads[net].append((instance, pin))
                    else:
                        self.driver[net] = (instance, pin)
                    continue
                direction = self.direction(instance, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                elif direction == "INPUT":
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.components[instance]

    def direction(self, instance, pin):
        master = self.masters[self.components[instance]]
        if pin not in master["pins"]:
            fail(f"pin {pin} of {unescape(instance)} is not in the LEF of {self.components[instance]}")
        return master["pins"][pin]

    def pins(self, instance, direction):
        master = self.masters[self.components[instance]]
        return [pin for pin, kind in master["pins"].items()
                if kind == direction and (instance, pin) in self.pin_net]


def is_buffer(master):
    return master.startswith(("BUF", "HB", "CKBUF"))


def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


def is_flop(master):
    return master.startswith(("DFF", "SDF"))


def is_latch(master):
    return master.startswith(("DLL", "DHL"))


def is_block(masters, master):
    return masters[master]["class"] == "BLOCK"


# Power by group
def power_figures(report, instances_path, limits_path, masters):
    figures = report.get("figures", {})
    keys = ["power_mw", "macro_power_mw", "sequential_power_mw", "clock_power_mw",
            "combinational_power_mw", "leakage_power_mw", "internal_power_mw", "switching_power_mw"]
    missing = [key for key in keys if key not in figures]
    if missing:
        fail(f"report.json has no figure {', '.join(missing)}")

    scenario = None
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        if item.get("name") == "total":
            match = re.search(r"on the run test=(\S+), mode (\S+), corner (\S+)", item.get("text", ""))
            if not match:
                fail(f"report.json: unparsed power total: {item.get('text')}")
            scenario = {"test": match.group(1), "mode": match.group(2), "corner": match.group(3)}
    if scenario is None:
        fail("report.json: the power check has no total item")

    with open(need_file(limits_path), "rb") as handle:
        fixed_per_macro = tomllib.load(handle).get("power", {}).get("macro_mw")
    if not fixed_per_macro:
        fail(f"{limits_path}: no [power.macro_mw] table")

    macros = collections.OrderedDict()
    with open(need_file(instances_path), newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail(f"{instances_path}: header {header}, expected {expected}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(expected):
                fail(f"{instances_path}:{number}: {len(row)} columns")
            cell = row[1]
            if cell not in masters:
                fail(f"{instances_path}:{number}: cell {cell} is in no LEF")
            if not is_block(masters, cell):
                continue
            if cell not in fixed_per_macro:
                fail(f"{instances_path}:{number}: macro {cell} has no figure in [power.macro_mw]")
            try:
                values = [float(value) * 1e3 for value in row[2:]]
            except ValueError:
                fail(f"{instances_path}:{number}: unparsed power values")
            group = macros.setdefault(cell, {"count": 0, "fixed_mw_each": float(fixed_per_macro[cell]),
                                             "internal_mw": 0.0, "switching_mw": 0.0,
                                             "leakage_mw": 0.0, "views_mw": 0.0})
            group["count"] += 1
            group["internal_mw"] += values[0]
            group["switching_mw"] += values[1]
            group["leakage_mw"] += values[2]
            group["views_mw"] += values[3]
    if not macros:
        fail(f"{instances_path}: no macro rows")

    views = sum(group["views_mw"] for group in macros.values())
    fixed = sum(group["count"] * group["fixed_mw_each"] for group in macros.values())
    # The split below assumes the sign-off figure is the views' power plus the
    # locked per-macro figure. Stop if that no longer adds up, because the
    # table would then mislead.
    if abs(views + fixed - figures["macro_power_mw"]) > 0.01:
        fail(f"macro_power_mw {figures['macro_power_mw']:.3f} is not the views' {views:.3f} "
             f"plus the fixed {fixed:.3f} mW")

    macro_leakage = sum(group["leakage_mw"] for group in macros.values())
    return {
        "scenario": scenario,
        "macros_views_mw": views,
        "macros_fixed_mw": fixed,
        "macros_mw": figures["macro_power_mw"],
        "sequential_mw": figures["sequential_power_mw"],
        "clock_mw": figures["clock_power_mw"],
        "combinational_mw": figures["combinational_power_mw"],
        "leakage_mw": figures["leakage_power_mw"],
        "leakage_macros_mw": macro_leakage,
        "leakage_standard_cells_mw": figures["leakage_power_mw"] - macro_leakage,
        "internal_mw": figures["internal_power_mw"],
        "switching_mw": figures["switching_power_mw"],
        "total_mw": figures["power_mw"],
        "macros_by_cell": macros,
    }


# Standard-cell area by origin
def origin_of(instance, master):
    if instance.startswith("spare_"):
        return "spare"
    if master.startswith("ICG"):
        return "clock_gate"
    if master.startswith("TIE"):
        return "tie"
    for pattern, origin in NAME_ORIGINS:
        if pattern.match(instance):
            return origin
    if instance.startswith("_") or "." in instance:
        return "synthesized"
    return "other"


def area_figures(netlist, masters, report):
    counts = collections.Counter()
    areas = collections.Counter()
    excluded = collections.Counter()
    excluded_area = collections.Counter()
    other_names = collections.Counter()
    blocks = 0
    block_area = 0.0
    for instance, master in netlist.components.items():
        if master not in masters:
            fail(f"{unescape(instance)}: master {master} is in no LEF")
        width, height = masters[master]["size"]
        area = width * height
        if is_block(masters, master):
            blocks += 1
            block_area += area
            continue
        kind = EXCLUDED_MASTERS.search(master)
        if kind:
            excluded[kind.group(1).lower()] += 1
            excluded_area[kind.group(1).lower()] += area
            continue
        origin = origin_of(instance, master)
        counts[origin] += 1
        areas[origin] += area
        if origin == "other":
            other_names[re.sub(r"[\d_]+$", "", unescape(instance))] += 1

    total = sum(areas.values())
    signoff = report["figures"].get("cell_area_um2")
    if signoff is None:
        fail("report.json has no figure cell_area_um2")
    return {
        "by_origin": {origin: {"label": label, "count": counts[origin], "area_um2": areas[origin]}
                      for origin, label in AREA_ORIGINS},
        "other_names": dict(other_names.most_common()),
        "standard_cells": sum(counts.values()),
        "standard_cell_area_um2": total,
        "signoff_cell_area_um2": signoff,
        "difference_um2": total - signoff,
        "excluded": {kind: {"count": excluded[kind], "area_um2": excluded_area[kind]}
                     for kind in ("filler", "decap", "tapcell")},
        "macros": {"count": blocks, "area_um2": block_area},
    }


# Hold cells by the endpoints they feed
def endpoint_kind(netlist, instance, pin):
    if instance == "PIN":
        return "scan output port" if pin.startswith("scan_out") else "output port"
    master = netlist.master(instance)
    if is_block(netlist.masters, master):
        return "macro"
    if is_flop(master):
        return {"SI": "scan input", "D": "data", "SE": "scan enable"}.get(pin, "flop " + pin)
    if is_latch(master):
        if instance.startswith("scan_lockup_") and pin == "D":
            return "lockup latch"
        return "latch " + pin
    return "logic"


def hold_figures(netlist, layout_dir):
    hold_cells = sorted(name for name in netlist.components if re.match(r"hold\d+$", name))
    reach = {}

    # Only buffers and delay cells are followed, so a hold cell in front of a
    # gate counts as functional even where the gate feeds a scan input.
    def kinds_of(net, seen):
        if net in reach:
            return reach[net]
        if net in seen:
            return set()
        seen.add(net)
        kinds = set()
        for instance, pin in netlist.loads.get(net, []):
            if instance != "PIN" and is_buffer(netlist.master(instance)):
                for output in netlist.pins(instance, "OUTPUT"):
                    kinds |= kinds_of(netlist.pin_net[(instance, output)], seen)
            else:
                kinds.add(endpoint_kind(netlist, instance, pin))
        reach[net] = kinds
        return kinds

    mode_of = {}
    endpoints = collections.Counter()
    for cell in hold_cells:
        outputs = netlist.pins(cell, "OUTPUT")
        if len(outputs) != 1:
            fail(f"hold cell {cell} has {len(outputs)} connected outputs")
        kinds = kinds_of(netlist.pin_net[(cell, outputs[0])], set())
        if not kinds:
            fail(f"hold cell {cell} reaches no endpoint")
        for kind in kinds:
            endpoints[kind] += 1
        shift = kinds & SHIFT_ENDPOINTS
        if shift and shift == kinds:
            mode_of[cell] = "shift"
        elif shift:
            mode_of[cell] = "both"
        else:
            mode_of[cell] = "functional"

    # Passes from the flow's own lists, where it wrote them
    pass_of = {}
    listed = collections.Counter()
    lists = sorted(glob.glob(os.path.join(layout_dir, "hold_cells_*.tsv")))
    for path in lists:
        stage = re.match(r"hold_cells_(.+)\.tsv$", os.path.basename(path)).group(1)
        with open(path, newline="") as handle:
            for number, row in enumerate(csv.reader(handle, delimiter="\t"), 1):
                if number == 1 and row == ["pass", "instance"]:
                    continue
                if len(row) != 2 or not row[0] or not row[1]:
                    fail(f"{path}:{number}: expected the columns pass and instance")
                label = f"{stage}/{row[0]}"
                listed[label] += 1
                pass_of[row[1]] = label

    by_pass = {label: {"listed": count, "in_layout": 0, "shift": 0, "functional": 0, "both": 0}
               for label, count in listed.items()}
    for cell in hold_cells:
        label = pass_of.get(unescape(cell), PASS_COLUMN_MISSING)
        row = by_pass.setdefault(label, {"listed": 0, "in_layout": 0, "shift": 0, "functional": 0, "both": 0})
        row["in_layout"] += 1
        row[mode_of[cell]] += 1

    # Passes as the layout logs count them
    log_passes = []
    for name in LAYOUT_LOGS:
        path = need_file(os.path.join(layout_dir, name))
        with open(path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                if "RSZ-0032" not in line:
                    continue
                match = HOLD_LOG_LINE.search(line)
                if not match:
                    fail(f"{path}:{number}: unparsed hold repair line: {line.strip()}")
                stage = name[:-len(".log")]
                index = sum(1 for entry in log_passes if entry["stage"] == stage) + 1
                log_passes.append({"stage": stage, "pass": index, "inserted": int(match.group(1))})

    modes = collections.Counter(mode_of.values())
    return {
        "count": len(hold_cells),
        "by_mode": {mode: modes[mode] for mode in ("shift", "functional", "both")},
        "endpoints": dict(endpoints.most_common()),
        "pass_lists": [os.path.basename(path) for path in lists],
        "by_pass": by_pass,
        "log_passes": log_passes,
        "log_inserted": sum(entry["inserted"] for entry in log_passes),
    }


# Clock gating of the flops
def gating_figures(netlist):
    root_memo = {}

    def clock_ports_behind(net, depth=0):
        if depth > 64:
            fail(f"clock trace from {unescape(net)} runs past 64 cells")
        driver = netlist.driver.get(net)
        if driver is None:
            return set()
        instance, _ = driver
        if instance == "PIN":
            return {driver[1]}
        ports = set()
        for pin in netlist.pins(instance, "INPUT"):
            ports |= clock_ports_behind(netlist.pin_net[(instance, pin)], depth + 1)
        return ports

    def trace(net):
        if net in root_memo:
            return root_memo[net]
        gate = None
        current = net
        for _ in range(64):
            driver = netlist.driver.get(current)
            if driver is None:
                result = (None, "undriven " + unescape(current))
                break
            instance, pin = driver
            if instance == "PIN":
                result = (gate, pin)
                break
            master = netlist.master(instance)
            if master.startswith("ICG"):
                gate = gate or instance
                current = netlist.pin_net[(instance, "CLK")]
                continue
            if is_buffer(master) or is_inverter(master):
                inputs = netlist.pins(instance, "INPUT")
                current = netlist.pin_net[(instance, inputs[0])]
                continue
            # The root is a clock mux: its functional clock names the domain.
            ports = {port for port in clock_ports_behind(current) if port.endswith("_clk")}
            functional = sorted(ports - {"scan_clk"})
            result = (gate, functional[0] if len(functional) == 1 else "mux " + unescape(instance))
            break
        else:
            fail(f"clock trace from {unescape(net)} runs past 64 cells")
        root_memo[net] = result
        return result

    domains = collections.OrderedDict()
    gated = 0
    flops = 0
    for instance, master in sorted(netlist.components.items()):
        if not is_flop(master):
            continue
        net = netlist.pin_net.get((instance, "CLK"))
        if net is None:
            fail(f"flop {unescape(instance)} has no clock net")
        gate, domain = trace(net)
        row = domains.setdefault(domain, {"flops": 0, "gated": 0})
        row["flops"] += 1
        flops += 1
        if gate is not None:
            row["gated"] += 1
            gated += 1
    return {"flops": flops, "gated": gated, "share": gated / flops if flops else None,
            "by_domain": dict(sorted(domains.items()))}


# Clock tree report summary
def clock_figures(path):
    rows = collections.OrderedDict()
    verdict = None
    header = None
    with open(need_file(path)) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:1] == ["clock"] and "earliest" in words:
                header = words
                continue
            if header is not None and words and words[0].endswith("_clk"):
                if len(words) != len(header):
                    fail(f"{path}:{number}: unparsed clock line: {line.strip()}")
                try:
                    rows[words[0]] = {"flops": int(words[1]), "earliest_ps": float(words[5]),
                                      "latest_ps": float(words[6]), "skew_ps": float(words[7]),
                                      "insertion_limit_ps": float(words[8]), "skew_limit_ps": float(words[9]),
                                      "result": words[10]}
                except ValueError:
                    fail(f"{path}:{number}: unparsed clock line: {line.strip()}")
                continue
            if line.startswith("CLOCK TREE REPORT"):
                verdict = line.strip()
    if header is None or not rows:
        fail(f"{path}: no clock table")
    if header != ["clock", "flops", "latches", "gates", "srams", "earliest", "latest", "skew", "limit",
                  "skew", "result"]:
        fail(f"{path}: clock table header changed: {' '.join(header)}")
    if verdict is None:
        fail(f"{path}: no CLOCK TREE REPORT line (report cut short?)")
    lanes = {name: row for name, row in rows.items() if re.match(r"rx\d+_clk$", name)}
    latest_lane = max(lanes, key=lambda name: lanes[name]["latest_ps"]) if lanes else None
    return {
        "verdict": verdict,
        "clocks": rows,
        "rx_latest": None if latest_lane is None else {
            "clock": latest_lane, "latest_ps": lanes[latest_lane]["latest_ps"],
            "limit_ps": lanes[latest_lane]["insertion_limit_ps"],
            "margin_ps": lanes[latest_lane]["insertion_limit_ps"] - lanes[latest_lane]["latest_ps"]},
    }


# Tables
def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return "\n".join(lines) + "\n"


def number(value, digits):
    return "" if value is None else f"{value:,.{digits}f}"


def change(before, after, digits):
    if before is None or after is None:
        return ""
    return f"{after - before:+,.{digits}f}"


def comparison(title, rows, before, after, digits, unit):
    label_before = before["label"] if before else None
    header = ["Figure", f"{after['label']} ({unit})"]
    if before:
        header = ["Figure", f"{label_before} ({unit})", f"{after['label']} ({unit})", "Change"]
    table = []
    for label, getter in rows:
        value = getter(after)
        if before:
            old = getter(before)
            table.append([label, number(old, digits), number(value, digits), change(old, value, digits)])
        else:
            table.append([label, number(value, digits)])
    return list_table(title, header, table)


def side_by_side(title, first, keys, before, after, show, show_change, what):
    header = [first, after["label"]]
    if before:
        header = [first, before["label"], after["label"], f"Change of {what}"]
    table = []
    for label, key in keys:
        row = [label, show(after, key) or ""]
        if before:
            row = [label, show(before, key) or "", show(after, key) or "", show_change(key) or ""]
        table.append(row)
    return list_table(title, header, table)


def lookup(*keys):
    def getter(figures):
        value = figures
        for key in keys:
            if not isinstance(value, dict) or key not in value:
                return None
            value = value[key]
        return value
    return getter


def rst_tables(figures, baseline):
    power = [("macros, SRAM views", lookup("power", "macros_views_mw")),
             ("macros, fixed per macro", lookup("power", "macros_fixed_mw")),
             ("macros, total", lookup("power", "macros_mw")),
             ("sequential", lookup("power", "sequential_mw")),
             ("clock", lookup("power", "clock_mw")),
             ("combinational", lookup("power", "combinational_mw")),
             ("leakage (within the groups above)", lookup("power", "leakage_mw")),
             ("internal", lookup("power", "internal_mw")),
             ("switching", lookup("power", "switching_mw")),
             ("total", lookup("power", "total_mw"))]
    scenario = figures["power"]["scenario"]
    out = []
    if baseline and baseline["power"]["scenario"] != scenario:
        out.append(f"Note that the power of {baseline['label']} comes from another run "
                   f"({baseline['power']['scenario']}).\n")
    out += [comparison(f"Power, {scenario['test']} at {scenario['corner']}, {scenario['mode']}",
                      power, baseline, figures, 2, "mW")]

    header = ["Origin", f"{figures['label']} (cells)", f"{figures['label']} (um2)"]
    if baseline:
        header = ["Origin", f"{baseline['label']} (cells)", f"{baseline['label']} (um2)",
                  f"{figures['label']} (cells)", f"{figures['label']} (um2)", "Change (um2)"]
    rows = [(label, lookup("area", "by_origin", origin, "count"), lookup("area", "by_origin", origin, "area_um2"))
            for origin, label in AREA_ORIGINS]
    rows.append(("standard cells, total", lookup("area", "standard_cells"), lookup("area", "standard_cell_area_um2")))
    rows.append(("sign-off cell_area_um2", lambda data: None, lookup("area", "signoff_cell_area_um2")))
    table = []
    for label, count, area in rows:
        cells = [number(count(figures), 0), number(area(figures), 1)]
        if baseline:
            cells = [number(count(baseline), 0), number(area(baseline), 1)] + cells + [
                change(area(baseline), area(figures), 1)]
        table.append([label] + cells)
    out.append(list_table("Standard-cell area by origin, fillers, taps and decaps left out", header, table))

    hold = [(f"{mode} mode" if mode != "both" else "both modes", lookup("hold", "by_mode", mode))
            for mode in ("shift", "functional", "both")]
    hold.append(("hold cells in the layout", lookup("hold", "count")))
    hold.append(("inserted, as the layout logs count", lookup("hold", "log_inserted")))
    out.append(comparison("Hold cells by mode", hold, baseline, figures, 0, "cells"))

    passes = [(f"{entry['stage']} pass {entry['pass']}",
               lambda data, stage=entry["stage"], index=entry["pass"]: next(
                   (item["inserted"] for item in data["hold"]["log_passes"]
                    if item["stage"] == stage and item["pass"] == index), None))
              for entry in _union_passes(figures, baseline)]
    out.append(comparison("Hold repair passes in the layout logs", passes, baseline, figures, 0, "cells"))

    recorded = []
    for label in _union_keys(figures, baseline, ("hold", "by_pass")):
        for mode in ("shift", "functional", "both"):
            recorded.append((f"{label}, {mode}", lookup("hold", "by_pass", label, mode)))
    out.append(comparison("Hold cells by the flow's pass lists", recorded, baseline, figures, 0, "cells"))

    def gated(data, domain=None):
        row = lookup("gating")(data) if domain is None else lookup("gating", "by_domain", domain)(data)
        if not row or not row["flops"]:
            return None
        return f"{row['gated']:,} of {row['flops']:,} ({100.0 * row['gated'] / row['flops']:.1f}%)"

    def gated_change(domain=None):
        def getter(data):
            row = lookup("gating")(data) if domain is None else lookup("gating", "by_domain", domain)(data)
            return None if not row else row["gated"]
        return change(getter(baseline), getter(figures), 0) if baseline else None

    domains = [(domain, domain) for domain in _union_keys(figures, baseline, ("gating", "by_domain"))]
    out.append(side_by_side("Flops behind a clock gate", "Domain", domains + [("all flops", None)],
                            baseline, figures, gated, gated_change, "gated flops"))

    def tree(data, clock):
        row = lookup("clocks", "clocks", clock)(data)
        if not row:
            return None
        return f"{row['earliest_ps']:.1f} to {row['latest_ps']:.1f}, skew {row['skew_ps']:.1f}"

    def tree_change(clock):
        if not baseline:
            return None
        latest = change(lookup("clocks", "clocks", clock, "latest_ps")(baseline),
                        lookup("clocks", "clocks", clock, "latest_ps")(figures), 1)
        skew = change(lookup("clocks", "clocks", clock, "skew_ps")(baseline),
                      lookup("clocks", "clocks", clock, "skew_ps")(figures), 1)
        return f"latest {latest}, skew {skew}" if latest and skew else ""

    clocks = [(clock, clock) for clock in _union_keys(figures, baseline, ("clocks", "clocks"))]
    out.append(side_by_side("Clock trees at SS, func (ps)", "Clock", clocks, baseline, figures, tree,
                            tree_change, "latest and skew"))
    margin = [("latest rx register", lookup("clocks", "rx_latest", "latest_ps")),
              ("margin to the rx insertion limit", lookup("clocks", "rx_latest", "margin_ps"))]
    out.append(comparison("Receive lanes at SS, func", margin, baseline, figures, 1, "ps"))
    return "\n".join(out)


def _union_keys(figures, baseline, path):
    keys = list(lookup(*path)(baseline) or {}) if baseline else []
    for key in lookup(*path)(figures) or {}:
        if key not in keys:
            keys.append(key)
    return keys


def _union_passes(figures, baseline):
    seen = []
    for data in ([baseline] if baseline else []) + [figures]:
        for entry in data["hold"]["log_passes"]:
            key = {"stage": entry["stage"], "pass": entry["pass"]}
            if key not in seen:
                seen.append(key)
    return seen


# Command line
def portable_command(arguments, build):
    words = ["python3", "tools/release_figures.py"]
    for word in arguments:
        if os.path.exists(word) or os.path.isabs(word):
            path = os.path.abspath(word)
            if path == build:
                word = "BUILD"
            elif path.startswith(build + os.sep):
                word = "BUILD/" + os.path.relpath(path, build)
            elif path.startswith(REPOSITORY + os.sep):
                word = os.path.relpath(path, REPOSITORY)
            else:
                word = os.path.basename(path)
        words.append(word)
    return shlex.join(words)


def main():
    parser = argparse.ArgumentParser(description="Release figures of one link_tracker build")
    parser.add_argument("--build", required=True, help="build folder (layout/, reports/, signoff/)")
    parser.add_argument("--signoff", help="sign-off run folder, by default BUILD/signoff/link_tracker")
    parser.add_argument("--baseline", help="figures of the release to compare against (JSON)")
    parser.add_argument("--out", help="JSON file to write")
    parser.add_argument("--rst", action="store_true", help="print the tables as reStructuredText")
    parser.add_argument("--label", default="this run", help="name of this build in the tables")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"),
                        help="ASAP7 platform folder of the kit")
    parser.add_argument("--limits", default=os.path.join(REPOSITORY, "signoff", "link_tracker.limits.toml"),
                        help="locked limits with [power.macro_mw]")
    arguments = parser.parse_args()
    if not arguments.out and not arguments.rst:
        parser.error("give --out, --rst or both")

    build = os.path.abspath(arguments.build)
    signoff = os.path.abspath(arguments.signoff or os.path.join(build, "signoff", "link_tracker"))
    if not os.path.isdir(build):
        fail(f"missing build folder: {arguments.build}")

    def relative(path):
        return os.path.relpath(path, build)

    def_path = need_file(os.path.join(build, "layout", "final.def"))
    report_path = need_file(os.path.join(signoff, "report.json"))
    instances_path = need_file(os.path.join(signoff, "power", "instances.tsv"))
    clock_path = need_file(os.path.join(build, "reports", "clock_tree_SS_func.rpt"))

    with open(report_path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            fail(f"{report_path}: {error}")

    masters = {}
    for name in CELL_LEFS:
        read_lef(os.path.join(arguments.platform, "lef", name), masters)
    components, ports, nets = read_def(def_path)
    lefs = list(CELL_LEFS)
    for master in sorted(set(components.values()) - set(masters)):
        path = os.path.join(arguments.platform, "lef", master + ".lef")
        if os.path.isfile(path):
            read_lef(path, masters)
            lefs.append(os.path.basename(path))
    unknown = sorted(set(components.values()) - set(masters))
    if unknown:
        fail(f"cells in no LEF of the kit: {', '.join(unknown)}")
    netlist = Netlist(components, ports, nets, masters)

    # The report and the DEF must describe the same layout.
    def_hash = sha256(def_path)
    signed_hash = report.get("inputs", {}).get("build/layout/final.def")
    if signed_hash is None:
        fail(f"{report_path}: lists no hash of build/layout/final.def")
    if signed_hash != def_hash:
        fail(f"{relative(def_path)} is not the layout that {relative(report_path)} signed off")

    figures = {
        "label": arguments.label,
        "generated_by": portable_command(sys.argv[1:], build),
        "paths": "relative to BUILD, the folder given to --build",
        "signoff": {"verdict": report.get("verdict"), "version": report.get("version"),
                    "release": report.get("release")},
        "inputs": {relative(path): sha256(path) for path in (report_path, instances_path, clock_path)},
        "kit_lefs": lefs,
        "power": power_figures(report, instances_path, arguments.limits, masters),
        "area": area_figures(netlist, masters, report),
        "hold": hold_figures(netlist, os.path.join(build, "layout")),
        "gating": gating_figures(netlist),
        "clocks": clock_figures(clock_path),
    }
    figures["inputs"][relative(def_path)] = def_hash
    for name in LAYOUT_LOGS:
        path = os.path.join(build, "layout", name)
        figures["inputs"][relative(path)] = sha256(path)

    baseline = None
    if arguments.baseline:
        with open(need_file(arguments.baseline)) as handle:
            baseline = json.load(handle)

    if arguments.out:
        with open(arguments.out, "w") as handle:
            json.dump(figures, handle, indent=2, sort_keys=False)
            handle.write("\n")
    if arguments.rst:
        print(rst_tables(figures, baseline))


if __name__ == "__main__":
    try:
        main()
    except FigureError as error:
        print(f"release_figures: {error}", file=sys.stderr)
        sys.exit(1)
