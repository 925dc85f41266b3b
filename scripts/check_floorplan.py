#!/usr/bin/env python3
"""Placed design and layout settings against the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
CHAINS = 32
CHAIN_LIMIT = 500
HALO_UM = 2.0
CHANNEL_UM = 10.0
SCAN_ENABLE_FANOUT = 64
RECEIVE_ORDER = ["pipe_rx%d_" % lane for lane in range(8)]

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def passed(message):
    print("ok   " + message)


def check(condition, message):
    (passed if condition else fail)(message)
    return condition


class Unreadable(Exception):
    pass


# LEF sizes and classes
def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "class": "", "pins": set()}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "PIN" and words[1] not in ("VDD", "VSS"):
                    masters[name]["pins"].add(words[1])
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    if not masters:
        raise Unreadable("no LEF macros read")
    return masters


# DEF sections
def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []
    if text:
        raise Unreadable("statement without an end: " + " ".join(text)[:80])


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [],
              "special_layers": set()}
    with open(path) as def_file:
        lines = def_file.read().splitlines()
    section = None
    body = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [float(words[i]) for i in (2, 3, 6, 7)]
            elif words[0] == "ROW":
                design["rows"].append(words)
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS"):
                section = words[0]
                body = []
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, body)
            section = None
            continue
        body.append(line)
    if section is not None:
        raise Unreadable("section %s has no end" % section)
    for key in ("dbu", "die"):
        if key not in design:
            raise Unreadable("no %s in %s" % (key, path))
    return design


def parse_section(design, section, body):
    if section == "SPECIALNETS":
        for line in body:
            for match in re.finditer(r"\b(?:ROUTED|NEW|FIXED)\s+(\S+)", line):
                design["special_layers"].add(match.group(1))
        return
    for words in statements(body):
        if words[0] != "-":
            raise Unreadable("%s: unexpected line %s" % (section, " ".join(words)[:80]))
        if section == "COMPONENTS":
            name, master = unescape(words[1]), words[2]
            place = None
            for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                if status in words:
                    i = words.index(status)
                    place = (float(words[i + 2]), float(words[i + 3]), words[i + 5])
            design["components"][name] = {"master": master, "place": place}
        elif section == "PINS":
            name = unescape(words[1])
            pin = {"layers": [], "place": None}
            for i, word in enumerate(words):
                if word == "LAYER":
                    pin["layers"].append(words[i + 1])
                elif word in ("PLACED", "FIXED", "COVER"):
                    pin["place"] = (float(words[i + 2]), float(words[i + 3]))
            design["pins"][name] = pin
        elif section == "NETS":
            name = unescape(words[1])
            terminals = []
            i = 2
            while i < len(words) and words[i] == "(":
                terminals.append((unescape(words[i + 1]), words[i + 2]))
                i += 4
            design["nets"][name] = terminals
        elif section == "BLOCKAGES":
            if "RECT" in words:
                i = words.index("RECT")
                design["blockages"].append({
                    "soft": "SOFT" in words,
                    "box": [float(words[i + 2]), float(words[i + 3]), float(words[i + 6]), float(words[i + 7])],
                })


# Flow settings
def read_settings(flow):
    settings = {}
    patterns = {
        "utilization": ("floorplan.tcl", r"^set utilization\s+(\S+)"),
        "aspect": ("floorplan.tcl", r"^set aspect\s+(\S+)"),
        "halo": ("macros.tcl", r"^set halo\s+(\S+)"),
        "channel": ("macros.tcl", r"^set channel\s+(\S+)"),
        "chain_count": ("scan_common.tcl", r"^set scan_chain_count\s+(\S+)"),
        "chain_limit": ("scan_common.tcl", r"^set scan_chain_limit\s+(\S+)"),
        "signal_layers": ("stage.tcl", r"set_routing_layers\s+-signal\s+(\S+)"),
        "grid_layers": ("pdn.tcl", r"add_pdn_stripe\s.*-layer\s+(M\d)"),
    }
    for key, (name, pattern) in patterns.items():
        with open(os.path.join(flow, name)) as script:
            found = re.findall(pattern, script.read(), re.MULTILINE)
        if not found:
            raise Unreadable("no %s setting in %s" % (key, name))
        settings[key] = found if key == "grid_layers" else found[0]
    return settings


def read_limits(path):
    limits = {}
    section = ""
    with open(path) as toml:
        for line in toml:
            line = line.split("#")[0].strip()
            if line.startswith("["):
                section = line.strip("[]")
            elif "=" in line and section == "routing":
                key, value = [part.strip() for part in line.split("=", 1)]
                limits[key] = value.strip('"')
    for key in ("top_layer", "top_supply_layer"):
        if key not in limits:
            raise Unreadable("no routing %s in %s" % (key, path))
    return limits


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise Unreadable("layer %s" % layer)
    return int(match.group(1))


# Checks
def check_outline(design, floorplan, masters, settings):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
    check(width > height and abs(width / height - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
          "outline %.2f x %.2f um is 3:2 with the long axis west to east" % (width, height))
    check(abs(float(settings["aspect"]) - ASPECT) < 1e-9, "floorplan aspect setting %s" % settings["aspect"])

    core = core_box(floorplan)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    cell_area = 0.0
    for component in floorplan["components"].values():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise Unreadable("no LEF size for %s" % component["master"])
        cell_area += master["size"][0] * master["size"][1]
    utilization = cell_area / core_area
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          "starting utilization %.1f%% (netlist %.0f um2 in a core of %.0f um2)"
          % (100 * utilization, cell_area, core_area))
    check(abs(float(settings["utilization"]) - UTILIZATION) < 1e-9,
          "floorplan utilization setting %s" % settings["utilization"])
    return core


def core_box(design):
    if not design["rows"]:
        raise Unreadable("no rows")
    xs, ys, tops, rights = [], [], [], []
    for row in design["rows"]:
        x, y, count, step = float(row[3]), float(row[4]), int(row[7]), float(row[11])
        xs.append(x)
        ys.append(y)
        rights.append(x + count * step)
        tops.append(y)
    row_height = min(b - a for a, b in zip(sorted(set(ys)), sorted(set(ys))[1:]))
    return [min(xs), min(ys), max(rights), max(tops) + row_height]


def macro_box(component, masters, dbu):
    x, y, orient = component["place"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x / dbu, y / dbu, x / dbu + width, y / dbu + height]


def check_macros(design, masters, core, settings):
    dbu = design["dbu"]
    core_um = [value / dbu for value in core]
    macros = {name: component for name, component in design["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")}
    replay = sorted(name for name, component in macros.items() if component["master"] == "fakeram_256x128")
    regfiles = [name for name, component in macros.items() if component["master"] == "fakeregfile_128x64"]
    check(len(replay) == 2 and len(regfiles) == 6 and len(macros) == 8,
          "8 SRAMs: %d fakeram_256x128, %d fakeregfile_128x64" % (len(replay), len(regfiles)))
    for name, component in sorted(macros.items()):
        if component["place"] is None:
            fail("%s is not placed" % name)
            return
        check(component["place"][2] in ("N", "FN"), "%s is unrotated (%s)" % (name, component["place"][2]))

    boxes = {name: macro_box(component, masters, dbu) for name, component in macros.items()}
    north = [name for name in regfiles if abs(boxes[name][3] - core_um[3]) < 0.1]
    south = [name for name in regfiles if abs(boxes[name][1] - core_um[1]) < 0.1]
    check(len(north) == 2 and len(south) == 4, "header pair on the north edge, staging SRAMs on the south edge")
    for name in replay:
        check(abs(boxes[name][3] - core_um[3]) < 0.1 and macros[name]["place"][2] == "FN",
              "replay SRAM %s flush north with its pins east" % name)
    check(all(boxes[name][0] - core_um[0] >= 40.0 for name in replay),
          "replay pair east of the west column (%.1f um)" % min(boxes[name][0] - core_um[0] for name in replay))
    for name in north:
        check(macros[name]["place"][2] == "N", "header SRAM %s has its pins west" % name)

    # Keep-outs: nothing but taps within the halo, and a free channel on the pin side
    halo = float(settings["halo"])
    channel = float(settings["channel"])
    check(abs(halo - HALO_UM) < 1e-9 and abs(channel - CHANNEL_UM) < 1e-9,
          "halo %s um and pin channel %s um settings" % (settings["halo"], settings["channel"]))
    intruders = 0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or "WELLTAP" in master["class"] or component["place"] is None:
            continue
        x, y = component["place"][0] / dbu, component["place"][1] / dbu
        right, top = x + master["size"][0], y + master["size"][1]
        for box in boxes.values():
            if x < box[2] + halo and right > box[0] - halo and y < box[3] + halo and top > box[1] - halo:
                intruders += 1
                break
    check(intruders == 0, "no cell within %.1f um of an SRAM (%d found)" % (halo, intruders))
    soft = [[value / dbu for value in blockage["box"]] for blockage in design["blockages"] if blockage["soft"]]
    for name, box in sorted(boxes.items()):
        pins_east = macros[name]["place"][2] == "FN"
        edge = box[2] if pins_east else box[0]
        covered = any(abs((b[0] if pins_east else b[2]) - edge) < 0.01 and b[2] - b[0] > channel - 0.01
                      for b in soft)
        check(covered, "%s has a pin channel of %.0f um or more on its %s side"
              % (name, channel, "east" if pins_east else "west"))
        for other, other_box in boxes.items():
            if other == name or other_box[3] <= box[1] or other_box[1] >= box[3]:
                continue
            gap = other_box[0] - box[2] if pins_east else box[0] - other_box[2]
            if 0 <= gap < channel - 0.01:
                fail("%s leaves only %.1f um before %s" % (name, gap, other))


def expected_side(port):
    if port.startswith("pipe_rx"):
        return "west", "south"
    if port.startswith("pipe_tx"):
        return "west", "north"
    if port.startswith("fab_req") or port == "fab_link_up":
        return "east", "north"
    if port.startswith("fab_cpl"):
        return "east", "south"
    if port in ("core_clk", "core_rst_n"):
        return "north", "middle"
    if port.startswith("scan_"):
        return "south", None
    return None, None


def check_pins(design):
    dbu = design["dbu"]
    x0, y0, x1, y1 = [value / dbu for value in design["die"]]
    middle_y, middle_x = (y0 + y1) / 2, (x0 + x1) / 2
    misplaced = []
    layers = {"west": set(), "east": set()}
    lane_span = {}
    for port, pin in sorted(design["pins"].items()):
        if port in ("VDD", "VSS"):
            continue
        edge, part = expected_side(port)
        if edge is None:
            misplaced.append(port + " (no interface)")
            continue
        if pin["place"] is None:
            misplaced.append(port + " (unplaced)")
            continue
        x, y = pin["place"][0] / dbu, pin["place"][1] / dbu
        on_edge = {"west": abs(x - x0) < 0.2, "east": abs(x - x1) < 0.2,
                   "south": abs(y - y0) < 0.2, "north": abs(y - y1) < 0.2}[edge]
        in_part = {"north": y >= middle_y, "south": y < middle_y,
                   "middle": abs(x - middle_x) < 0.1 * (x1 - x0), None: True}[part]
        if not (on_edge and in_part):
            misplaced.append("%s at %.2f %.2f" % (port, x, y))
        if edge in layers:
            layers[edge].update(pin["layers"])
        for lane, prefix in enumerate(RECEIVE_ORDER):
            if port.startswith(prefix):
                low, high = lane_span.get(lane, (y, y))
                lane_span[lane] = (min(low, y), max(high, y))
    check(not misplaced, "every port on its interface's edge" + ("" if not misplaced else ": " + ", ".join(misplaced[:5])))
    for edge, used in layers.items():
        check(used == {"M4", "M6"}, "%s pins alternate M4 and M6 (%s)" % (edge, " ".join(sorted(used))))
    ordered = all(lane_span[lane][1] < lane_span[lane + 1][0] for lane in range(7)) if len(lane_span) == 8 else False
    check(ordered, "receive lanes in bands, lane 0 southmost, each lane's pins together")


def check_scan(design, masters, settings):
    check(int(settings["chain_count"]) == CHAINS and int(settings["chain_limit"]) == CHAIN_LIMIT,
          "scan settings %s chains of at most %s" % (settings["chain_count"], settings["chain_limit"]))
    loads_of_net = {}
    driver_of = {}
    for net, terminals in design["nets"].items():
        loads_of_net[net] = terminals
        for inst, pin in terminals:
            driver_of[(inst, pin)] = net
    def net_of(inst, pin):
        return driver_of.get((inst, pin))

    def is_flop(inst):
        component = design["components"].get(inst)
        return component is not None and component["master"].startswith(("SDFH", "SDFL"))

    def next_element(net):
        # The scan input fed by this net, through any buffers and lockup latches.
        pending, seen, found, latches = [net], set(), [], 0
        while pending:
            current = pending.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in loads_of_net.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    continue
                master = design["components"][inst]["master"]
                if pin == "SI" and is_flop(inst):
                    found.append((inst, pin))
                elif masters[master]["pins"] == {"A", "Y"}:
                    pending.append(net_of(inst, "Y"))
                elif master.startswith("DLL") and pin == "D":
                    latches += 1
                    pending.append(net_of(inst, "Q"))
        return found, latches

    flops = {name for name in design["components"] if is_flop(name)}
    visited = set()
    lengths = []
    ends_on_first_stage = []
    broken = []
    lockups = 0
    for chain in range(CHAINS):
        port = "scan_in[%d]" % chain
        net = net_of("PIN", port)
        count = 0
        last = None
        while True:
            found, latches = next_element(net)
            lockups += latches
            if len(found) != 1:
                broken.append("%s after %d flops (%d next elements)" % (port, count, len(found)))
                break
            inst, pin = found[0]
            if inst == "PIN":
                if pin != "scan_out[%d]" % chain:
                    broken.append("%s ends at %s" % (port, pin))
                break
            if inst in visited:
                broken.append("%s loops at %s" % (port, inst))
                break
            visited.add(inst)
            count += 1
            last = inst
            net = net_of(inst, "QN") or net_of(inst, "Q")
        lengths.append(count)
        if last and "stage1_q" in last:
            ends_on_first_stage.append(last)
    check(not broken, "%d chains run from scan_in to scan_out" % CHAINS + ("" if not broken else ": " + "; ".join(broken[:4])))
    check(max(lengths) <= CHAIN_LIMIT, "longest chain %d flops, shortest %d, %d lockup latches"
          % (max(lengths), min(lengths), lockups))
    check(visited == flops, "every scan flop on a chain (%d of %d)" % (len(visited & flops), len(flops)))
    check(not ends_on_first_stage, "no chain ends on a synchronizer's first stage"
          + ("" if not ends_on_first_stage else ": " + ", ".join(ends_on_first_stage)))
    fanout = len([t for t in loads_of_net.get("scan_en", []) if t[0] != "PIN"])
    check(0 < fanout <= SCAN_ENABLE_FANOUT, "scan_en port drives a buffer tree (%d loads)" % fanout)


def check_layers(design, settings, limits):
    low, high = settings["signal_layers"].split("-")
    check(high == limits["top_layer"], "signal layers %s, top %s" % (settings["signal_layers"], limits["top_layer"]))
    top_pin = max(layer_number(layer) for port, pin in design["pins"].items() for layer in pin["layers"]
                  if port not in ("VDD", "VSS"))
    check(top_pin <= layer_number(limits["top_layer"]), "signal pins at M%d and below" % top_pin)
    grid = sorted(set(settings["grid_layers"]), key=layer_number)
    check(grid[-1] == limits["top_supply_layer"] and {"M8", "M9"} <= set(grid),
          "grid layers %s, top %s" % (" ".join(grid), limits["top_supply_layer"]))
    used = sorted(design["special_layers"], key=layer_number)
    check(bool(used) and layer_number(used[-1]) <= layer_number(limits["top_supply_layer"]),
          "supply wires on %s" % " ".join(used))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    args = parser.parse_args()

    try:
        if not args.platform:
            raise Unreadable("no platform folder (PLATFORM_DIR)")
        lefs = [path for path in glob.glob(os.path.join(args.platform, "lef", "*.lef"))
                if re.search(r"(_28_(L|R|SL)_1x_|fakeram_256x128|fakeregfile_128x64)", path)]
        masters = read_lef_masters(lefs)
        settings = read_settings(args.flow)
        limits = read_limits(args.limits)
        placed = read_def(args.placed)
        floorplan = read_def(args.floorplan_def)
        for name, component in placed["components"].items():
            if component["master"] not in masters:
                raise Unreadable("no LEF for %s (%s)" % (component["master"], name))
        core = check_outline(placed, floorplan, masters, settings)
        check_macros(placed, masters, core, settings)
        check_pins(placed)
        check_scan(placed, masters, settings)
        check_layers(placed, settings, limits)
    except (OSError, Unreadable, ValueError, IndexError, KeyError) as error:
        fail("cannot check: %s: %s" % (type(error).__name__, error))

    if failures:
        print("floorplan check failed: %d misses" % len(failures))
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
