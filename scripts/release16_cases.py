#!/usr/bin/env python3
"""Worked figures of the release 1.6 review, measured on release 1.5's finished layouts.

Reads, from a build folder of release 1.5: link_tracker's placed and final DEFs
(layout/), link_tracker_south's (south/layout/), the sign-off timing tables of
link_tracker_eco and link_tracker_south at SS, their clock tree reports at SS,
the floorplan logs, and the SRAM clock paths that scripts/release16_sram_taps.tcl
prints for the final netlists of link_tracker_eco, release 1.3's link_tracker
and the derivative. Prints the figures of cases (a), (c), (d) and (e) in
*Design review of link_tracker*, section Release 1.6 review. Distances are x
plus y. Stops with a message and a non-zero exit on a missing or unreadable
input.
"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from south_cases import (REACH, ROW, SRAMS, apart, box_of, centre, cell_area, inside,  # noqa: E402
                         read_def as read_def_file, read_sizes, to_box)

SITE = 0.054
GROUP_BOX = (4.32, 5 * ROW)
PITCH = {"M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = {"M2", "M4", "M6", "M8"}
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ASYNC")
NOT_PLACED = ("TAPCELL", "FILLER", "DECAP")
UTILIZATION_TOLERANCE = 0.5


def fail(message):
    raise SystemExit(f"release16_cases: {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    return path


DESIGNS = {}


def read_def(path):
    if path not in DESIGNS:
        DESIGNS[path] = read_def_file(path)
    return DESIGNS[path]


def kind_of(master):
    if master.startswith(SEQUENTIAL):
        return "register"
    if master.startswith("ICG"):
        return "gate cell"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith("INV"):
        return "inverter"
    if master.startswith("TIE"):
        return "tie"
    return "gate"


# Case (a): the value registers' paths at SS in sign-off
def case_timing(tables):
    print("(a) value paths at SS, sign-off setup and hold slack (ps)")
    groups = [
        ("decoder credits_value", r"u_flit_decoder\.credits_value\["),
        ("decoder order_value", r"u_flit_decoder\.order_value\["),
        ("decoder limit_value", r"u_flit_decoder\.limit_value\["),
        ("decoder write flags", r"u_flit_decoder\.(order|limit|credits|id_limit)_write\b"),
        ("config data_credits", r"u_config_registers\.data_credits\["),
        ("config id_limit", r"u_config_registers\.id_limit\["),
        ("table limit_hold_q", r"u_transaction_table\.limit_hold_q"),
    ]
    for label, path in tables:
        slacks = collections.defaultdict(lambda: {"setup": [], "hold": []})
        with open(need(path)) as handle:
            for line in handle:
                if not line.startswith("slack\t"):
                    continue
                words = line.rstrip("\n").split("\t")
                if len(words) < 6:
                    fail(f"{path}: short slack line")
                check, value, endpoint = words[2], float(words[4]) * 1000, words[5]
                for group, pattern in groups:
                    if re.search(pattern, endpoint):
                        slacks[group][check].append((value, endpoint))
        if not slacks:
            fail(f"{path}: no value register endpoints")
        print(f"  {label}")
        for group, _ in groups:
            if group not in slacks:
                print("    %-24s not in this netlist" % group)
                continue
            setup = sorted(slacks[group]["setup"])
            hold = sorted(slacks[group]["hold"])
            print("    %-24s %2d endpoints, setup %s, hold %s" % (
                group, max(len(setup), len(hold)),
                "%+.1f to %+.1f" % (setup[0][0], setup[-1][0]) if setup else "none",
                "%+.1f to %+.1f" % (hold[0][0], hold[-1][0]) if hold else "none"))


# Nets of a final DEF: connections, use and wires
def read_nets(path, wanted_layers):
    nets = {}
    statement = []
    in_nets = False
    with open(need(path)) as handle:
        for line in handle:
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            name = re.match(r"\s*-\s+(\S+)", text)
            if not name:
                continue
            use = re.search(r"\+ USE (\S+)", text)
            head = text.split("+ ROUTED")[0]
            pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            wires = []
            for layer, x0, y0, rest in re.findall(
                    r"(?:ROUTED|NEW)\s+(M\d)\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s*(\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\))?",
                    text):
                if layer not in wanted_layers or not rest:
                    continue
                second = re.findall(r"[-\d*]+", rest)
                x1 = x0 if second[0] == "*" else second[0]
                y1 = y0 if second[1] == "*" else second[1]
                wires.append((layer, int(x0), int(y0), int(x1), int(y1)))
            nets[name.group(1).replace("\\", "")] = (use.group(1) if use else "SIGNAL", pins, wires)
    if not nets:
        fail(f"{path}: no nets")
    return nets


# Spare reach and groups in the channels and strips
def case_channels(label, placed_path, final_path, sizes, floorplan_log):
    print(f"(c) channels and strips of {label}")
    with open(need(floorplan_log)) as handle:
        outline = re.search(r"netlist and spares ([\d.]+) um2, die ([\d.]+) x ([\d.]+) um, core ([\d.]+) x ([\d.]+) um "
                            r"\((\d+) rows\), utilization ([\d.]+)%", handle.read())
    if not outline:
        fail(f"{floorplan_log}: no outline line")
    used = float(outline.group(1))
    core_area = float(outline.group(4)) * float(outline.group(5))
    print("  floorplan: netlist and plan spares %.1f um2 in a core of %.1f um2, %.2f%%"
          % (used, core_area, 100 * used / core_area))
    needed_total = 0
    planned_total = 0
    for stage, path in (("placed", placed_path), ("final", final_path)):
        design = read_def(need(path))
        groups = collections.defaultdict(list)
        for name in design["components"]:
            found = re.match(r"spare_((c|t|l)\d+)_", name)
            if found:
                groups[found.group(1)].append(name)
        if not groups:
            fail(f"{path}: no spare cells")
        boxes = {}
        for group, members in groups.items():
            member_boxes = [box_of(design, sizes, name) for name in members]
            boxes[group] = [min(b[0] for b in member_boxes), min(b[1] for b in member_boxes),
                            max(b[2] for b in member_boxes), max(b[3] for b in member_boxes)]
        group_area = sum(cell_area(design, sizes, name) for members in groups.values() for name in members)
        core_groups = [group for group in groups if group[0] in "ct"]
        if stage == "placed":
            print("  %d groups placed, %.1f um2, %.2f um2 a group on average"
                  % (len(groups), group_area, group_area / len(groups)))
            per_group = group_area / len(groups)
        print(f"  {stage} layout ({os.path.basename(path)})")
        cells = []
        for name, (master, x, y, orient, status) in design["components"].items():
            if name.startswith("spare_") or master in SRAMS or master.startswith(NOT_PLACED):
                continue
            box = box_of(design, sizes, name)
            cells.append((name, master, centre(box), (box[2] - box[0]) * (box[3] - box[1])))
        holding = 0
        beyond_outside = 0
        for index, blockage in enumerate(design["blockages"]):
            width, height = blockage[2] - blockage[0], blockage[3] - blockage[1]
            inner = [cell for cell in cells if inside(cell[2], blockage)]
            kinds = collections.Counter(kind_of(cell[1]) for cell in inner)
            area = sum(cell[3] for cell in inner)
            far = [cell for cell in inner
                   if min(to_box(cell[2], boxes[group]) for group in core_groups) > REACH]
            far_logic = [cell for cell in far if kind_of(cell[1]) in ("gate", "register")]
            farthest = max((min(to_box(cell[2], boxes[group]) for group in core_groups) for cell in inner),
                           default=0.0)
            logic = kinds["gate"] + kinds["register"]
            if logic:
                holding += 1
            line = ("  strip %d x %.2f to %.2f, y %.2f to %.2f (%.2f x %.2f um, %d rows, %d sites): %d cells, "
                    "%.1f um2, %.1f%% (%d buffers, %d inverters, %d ties, %d gates, %d registers); beyond %.0f um: "
                    "%d cells, %d of them logic, farthest %.1f um"
                    % (index, blockage[0], blockage[2], blockage[1], blockage[3], width, height,
                       round(height / ROW), round(width / SITE), len(inner), area, 100 * area / (width * height),
                       kinds["buffer"], kinds["inverter"], kinds["tie"], kinds["gate"], kinds["register"], REACH,
                       len(far), len(far_logic), farthest))
            print(line)
            if stage == "placed":
                free = []
                y = blockage[1] + 0.5
                while y < blockage[3]:
                    x = blockage[0] + 0.5
                    while x < blockage[2]:
                        if min(to_box((x, y), boxes[group]) for group in core_groups) > REACH:
                            free.append(("point", "", (x, y), 0.0))
                        x += 1.0
                    y += 1.0
                planned = cover(free, blockage, boxes, core_groups)
                print("          %d points of a 1 um grid beyond %.0f um; groups to reach every point: %d"
                      % (len(free), REACH, len(planned)))
                planned_total += len(planned)
            if stage == "final":
                needed = cover(far, blockage, boxes, core_groups)
                fits = width >= GROUP_BOX[0] and height >= GROUP_BOX[1]
                print("          a group of %.2f x %.2f um (%d sites, %d rows) %s; groups to bring every cell within "
                      "%.0f um: %d" % (GROUP_BOX[0], GROUP_BOX[1], round(GROUP_BOX[0] / SITE),
                                       round(GROUP_BOX[1] / ROW), "fits" if fits else "does not fit", REACH,
                                       len(needed)))
                needed_total += len(needed)
        for cell in cells:
            if any(inside(cell[2], blockage) for blockage in design["blockages"]):
                continue
            bands = [box for name, box in design["regions"].items() if name.startswith("lane_band")]
            if any(inside(cell[2], box) for box in bands):
                continue
            if min(to_box(cell[2], boxes[group]) for group in core_groups) > REACH:
                beyond_outside += 1
        print("  strips holding logic: %d of %d; core cells outside the strips beyond %.0f um of a core or "
              "transmit group: %d" % (holding, len(design["blockages"]), REACH, beyond_outside))
    print("  groups to reach the cells of the final layout: %d; to reach every point of the strips: %d"
          % (needed_total, planned_total))
    for count in sorted({needed_total, planned_total, 33, 103}):
        share = 100 * (used + count * per_group) / core_area
        print("  with %3d more groups of %.2f um2: %.2f%% (%s the %.1f-point tolerance of 53%%)"
              % (count, per_group, share, "within" if abs(share - 53) <= UTILIZATION_TOLERANCE else "outside",
                 UTILIZATION_TOLERANCE))
    headroom = (core_area * (53 + UTILIZATION_TOLERANCE) / 100 - used) / per_group
    print("  room up to 53.5%%: %.0f groups" % headroom)


def cover(far, blockage, boxes, core_groups):
    """Greedy choice of group boxes inside a strip until every far cell is within reach."""
    left = list(far)
    chosen = []
    candidates = []
    x = blockage[0]
    while x + GROUP_BOX[0] <= blockage[2] + 1e-6:
        y = blockage[1]
        while y + GROUP_BOX[1] <= blockage[3] + 1e-6:
            candidates.append([x, y, x + GROUP_BOX[0], y + GROUP_BOX[1]])
            y += 1.0
        x += 1.0
    while left:
        best = max(candidates, key=lambda box: sum(1 for cell in left if to_box(cell[2], box) <= REACH))
        covered = [cell for cell in left if to_box(cell[2], best) <= REACH]
        if not covered:
            fail("a far cell cannot be reached from inside its strip")
        chosen.append(best)
        left = [cell for cell in left if to_box(cell[2], best) > REACH]
    return chosen


# Case (d): clock trunks against the rx bands and the pin fields
def case_trunks(label, final_path, sizes, fabric_edge, pipe_edge):
    print(f"(d) clock trunks of {label}")
    design = read_def(need(final_path))
    layers = set(PITCH)
    nets = read_nets(final_path, layers | {"M2", "M3"})
    masters = {name: value[0] for name, value in design["components"].items()}
    die = design["die"]

    # clock nets, their drivers and whether they reach a sink
    drivers = {}
    clock_nets = {name: value for name, value in nets.items() if value[0] == "CLOCK"}
    for name, (_, pins, _) in clock_nets.items():
        for inst, pin in pins:
            if pin in ("Y", "GCLK"):
                drivers[name] = inst
    input_net = {}
    for name, (_, pins, _) in clock_nets.items():
        for inst, pin in pins:
            if pin in ("A", "CLK") and inst in masters:
                input_net[inst] = name

    def root_of(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = drivers.get(net)
            if driver is None or driver not in input_net:
                return net
            net = input_net[driver]
        return net

    def domain(sink_names):
        votes = collections.Counter()
        for inst in sink_names:
            lane = re.match(r"g_lane\[(\d)\]\.(u_lane_receiver|u_rx_reset_sync)", inst)
            if lane:
                votes[f"rx{lane.group(1)}"] += 1
            elif re.match(r"u_transmit_framer\.|u_tx_reset_sync\.|u_transmit_fifo\.(read_flit_q|rd_ptr|u_wr_ptr_sync|"
                          r"u_tx_handshake)", inst):
                votes["tx"] += 1
            else:
                votes["core"] += 1
        return votes.most_common(1)[0][0] if votes else "none"

    sinks_of_root = collections.defaultdict(list)
    trunk = {}
    for name, (_, pins, _) in clock_nets.items():
        loads = [(inst, pin) for inst, pin in pins if inst in masters and pin not in ("Y", "GCLK")]
        sink_loads = [inst for inst, pin in loads
                      if masters[inst].startswith(SEQUENTIAL) or masters[inst] in SRAMS]
        trunk[name] = not sink_loads
        sinks_of_root[root_of(name)].extend(sink_loads)
    root_domain = {root: domain(sinks) for root, sinks in sinks_of_root.items()}
    by_domain = collections.defaultdict(list)
    for name in clock_nets:
        by_domain[root_domain.get(root_of(name), "none")].append(name)

    # areas: the rx bands, and the pin fields as deep as the farthest port cell of 90% of their pins
    def edge_depth(pattern, edge):
        depths = []
        for name, (_, pins, _) in nets.items():
            pin_names = [pin for inst, pin in pins if inst == "PIN"]
            if not pin_names or not re.match(pattern, pin_names[0]):
                continue
            for inst, _ in pins:
                if inst == "PIN" or inst not in masters:
                    continue
                point = centre(box_of(design, sizes, inst))
                depths.append({"south": point[1], "north": die[3] - point[1], "west": point[0],
                               "east": die[2] - point[0]}[edge])
        if not depths:
            fail(f"no cells on the {edge} pins")
        depths.sort()
        return depths[(9 * len(depths)) // 10]

    def strip(edge, depth, low, high):
        return {"south": [low, 0, high, depth], "north": [low, die[3] - depth, high, die[3]],
                "west": [0, low, depth, high], "east": [die[2] - depth, low, die[2], high]}[edge]

    areas = []
    bands = sorted(box for name, box in design["regions"].items() if name.startswith("lane_band"))
    band_box = [min(b[0] for b in bands), min(b[1] for b in bands), max(b[2] for b in bands),
                max(b[3] for b in bands)]
    areas.append(("rx bands", band_box))
    fabric_depth = edge_depth(r"fab_", fabric_edge)
    span = (0, die[2]) if fabric_edge in ("north", "south") else (0, die[3])
    areas.append((f"fabric pin field ({fabric_edge}, {fabric_depth:.1f} um deep)",
                  strip(fabric_edge, fabric_depth, *span)))
    pipe_depth = edge_depth(r"pipe_", pipe_edge)
    span = (0, die[2]) if pipe_edge in ("north", "south") else (0, die[3])
    areas.append((f"PIPE pin field ({pipe_edge}, {pipe_depth:.1f} um deep)", strip(pipe_edge, pipe_depth, *span)))

    pin_layers = collections.Counter(layer for name, (layer, x, y) in design["pins"].items())
    print("  pins by layer: %s" % ", ".join(f"{layer} {count}" for layer, count in sorted(pin_layers.items())))

    # wires on the routing layers by track, for the neighbour test
    scale = design["dbu"]
    tracks = collections.defaultdict(list)
    for name, (_, _, wires) in nets.items():
        for layer, x0, y0, x1, y1 in wires:
            if layer not in PITCH:
                continue
            if layer in HORIZONTAL and y0 == y1 and x0 != x1:
                tracks[(layer, y0)].append((min(x0, x1), max(x0, x1), name))
            elif layer not in HORIZONTAL and x0 == x1 and y0 != y1:
                tracks[(layer, x0)].append((min(y0, y1), max(y0, y1), name))

    def clipped(layer, x0, y0, x1, y1, box):
        lo_x, hi_x = max(min(x0, x1) / scale, box[0]), min(max(x0, x1) / scale, box[2])
        lo_y, hi_y = max(min(y0, y1) / scale, box[1]), min(max(y0, y1) / scale, box[3])
        if lo_x > hi_x or lo_y > hi_y:
            return 0.0, False
        return max(hi_x - lo_x, hi_y - lo_y), True

    for clock in ("core", "tx"):
        names = by_domain.get(clock, [])
        trunks = [name for name in names if trunk[name]]
        print("  %s clock: %d nets, %d above the leaf level" % (clock, len(names), len(trunks)))
        by_layer = collections.Counter()
        segments = collections.Counter()
        close = collections.Counter()
        close_length = collections.Counter()
        for name in trunks:
            for layer, x0, y0, x1, y1 in nets[name][2]:
                length = (abs(x1 - x0) + abs(y1 - y0)) / scale
                by_layer[layer] += length
                segments[layer] += 1
                horizontal = y0 == y1
                if layer not in PITCH or horizontal != (layer in HORIZONTAL) or length == 0:
                    continue
                coordinate = y0 if horizontal else x0
                low, high = (min(x0, x1), max(x0, x1)) if horizontal else (min(y0, y1), max(y0, y1))
                step = round(PITCH[layer] * scale)
                overlap = 0
                for neighbour in (coordinate - step, coordinate + step):
                    for start, end, other in tracks.get((layer, neighbour), []):
                        if other != name and start < high and end > low:
                            overlap += min(end, high) - max(start, low)
                if overlap:
                    close[layer] += 1
                    close_length[layer] += overlap / scale
        print("    trunk wire by layer: %s" % ", ".join(
            "%s %.1f um in %d segments" % (layer, by_layer[layer], segments[layer]) for layer in sorted(by_layer)))
        print("    trunk segments with another net on a neighbouring track (closer than double spacing): %s" % (
            ", ".join("%s %d segments, %.1f um beside" % (layer, close[layer], close_length[layer])
                      for layer in sorted(close)) or "none"))
        for area_name, box in areas:
            inside_area = collections.Counter()
            inside_length = collections.Counter()
            for name in trunks:
                for layer, x0, y0, x1, y1 in nets[name][2]:
                    if layer not in PITCH:
                        continue
                    length, hit = clipped(layer, x0, y0, x1, y1, box)
                    if hit:
                        along = (y0 == y1) == (layer in HORIZONTAL)
                        key = (layer, "along" if along else "across")
                        inside_area[key] += 1
                        inside_length[key] += length
            print("    in %s x %.1f to %.1f, y %.1f to %.1f: %s" % (
                area_name, *box[0::2], *box[1::2], ", ".join(
                    "%s %s %d segments %.1f um" % (key[0], key[1], inside_area[key], inside_length[key])
                    for key in sorted(inside_area)) or "no trunk segment"))

    # free tracks in each area and layer: wire length over track length
    for area_name, box in areas:
        usage = []
        for layer in sorted(PITCH):
            horizontal = layer in HORIZONTAL
            across = (box[3] - box[1]) if horizontal else (box[2] - box[0])
            along = (box[2] - box[0]) if horizontal else (box[3] - box[1])
            count = int(across / PITCH[layer])
            wired = 0.0
            for name, (_, _, wires) in nets.items():
                for wire in wires:
                    if wire[0] != layer:
                        continue
                    length, hit = clipped(*wire, box)
                    if hit:
                        wired += length
            usage.append("%s %d tracks, %.0f%% used" % (layer, count, 100 * wired / (count * along)))
        print("  %s: %s" % (area_name, ", ".join(usage)))


# Case (e): the SRAM clock pins against the root
def read_taps(taps_path):
    with open(need(taps_path)) as handle:
        lines = handle.read().splitlines()
    if "SRAM TAPS DONE" not in lines:
        fail(f"{taps_path}: incomplete")
    pins = []
    for line in lines:
        if line.startswith("SRAMPIN "):
            _, pin, arrival = line.split()
            pins.append([pin, float(arrival), []])
        elif line.startswith("STAGE ") and pins:
            pins[-1][2].append(line.split()[1:])
    if len(pins) != 14:
        fail(f"{taps_path}: {len(pins)} SRAM clock pins")
    return pins


def case_taps(label, final_path, sizes, taps_path, report_path, base_path=None):
    print(f"(e) SRAM clock pins of {label}")
    design = read_def(need(final_path))
    with open(need(report_path)) as handle:
        report = handle.read()
    summary = re.search(r"^core_clk\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", report, re.M)
    detail = re.search(r"^core_clk: (.*)$", report, re.M)
    if not summary or not detail:
        fail(f"{report_path}: no core_clk line")
    print("  clock tree report: core_clk %s to %s ps, skew %s ps; %s" % (summary.group(5), summary.group(6),
                                                                       summary.group(7), detail.group(1)))
    pins = read_taps(taps_path)
    root = None
    for _, _, stages in pins:
        top = stages[-1][0]
        if top in design["components"]:
            root = centre(box_of(design, sizes, top))
    if root is None:
        fail("the core root is not in the DEF")
    print("  core root at (%.1f, %.1f)" % root)
    for pin, arrival, stages in sorted(pins, key=lambda item: -item[1]):
        sram = pin.rsplit("/", 1)[0]
        box = box_of(design, sizes, sram)
        orient = design["components"][sram][3]
        pin_x = box[2] if orient == "FN" else box[0]
        pin_point = (pin_x, (box[1] + box[3]) / 2)
        gate = stages[0]
        gate_point = centre(box_of(design, sizes, gate[0]))
        leaf = stages[1]
        leaf_point = centre(box_of(design, sizes, leaf[0]))
        gate_delay = float(gate[5]) - float(gate[3])
        wire_to_gate = float(gate[3]) - float(leaf[5])
        wire_to_pin = arrival - float(gate[5])
        print("  %-55s %6.1f ps: %d stages from the root; leaf %s out %.1f ps, fanout %s, %.1f um from the gate; "
              "gate in %.1f ps (+%.1f ps wire), gate delay %.1f ps, pin +%.1f ps wire; gate %.1f um and pin %.1f um "
              "from the root"
              % (pin.replace("u_transaction_core.", ""), arrival, len(stages), leaf[0], float(leaf[5]), leaf[7],
                 apart(leaf_point, gate_point), float(gate[3]), wire_to_gate, gate_delay, wire_to_pin,
                 apart(root, gate_point), apart(root, pin_point)))
    if base_path is None:
        return

    # the latest pin against the same pin of the base layout, stage by stage from the root
    base = {pin: (arrival, stages) for pin, arrival, stages in read_taps(base_path)}
    pin, arrival, stages = max(pins, key=lambda item: item[1])
    if pin not in base:
        fail(f"{base_path}: no {pin}")
    base_arrival, base_stages = base[pin]
    print("  %s against %s: %.1f ps against %.1f ps (%+.1f ps)" % (
        pin.replace("u_transaction_core.", ""), os.path.basename(base_path), arrival, base_arrival,
        arrival - base_arrival))
    previous = None
    for now, then in zip(reversed(stages), reversed(base_stages)):
        if now[0] != then[0]:
            fail(f"the path to {pin} differs from the base at {now[0]}")
        if len(now) >= 8:
            cell_now = float(now[5]) - float(now[3])
            cell_then = float(then[5]) - float(then[3])
            wire = ""
            if previous is not None:
                wire = ", wire before it %+.1f ps" % ((float(now[3]) - previous[0]) - (float(then[3]) - previous[1]))
            print("    %-40s cell %.1f ps (%+.1f)%s" % (now[0].replace("u_transaction_core.", ""), cell_now,
                                                   cell_now - cell_then, wire))
        previous = (float(now[-3]), float(then[-3]))
    print("    wire to the pin %+.1f ps" % ((arrival - previous[0]) - (base_arrival - previous[1])))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="build folder of release 1.5's closing run")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"), help="the kit's platform folder")
    parser.add_argument("--taps", required=True, nargs=3, metavar=("ECO", "RELEASE_1_3", "SOUTH"),
                        help="outputs of release16_sram_taps.tcl on the final netlists of link_tracker_eco, "
                             "release 1.3's link_tracker and the derivative")
    args = parser.parse_args()
    if not args.platform or not os.path.isdir(args.platform):
        fail("no platform folder (--platform or PLATFORM_DIR)")
    build = args.build
    sizes = read_sizes(args.platform)

    case_timing([
        ("link_tracker_eco (release 1.4 on release 1.3's layout)",
         os.path.join(build, "signoff/link_tracker_eco/timing/func/SS/sta.tsv")),
        ("link_tracker_south (release 1.5)", os.path.join(build, "signoff/link_tracker_south/timing/func/SS/sta.tsv")),
    ])
    case_channels("link_tracker (release 1.3 layout)", os.path.join(build, "layout/7_placed.def"),
                  os.path.join(build, "layout/final.def"), sizes, os.path.join(build, "layout/1_floorplan.log"))
    case_channels("link_tracker_south (release 1.5)", os.path.join(build, "south/layout/7_placed.def"),
                  os.path.join(build, "south/layout/final.def"), sizes,
                  os.path.join(build, "south/layout/1_floorplan.log"))
    case_trunks("link_tracker (release 1.3 layout)", os.path.join(build, "layout/final.def"), sizes, "east", "west")
    case_trunks("link_tracker_south (release 1.5)", os.path.join(build, "south/layout/final.def"), sizes,
                "north", "south")
    case_taps("link_tracker (release 1.4 ECO)", os.path.join(build, "layout/final.def"), sizes, args.taps[0],
              os.path.join(build, "eco/reports/clock_tree_SS_func.rpt"), args.taps[1])
    case_taps("link_tracker_south (release 1.5)", os.path.join(build, "south/layout/final.def"), sizes, args.taps[2],
              os.path.join(build, "south/reports/clock_tree_SS_func.rpt"))


if __name__ == "__main__":
    sys.exit(main())
