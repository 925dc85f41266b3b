#!/usr/bin/env python3
"""Placed design and layout settings against the floorplan, scan and spare-cell targets."""

import argparse
import glob
import os
import re
import sys
from fractions import Fraction

from outline_settings import Outline, OutlineError

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.005
# Width over height in link_tracker's frame; an outline turned by 90 degrees
# takes its inverse.
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
# The released abstract's die in link_tracker's frame (width, height), which
# the chip's floorplan and routing stand on
RELEASED_DIE_UM = (191.160, 127.440)
ROW_HEIGHT_UM = 0.27
SITE_WIDTH_UM = 0.054
CHAINS = 32
CHAIN_LIMIT = 500
HALO_UM = 2.0
CHANNEL_UM = 10.0
REGFILE_CHANNEL_UM = 16.0
BELOW_HEADER_UM = 20.0
SCAN_ENABLE_FANOUT = 64
RECEIVE_ORDER = ["pipe_rx%d_" % lane for lane in range(8)]

# Spare plan (Specification of link_tracker, section Spare cells)
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"spare_(c\d+|t\d+|l\d+(?:_\d+)?)_([A-Z][A-Za-z0-9]*)_(\d+)$")
SPARE_TIE_NET = re.compile(r"spare_(c\d+|t\d+|l\d+(?:_\d+)?)_tie(\d+)$")
SPARE_FLAVOR = "_ASAP7_75t_L"
SPARE_GATES = {
    "INVx1": 2, "INVx2": 1, "BUFx2": 1, "BUFx4": 1,
    "NAND2x1": 2, "NOR2x1": 1, "AND2x2": 2, "OR2x2": 1, "AND3x1": 1, "OR3x1": 1,
    "AO21x1": 1, "OA21x2": 1, "OAI21x1": 1, "AO32x1": 2, "AO221x1": 1, "OA211x2": 1,
    "OA332x1": 1, "AO332x1": 1, "XOR2x2": 1, "XNOR2x2": 1, "FAx1": 1,
}
SPARE_FLOP = "DFFHQNx1"
SPARE_TIE = "TIELOx1"
SPARE_TIE_FANOUT = 8
SPARE_REACH_UM = 25.0
ROW_HEIGHT_UM = 0.27
SPARE_SHARE = (0.015, 0.03)
LANES = 8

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
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "class": "", "pins": set(), "directions": {}, "pin_x": []}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "PIN":
                    pin = words[1]
                    if pin not in ("VDD", "VSS"):
                        masters[name]["pins"].add(pin)
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["directions"][pin] = words[1]
                elif name and pin and words[0] == "RECT" and pin not in ("VDD", "VSS"):
                    numbers = [float(word) for word in words[-5:-1]]
                    masters[name]["pin_x"] += [numbers[0], numbers[2]]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    if not masters:
        raise Unreadable("no LEF macros read")
    return masters


# Routing direction of each metal layer, from the technology LEF
def read_layer_directions(path):
    directions = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif layer and words[:1] == ["DIRECTION"]:
                directions[layer] = words[1]
            elif layer and words == ["END", layer]:
                layer = None
    if not directions:
        raise Unreadable("no layer directions in %s" % path)
    return directions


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
              "special_layers": set(), "regions": {}}
    with open(path) as def_file:
        lines = def_file.read().splitlines()
    section = None
    body = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [float(words[i]) for i in (2, 3, 6, 7)]
            elif words[0] == "ROW":
                design["rows"].append(words)
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS", "REGIONS"):
                section = words[0]
                body = []
                net, terminals_open = None, False
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            if net is not None:
                raise Unreadable("net %s has no end" % net)
            parse_section(design, section, body)
            section = None
            continue
        if section == "NETS":
            net, terminals_open = read_net_line(design, net, terminals_open, words)
            continue
        body.append(line)
    if section is not None:
        raise Unreadable("section %s has no end" % section)
    for key in ("name", "dbu", "die"):
        if key not in design:
            raise Unreadable("no %s in %s" % (key, path))
    return design


# A routed net's wiring follows its terminals after the first "+", so only the
# words ahead of it are kept, to avoid holding the routes of a final DEF.
def read_net_line(design, net, terminals_open, words):
    if net is None:
        if words[0] != "-" or len(words) < 2:
            raise Unreadable("NETS: unexpected line %s" % " ".join(words)[:80])
        net = unescape(words[1])
        design["nets"][net] = []
        terminals_open = True
        words = words[2:]
    if terminals_open:
        terminals = design["nets"][net]
        i = 0
        while i < len(words) and words[i] == "(":
            if i + 3 >= len(words) or words[i + 3] != ")":
                raise Unreadable("net %s: terminal %s" % (net, " ".join(words[i:i + 4])))
            terminals.append((unescape(words[i + 1]), words[i + 2]))
            i += 4
        if i < len(words) and words[i] != ";":
            terminals_open = False
    if words and words[-1].endswith(";"):
        return None, False
    return net, terminals_open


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
            status = None
            for word in ("PLACED", "FIXED", "FIRM", "COVER"):
                if word in words:
                    i = words.index(word)
                    place = (float(words[i + 2]), float(words[i + 3]), words[i + 5])
                    status = word
            design["components"][name] = {"master": master, "place": place, "status": status}
        elif section == "PINS":
            name = unescape(words[1])
            pin = {"layers": [], "place": None, "direction": None}
            for i, word in enumerate(words):
                if word == "LAYER":
                    pin["layers"].append(words[i + 1])
                elif word == "DIRECTION":
                    pin["direction"] = words[i + 1]
                elif word in ("PLACED", "FIXED", "COVER"):
                    pin["place"] = (float(words[i + 2]), float(words[i + 3]))
            design["pins"][name] = pin
        elif section == "REGIONS":
            numbers = [float(word) for word in words[2:words.index("+") if "+" in words else -1]
                       if word not in ("(", ")")]
            if not numbers or len(numbers) % 4:
                raise Unreadable("region %s" % words[1])
            design["regions"][words[1]] = [
                [min(numbers[i], numbers[i + 2]), min(numbers[i + 1], numbers[i + 3]),
                 max(numbers[i], numbers[i + 2]), max(numbers[i + 1], numbers[i + 3])]
                for i in range(0, len(numbers), 4)]
        elif section == "BLOCKAGES":
            if "RECT" in words:
                i = words.index("RECT")
                design["blockages"].append({
                    "soft": "SOFT" in words,
                    "box": [float(words[i + 2]), float(words[i + 3]), float(words[i + 6]), float(words[i + 7])],
                })


# Flow settings
# A stage script may take a figure from the outline settings, as $name or as a
# key of macro_settings, or set it as a number.
def read_settings(flow, outline):
    settings = {}
    patterns = {
        "rows": ("floorplan.tcl", r"^set rows\s+(.+?)\s*$"),
        "sites": ("floorplan.tcl", r"^set sites\s+(.+?)\s*$"),
        "margin": ("floorplan.tcl", r"^set margin\s+(.+?)\s*$"),
        "halo": ("macros.tcl", r"^set halo\s+(.+?)\s*$"),
        "channel": ("macros.tcl", r"^set channel\s+(.+?)\s*$"),
        "regfile_channel": ("macros.tcl", r"^set regfile_channel\s+(.+?)\s*$"),
        "below_header": ("macros.tcl", r"^set below_header\s+(.+?)\s*$"),
        "chain_count": ("scan_common.tcl", r"^set scan_chain_count\s+(\S+)"),
        "chain_limit": ("scan_common.tcl", r"^set scan_chain_limit\s+(\S+)"),
        "signal_layers": ("stage.tcl", r"set_routing_layers\s+-signal\s+(\S+)"),
        "grid_layers": ("pdn.tcl", r"add_pdn_stripe\s.*-layer\s+(M\d)"),
    }
    figures = ("rows", "sites", "margin", "halo", "channel", "regfile_channel", "below_header")
    for key, (name, pattern) in patterns.items():
        with open(os.path.join(flow, name)) as script:
            found = re.findall(pattern, script.read(), re.MULTILINE)
        if not found:
            raise Unreadable("no %s setting in %s" % (key, name))
        if key == "grid_layers":
            settings[key] = found
        elif key in figures:
            if len(found) != 1:
                raise Unreadable("%s is set %d times in %s" % (key, len(found), name))
            settings[key] = flow_figure(found[0], outline, name)
        else:
            settings[key] = found[0]
    settings["aspect"] = outline.number("outline_aspect")
    return settings


def flow_figure(value, outline, script):
    reference = re.fullmatch(r"\$(\w+)", value)
    if reference:
        if reference.group(1) not in outline.values:
            raise Unreadable("%s takes %s, which %s does not set" % (script, value, outline.path))
        return outline.number(reference.group(1))
    entry = re.fullmatch(r"\[dict get \$macro_settings (\w+)\]", value)
    if entry:
        return outline.macro_setting(entry.group(1))
    if not re.fullmatch(r"-?\d+(?:\.\d*)?", value):
        raise Unreadable("%s: %s is neither a number nor an outline setting" % (script, value))
    return float(value)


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
def check_outline(design, floorplan, masters, settings, frame):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
    aspect = ASPECT if frame.turn % 180 == 0 else 1.0 / ASPECT
    ratio = Fraction(aspect).limit_denominator(10)
    check((width > height) == (aspect > 1.0) and abs(width / height - aspect) <= aspect * ASPECT_TOLERANCE,
          "outline %.2f x %.2f um is %d:%d with the long axis %s" % (
              width, height, ratio.numerator, ratio.denominator,
              "west to east" if aspect > 1.0 else "south to north"))
    check(abs(settings["aspect"] - aspect) < 1e-9, "floorplan aspect setting %g" % settings["aspect"])
    released = RELEASED_DIE_UM if frame.turn % 180 == 0 else RELEASED_DIE_UM[::-1]
    check(abs(width - released[0]) < 1e-6 and abs(height - released[1]) < 1e-6,
          "die %.3f x %.3f um is the released abstract's %.3f x %.3f um" % (width, height, released[0], released[1]))
    planned = (settings["sites"] * SITE_WIDTH_UM + 2.0 * settings["margin"],
               settings["rows"] * ROW_HEIGHT_UM + 2.0 * settings["margin"])
    check(abs(planned[0] - released[0]) < 1e-6 and abs(planned[1] - released[1]) < 1e-6,
          "floorplan settings of %d rows of %d sites give the released die (%.3f x %.3f um)"
          % (settings["rows"], settings["sites"], planned[0], planned[1]))

    core = core_box(floorplan)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    cell_area = 0.0
    for component in floorplan["components"].values():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise Unreadable("no LEF size for %s" % component["master"])
        cell_area += master["size"][0] * master["size"][1]

    # The spares are added after the floorplan stage, which counts them in
    # the outline all the same, so their area is taken from the placed DEF.
    spare_area = 0.0
    for name, component in design["components"].items():
        if name.startswith(SPARE_PREFIX) and name not in floorplan["components"]:
            size = masters[component["master"]]["size"]
            spare_area += size[0] * size[1]
    utilization = (cell_area + spare_area) / core_area
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          "starting utilization %.1f%% (netlist %.0f um2 and spares %.0f um2 in a core of %.0f um2)"
          % (100 * utilization, cell_area, spare_area, core_area))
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


# link_tracker's frame
# The pin and lane rules are written for link_tracker, whose PIPE interface
# lies on the west edge. An outline turned by 90 degrees counterclockwise puts
# the frame's point (x, y) at (die width - y, x), so its points are turned back.
class Frame:
    def __init__(self, outline, design):
        self.outline = outline
        self.turn = outline.turn
        self.die = [value / design["dbu"] for value in design["die"]]
        x0, y0, x1, y1 = self.die
        self.width, self.height = (x1 - x0, y1 - y0) if self.turn == 0 else (y1 - y0, x1 - x0)

    def point(self, x, y):
        x0, y0, x1, _ = self.die
        return (x - x0, y - y0) if self.turn == 0 else (y - y0, x1 - x)

    def box(self, box):
        (ax, ay), (bx, by) = self.point(box[0], box[1]), self.point(box[2], box[3])
        return [min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)]

    def edge(self, frame_edge):
        return self.outline.edge(frame_edge)

    def layer(self, frame_layer):
        return self.outline.layer(frame_layer)


def check_macros(design, masters, core, settings, outline):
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
    outside = sorted(name for name, box in boxes.items() if not inside(box, core_um))
    overlapping = sorted("%s and %s" % (name, other) for name in boxes for other in boxes
                         if name < other and overlaps(boxes[name], boxes[other]))
    check(not outside and not overlapping, "SRAMs inside the core, none overlapping another"
          + ("" if not outside else ", outside: " + few(outside)) + ("" if not overlapping else ", overlapping: "
                                                                      + few(overlapping)))

    header, staging = regfile_groups(regfiles)
    orient = {name: component["place"][2] for name, component in macros.items()}
    if outline.macro_plan == "pipe_west":
        check_pipe_west_plan(boxes, orient, replay, regfiles, core_um, outline)
    elif outline.macro_plan == "pipe_south":
        check_pipe_south_plan(boxes, orient, replay, header, staging, core_um, outline)
    else:
        raise Unreadable("SRAM plan %s is not known to the check" % outline.macro_plan)

    # Keep-outs: nothing but taps within the halo, and a free channel on the pin side
    halo = settings["halo"]
    channel = settings["channel"]
    check(abs(halo - HALO_UM) < 1e-9 and abs(channel - CHANNEL_UM) < 1e-9,
          "halo %.1f um and pin channel %.1f um settings" % (halo, channel))
    check(abs(settings["regfile_channel"] - REGFILE_CHANNEL_UM) < 1e-9
          and abs(settings["below_header"] - BELOW_HEADER_UM) < 1e-9,
          "register file channel %.1f um and strip below the header pair %.1f um settings"
          % (settings["regfile_channel"], settings["below_header"]))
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

    # Each SRAM's channel is a soft blockage on its pin side, as deep as the
    # SRAM is tall and as wide as its kind's setting.
    soft = [[value / dbu for value in blockage["box"]] for blockage in design["blockages"] if blockage["soft"]]
    for name, box in sorted(boxes.items()):
        master = macros[name]["master"]
        pins_east = (pin_side(masters[master], master) == "east") != (orient[name] == "FN")
        width = channel if name in replay else settings["regfile_channel"]
        edge = box[2] if pins_east else box[0]
        covered = any(abs((b[0] if pins_east else b[2]) - edge) < 0.01 and b[2] - b[0] > width - 0.01
                      and b[1] <= box[1] + 0.01 and b[3] >= box[3] - 0.01 for b in soft)
        check(covered, "%s has a pin channel of %.0f um or more on its %s side"
              % (name, width, "east" if pins_east else "west"))
        for other, other_box in boxes.items():
            if other == name or other_box[3] <= box[1] or other_box[1] >= box[3]:
                continue
            gap = other_box[0] - box[2] if pins_east else box[0] - other_box[2]
            if 0 <= gap < width - 0.01:
                fail("%s leaves only %.1f um before %s" % (name, gap, other))

    # The strip below the header pair and its channels
    below = settings["below_header"]
    header_x0 = min(boxes[name][0] for name in header) - settings["regfile_channel"]
    header_x1 = max(boxes[name][2] for name in header)
    header_y0 = min(boxes[name][1] for name in header)
    strip = any(b[0] <= header_x0 + 0.01 and b[2] >= header_x1 - 0.01 and abs(b[3] - header_y0) < 0.01
                and b[1] <= header_y0 - below + 0.01 for b in soft)
    check(strip, "strip of %.0f um below the header pair and its channels kept free (x %.1f to %.1f um)"
          % (below, header_x0, header_x1))


# The edge of an SRAM's abstract that holds its signal pins
def pin_side(master, name):
    if not master["pin_x"]:
        raise Unreadable("no signal pin shapes in the LEF of %s" % name)
    if max(master["pin_x"]) < 0.5:
        return "west"
    if min(master["pin_x"]) > master["size"][0] - 0.5:
        return "east"
    raise Unreadable("the signal pins of %s lie on neither the west nor the east edge" % name)


# The register files' wrappers tell them apart, as in the SRAM stage: without
# the bank indexes the two header banks share one name and the four staging
# banks another. Each list is in bank order.
def regfile_groups(regfiles):
    groups = {}
    for name in regfiles:
        groups.setdefault(re.sub(r"\d+", "", name), []).append(name)
    sizes = sorted(len(names) for names in groups.values())
    if sizes != [2, 4]:
        raise Unreadable("register files in groups of %s, not a pair and four banks" % sizes)
    by_size = {len(names): sorted(names, key=bank_order) for names in groups.values()}
    return by_size[2], by_size[4]


def bank_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check_pipe_west_plan(boxes, orient, replay, regfiles, core_um, outline):
    north = [name for name in regfiles if abs(boxes[name][3] - core_um[3]) < 0.1]
    south = [name for name in regfiles if abs(boxes[name][1] - core_um[1]) < 0.1]
    check(len(north) == 2 and len(south) == 4, "header pair on the north edge, staging SRAMs on the south edge")
    for name in replay:
        check(abs(boxes[name][3] - core_um[3]) < 0.1 and orient[name] == "FN",
              "replay SRAM %s flush north with its pins east" % name)
    west_column = outline.macro_setting("west_column")
    check(all(boxes[name][0] - core_um[0] >= west_column - 0.01 for name in replay),
          "replay pair east of the west column (%.1f um)" % min(boxes[name][0] - core_um[0] for name in replay))
    for name in north:
        check(orient[name] == "N", "header SRAM %s has its pins west" % name)


# The header pair stands at the north edge across the middle, and the staging
# banks are stacked at the east edge from the north edge down, bank 0
# southmost. The pin phase moves a bank up to seven sites east.
def check_pipe_south_plan(boxes, orient, replay, header, staging, core_um, outline):
    middle = (core_um[0] + core_um[2]) / 2
    across = (all(abs(boxes[name][3] - core_um[3]) < 0.1 for name in header)
              and min(boxes[name][0] for name in header) < middle < max(boxes[name][2] for name in header))
    stack = [boxes[name] for name in staging]
    stacked = (len({round(box[0], 3) for box in stack}) == 1 and 0 <= core_um[2] - stack[0][2] < 1.0
               and all(abs(upper[1] - lower[3]) < 0.01 for lower, upper in zip(stack, stack[1:]))
               and abs(stack[-1][3] - core_um[3]) < 0.1)
    check(across and stacked, "header pair on the north edge across the middle, staging SRAMs stacked at the "
          "east edge from the north edge down, bank 0 southmost")
    transmit_row = outline.macro_setting("transmit_row")
    for name in replay:
        check(boxes[name][1] - core_um[1] >= transmit_row - 0.01 and orient[name] == "FN",
              "replay SRAM %s north of the %.0f um transmit row with its pins east" % (name, transmit_row))
    west_strip = outline.macro_setting("replay_west_strip")
    check(all(boxes[name][0] - core_um[0] >= west_strip - 0.01 for name in replay),
          "replay pair east of the %.0f um west strip (%.1f um)"
          % (west_strip, min(boxes[name][0] - core_um[0] for name in replay)))
    for name in header:
        check(orient[name] == "N", "header SRAM %s has its pins west" % name)
    check(all(orient[name] == "N" for name in staging), "staging SRAMs have their pins west")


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


def bits(name, width):
    return ["%s[%d]" % (name, index) for index in range(width)]


# Ports along each edge of link_tracker's frame, in the order of the
# coordinate along it (y on the west and east edges, x on the others), each on
# its layer in that frame, as the pin stage spreads them. The layers restart
# with every group.
def pin_plan():
    def spread(ports, layers):
        return [(port, layers[index % len(layers)]) for index, port in enumerate(ports)]

    west = []
    for lane in range(LANES):
        prefix = "pipe_rx%d_" % lane
        data = bits(prefix + "data", 32)
        west += spread(data[:16] + [prefix + "clk", prefix + "rst_n"] + data[16:]
                       + [prefix + "data_valid", prefix + "start_block"] + bits(prefix + "sync_header", 2),
                       ["M4", "M6"])
    data = bits("pipe_tx_data", 256)
    west += spread(data[:128] + ["pipe_tx_clk", "pipe_tx_rst_n", "pipe_tx_data_valid", "pipe_tx_start_block"]
                   + bits("pipe_tx_sync_header", 2) + data[128:], ["M4", "M6"])
    request = (["fab_req_valid", "fab_req_ready", "fab_req_last", "fab_link_up"]
               + bits("fab_req_header", 96) + bits("fab_req_data", 256))
    completion = (["fab_cpl_valid", "fab_cpl_ready", "fab_cpl_last"]
                  + bits("fab_cpl_header", 96) + bits("fab_cpl_data", 256))
    east = spread(completion[::-1], ["M4", "M6"]) + spread(request, ["M4", "M6"])
    north = spread(["core_rst_n", "core_clk"], ["M5"])
    scan = ["scan_clk", "scan_mode", "scan_en"]
    for chain in range(CHAINS):
        scan += ["scan_in[%d]" % chain, "scan_out[%d]" % chain]
    south = spread(scan, ["M5"])
    return {"west": west, "east": east, "north": north, "south": south}


def check_pins(design, frame, outline, directions):
    dbu = design["dbu"]
    middle_y, middle_x = frame.height / 2, frame.width / 2
    misplaced = []
    layers = {"west": set(), "east": set(), "north": set(), "south": set()}
    along = {edge: [] for edge in layers}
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
        fx, fy = frame.point(x, y)
        distances = {"west": abs(fx), "east": abs(fx - frame.width), "south": abs(fy), "north": abs(fy - frame.height)}
        on_edge = distances[edge] < 0.2
        in_part = {"north": fy >= middle_y, "south": fy < middle_y,
                   "middle": abs(fx - middle_x) < 0.1 * frame.width, None: True}[part]
        if not (on_edge and in_part):
            misplaced.append("%s at %.2f %.2f" % (port, x, y))
        layers[edge].update(pin["layers"])
        for side, distance in distances.items():
            if distance < 0.2:
                along[side].append((fy if side in ("west", "east") else fx, port, " ".join(pin["layers"])))
        for lane, prefix in enumerate(RECEIVE_ORDER):
            if port.startswith(prefix):
                low, high = lane_span.get(lane, (fy, fy))
                lane_span[lane] = (min(low, fy), max(high, fy))
    check(not misplaced, "every port on its interface's edge" + ("" if not misplaced else ": " + ", ".join(misplaced[:5])))
    for edge in ("west", "east"):
        planned = [frame.layer("M4"), frame.layer("M6")]
        used = layers[edge]
        check(used == set(planned), "%s pins alternate %s and %s (%s)"
              % (frame.edge(edge), planned[0], planned[1], " ".join(sorted(used))))
    ordered = all(lane_span[lane][1] < lane_span[lane + 1][0] for lane in range(7)) if len(lane_span) == 8 else False
    check(ordered, "receive lanes in bands, lane 0 %smost, each lane's pins together" % frame.edge("south"))
    for edge in ("north", "south"):
        planned = frame.layer("M5")
        check(layers[edge] == {planned}, "%s pins on %s (%s)"
              % (frame.edge(edge), planned, " ".join(sorted(layers[edge]))))

    # A pin's layer runs across its edge, whatever the outline's layer map says.
    x0, y0, x1, y1 = frame.die
    across = []
    counted = 0
    for port, pin in sorted(design["pins"].items()):
        if port in ("VDD", "VSS") or pin["place"] is None:
            continue
        x, y = pin["place"][0] / dbu, pin["place"][1] / dbu
        if min(abs(x - x0), abs(x - x1)) < 0.2:
            wanted = "HORIZONTAL"
        elif min(abs(y - y0), abs(y - y1)) < 0.2:
            wanted = "VERTICAL"
        else:
            continue
        counted += 1
        for layer in pin["layers"]:
            if layer not in directions:
                raise Unreadable("pin %s on %s, a layer of no direction" % (port, layer))
            if directions[layer] != wanted:
                across.append("%s on %s" % (port, layer))
    check(counted > 0 and not across, "pins on layers across their edge, horizontal on the west and east edges and "
          "vertical on the south and north edges (%d pins)" % counted + ("" if not across else ": " + few(across)))

    # Order and layer of every pin along each edge
    plan = pin_plan()
    counts = []
    differences = []
    for edge in ("west", "east", "north", "south"):
        placed = [(port, layer) for _, port, layer in sorted(along[edge])]
        planned = [(port, frame.layer(layer)) for port, layer in plan[edge]]
        counts.append("%s %d" % (frame.edge(edge), len(placed)))
        if placed != planned:
            index = next((i for i, (a, b) in enumerate(zip(placed, planned)) if a != b), min(len(placed), len(planned)))
            found = "%s on %s" % placed[index] if index < len(placed) else "no pin"
            wanted = "%s on %s" % planned[index] if index < len(planned) else "no pin"
            differences.append("%s pin %d is %s, planned %s" % (frame.edge(edge), index + 1, found, wanted))
    check(not differences, "pin order and layers along every edge as the pin stage plans them (%s pins)"
          % ", ".join(counts) + ("" if not differences else ": " + "; ".join(differences)))

    # Lane bands: fenced at the PIPE edge, as deep as the setting to a row,
    # and each across its own lane's pins
    depth = outline.number("lane_band_depth_um")
    bands = {}
    for name, boxes in design["regions"].items():
        match = re.fullmatch(r"lane_band_(\d+)", name)
        if match and len(boxes) == 1:
            bands[int(match.group(1))] = frame.box([value / dbu for value in boxes[0]])
    core = frame.box([value / dbu for value in core_box(design)])
    astray = []
    for lane in range(LANES):
        band = bands.get(lane)
        if band is None:
            astray.append("no band %d" % lane)
        elif (abs(band[0] - core[0]) > 0.01 or abs(band[2] - band[0] - depth) >= 0.27
              or lane not in lane_span or lane_span[lane][0] < band[1] or lane_span[lane][1] > band[3]):
            astray.append("band %d" % lane)
    check(not astray, "lane bands on the %s edge, %.1f um deep, each across its own lane's pins"
          % (frame.edge("west"), depth) + ("" if not astray else ": " + few(astray)))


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


# Spare cells
def spare_kind(group):
    if group.startswith("c"):
        return "core"
    if group.startswith("t"):
        return "transmit"
    return "lane%d" % int(group[1:].split("_")[0])


def plan_flops(group):
    kind = spare_kind(group)
    if kind == "core":
        return {"core_clk": 4}
    if kind == "transmit":
        return {"pipe_tx_clk": 2, "core_clk": 1}
    return {"pipe_rx%s_clk" % kind[4:]: 1}


def region_clocks(region):
    if region == "core":
        return {"core_clk"}
    if region == "transmit":
        return {"pipe_tx_clk", "core_clk"}
    return {"pipe_rx%s_clk" % region[4:]}


def spare_type(master):
    return master[:-len(SPARE_FLAVOR)] if master.endswith(SPARE_FLAVOR) else master


def input_pins(master):
    return sorted(pin for pin, direction in master["directions"].items()
                  if direction == "INPUT" and pin not in ("CLK", "VDD", "VSS"))


def output_pins(master):
    return sorted(pin for pin, direction in master["directions"].items() if direction == "OUTPUT")


def inside(box, outer):
    return (box[0] >= outer[0] - 1e-6 and box[1] >= outer[1] - 1e-6
            and box[2] <= outer[2] + 1e-6 and box[3] <= outer[3] + 1e-6)


def overlaps(box, other):
    return (box[0] < other[2] - 1e-6 and box[2] > other[0] + 1e-6
            and box[1] < other[3] - 1e-6 and box[3] > other[1] + 1e-6)


def contains(box, x, y):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


# Lane bands are the fenced regions lane_band_<n>. The transmit region is the
# rest of the PIPE edge's strip beside the bands: with the bands on the west
# edge, the west column north of them up to the westmost macro; on the south
# edge, the south row west of them up to the southmost macro. Pin channels and
# kept-free strips are the soft placement blockages.
def spare_regions(design, masters, core, band_edge="west"):
    dbu = design["dbu"]
    bands = {}
    for name, boxes in design["regions"].items():
        match = re.fullmatch(r"lane_band_(\d+)", name)
        if match:
            if len(boxes) != 1:
                raise Unreadable("region %s has %d rectangles" % (name, len(boxes)))
            bands[int(match.group(1))] = [value / dbu for value in boxes[0]]
    if sorted(bands) != list(range(LANES)):
        raise Unreadable("lane bands %s in the DEF" % sorted(bands))
    core_um = [value / dbu for value in core]
    macro_boxes = [macro_box(component, masters, dbu) for component in design["components"].values()
                   if masters[component["master"]]["class"].startswith("BLOCK") and component["place"]]
    if not macro_boxes:
        raise Unreadable("no placed macro to bound the transmit region")
    if band_edge == "west":
        transmit = [core_um[0], max(box[3] for box in bands.values()), min(box[0] for box in macro_boxes), core_um[3]]
    elif band_edge == "south":
        transmit = [core_um[0], core_um[1], min(box[0] for box in bands.values()), min(box[1] for box in macro_boxes)]
    else:
        raise Unreadable("lane bands on the %s edge are not known to the check" % band_edge)
    channels = [[value / dbu for value in blockage["box"]] for blockage in design["blockages"] if blockage["soft"]]
    return {"core": core_um, "bands": bands, "transmit": transmit, "channels": channels}


def region_at(regions, x, y):
    for lane, box in regions["bands"].items():
        if contains(box, x, y):
            return "lane%d" % lane
    if contains(regions["transmit"], x, y):
        return "transmit"
    return "core"


def channel_at(regions, x, y):
    return next((index for index, box in enumerate(regions["channels"]) if contains(box, x, y)), None)


def channel_name(box):
    return "channel x %.1f to %.1f, y %.1f to %.1f" % (box[0], box[2], box[1], box[3])


# The longest stretch of row inside a channel, between the row ends that the
# SRAMs' halos cut
def widest_row(design, box):
    dbu = design["dbu"]
    widest = 0.0
    for row in design["rows"]:
        x, y, count, step = float(row[3]) / dbu, float(row[4]) / dbu, int(row[7]), float(row[11]) / dbu
        if box[1] - 1e-6 <= y and y + ROW_HEIGHT_UM <= box[3] + 1e-6:
            widest = max(widest, min(box[2], x + count * step) - max(box[0], x))
    return widest


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.drivers = {}
        for net, terminals in design["nets"].items():
            for inst, pin in terminals:
                self.net_of[(inst, pin)] = net
                if self.direction(inst, pin) == "OUTPUT":
                    self.drivers.setdefault(net, []).append((inst, pin))

    def direction(self, inst, pin):
        if inst == "PIN":
            port = self.design["pins"].get(pin)
            if port is None:
                raise Unreadable("net terminal on unknown port %s" % pin)
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port["direction"], port["direction"])
        component = self.design["components"].get(inst)
        if component is None:
            raise Unreadable("net terminal on unknown instance %s" % inst)
        return self.masters[component["master"]]["directions"].get(pin)

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def is_buffer(self, inst):
        return inst != "PIN" and self.master(inst).startswith("BUF")

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.design["nets"].get(net, [])
                if self.direction(inst, pin) == "INPUT"]

    # Cells that a port feeds through buffers
    def fed_from_port(self, port):
        pending, seen, cells = [self.net_of.get(("PIN", port))], set(), set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads(net):
                if inst == "PIN":
                    continue
                if self.is_buffer(inst):
                    pending.append(self.net_of.get((inst, "Y")))
                else:
                    cells.add(inst)
        return cells

    # The clock mux of a port is the one cell that the port reaches through
    # buffers and that scan_clk reaches as well.
    def clock_muxes(self, ports):
        scan_fed = self.fed_from_port("scan_clk")
        muxes = {}
        for port in ports:
            cells = self.fed_from_port(port)
            if len(cells) == 1 and cells <= scan_fed:
                muxes[cells.pop()] = port
        return muxes

    # Walks back from a pin through buffers alone: the first other driver, and
    # the number of buffers passed
    def source(self, inst, pin):
        net = self.net_of.get((inst, pin))
        buffers = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return "%d drivers on %s" % (len(drivers), net), buffers
            cell, _ = drivers[0]
            if cell == "PIN" or not self.is_buffer(cell):
                return cell, buffers
            net = self.net_of.get((cell, "A"))
            buffers += 1
        return "no net", buffers


def spare_groups(design, masters, netlist):
    dbu = design["dbu"]
    ports = ["core_clk", "pipe_tx_clk"] + ["pipe_rx%d_clk" % lane for lane in range(LANES)]
    muxes = netlist.clock_muxes(ports)
    groups = {}
    misnamed = []
    for name, component in sorted(design["components"].items()):
        if not name.startswith(SPARE_PREFIX):
            continue
        match = SPARE_NAME.match(name)
        master = component["master"]
        if not match or match.group(2) + SPARE_FLAVOR != master:
            misnamed.append("%s (%s)" % (name, master))
            continue
        group = groups.setdefault(match.group(1), {
            "region": spare_kind(match.group(1)), "cells": [], "types": {}, "clocks": {}, "sources": {},
            "buffers": 0, "box": None})
        group["cells"].append(name)
        kind = spare_type(master)
        group["types"][kind] = group["types"].get(kind, 0) + 1
        if component["place"] is not None:
            box = macro_box(component, masters, dbu)
            group["box"] = box if group["box"] is None else [
                min(group["box"][0], box[0]), min(group["box"][1], box[1]),
                max(group["box"][2], box[2]), max(group["box"][3], box[3])]
        if kind == SPARE_FLOP:
            source, buffers = netlist.source(name, "CLK")
            port = muxes.get(source)
            if port is None:
                label = source if source not in design["components"] else "%s %s" % (netlist.master(source), source)
                port = "not a clock (%s)" % label
            group["clocks"][port] = group["clocks"].get(port, 0) + 1
            group["sources"][name] = port
            group["buffers"] = max(group["buffers"], buffers)
    return groups, misnamed, muxes


def spare_group_plan(group, masters):
    gates = SPARE_GATES if spare_kind(group)[:4] != "lane" else {kind: 1 for kind in SPARE_GATES}
    plan = dict(gates)
    plan[SPARE_FLOP] = sum(plan_flops(group).values())
    inputs = sum(count * len(input_pins(masters[kind + SPARE_FLAVOR])) for kind, count in plan.items())
    plan[SPARE_TIE] = -(-inputs // SPARE_TIE_FANOUT)
    return plan


def few(items, count=4):
    items = list(items)
    return ", ".join(items[:count]) + (" and %d more" % (len(items) - count) if len(items) > count else "")


def check_spares(design, masters, core, used=(), band_edge="west"):
    dbu = design["dbu"]
    regions = spare_regions(design, masters, core, band_edge)
    netlist = Netlist(design, masters)
    groups, misnamed, muxes = spare_groups(design, masters, netlist)
    spares = {name: component for name, component in design["components"].items() if name.startswith(SPARE_PREFIX)}
    group_of = {name: SPARE_NAME.match(name).group(1) for name in spares if SPARE_NAME.match(name)}

    # Names
    tie_nets = {}
    for net in design["nets"]:
        if not net.startswith(SPARE_PREFIX):
            continue
        match = SPARE_TIE_NET.match(net)
        if match:
            tie_nets[net] = match.group(1)
        else:
            misnamed.append("net " + net)
    for net in sorted(tie_nets):
        misnamed += sorted({"%s on %s" % (inst, net) for inst, _ in design["nets"][net]
                            if not inst.startswith(SPARE_PREFIX)})
    check(not misnamed, "spare names: %d cells spare_<group>_<type>_<index>, %d tie nets spare_<group>_tie<k>"
          % (len(group_of), len(tie_nets)) + ("" if not misnamed else ", not so: " + few(misnamed)))

    # Group ids
    core_ids = sorted(int(group[1:]) for group in groups if group.startswith("c"))
    transmit_ids = sorted(int(group[1:]) for group in groups if group.startswith("t"))
    lane_ids = sorted(group for group in groups if group.startswith("l"))
    bands = sorted({int(group[1:].split("_")[0]) for group in lane_ids})
    in_sequence = (core_ids == list(range(len(core_ids))) and transmit_ids == list(range(len(transmit_ids)))
                   and all(("l%d" % lane) in groups for lane in bands)
                   and all(int(group.split("_")[1]) <= 1 or "%s_%d" % (group.split("_")[0], int(group.split("_")[1]) - 1)
                           in groups for group in lane_ids if "_" in group))
    check(in_sequence and bool(core_ids) and bool(transmit_ids) and bands == list(range(LANES)),
          "spare groups: %d core, %d transmit, %d lane, ids in sequence, a group in every lane band (bands %s)"
          % (len(core_ids), len(transmit_ids), len(lane_ids), " ".join(str(lane) for lane in bands)))

    # Contents
    wrong = []
    sizes = {}
    for group, info in sorted(groups.items()):
        plan = spare_group_plan(group, masters)
        sizes["lane" if info["region"].startswith("lane") else info["region"]] = sum(plan.values())
        if info["types"] != plan:
            missing = ["-%d %s" % (plan[kind] - info["types"].get(kind, 0), kind) for kind in sorted(plan)
                       if info["types"].get(kind, 0) < plan[kind]]
            extra = ["+%d %s" % (count - plan.get(kind, 0), kind) for kind, count in sorted(info["types"].items())
                     if count > plan.get(kind, 0)]
            wrong.append("%s %s" % (group, " ".join(missing + extra)))
    check(bool(groups) and not wrong, "spare group contents: %d groups hold the plan's gates, flops and ties "
          "(%s cells a group)" % (len(groups), ", ".join("%s %d" % item for item in sorted(sizes.items())))
          + ("" if not wrong else ": " + few(wrong)))

    # Placement
    loose = sorted(name for name, component in spares.items() if component["status"] != "FIXED")
    check(not loose, "spares fixed: %d of %d FIXED" % (len(spares) - len(loose), len(spares))
          + ("" if not loose else ", not so: " + few("%s %s" % (name, spares[name]["status"]) for name in loose)))
    astray = []
    for name, component in sorted(spares.items()):
        if component["place"] is None:
            astray.append(name + " unplaced")
            continue
        box = macro_box(component, masters, dbu)
        group = group_of.get(name)
        if group is None:
            continue
        region = spare_kind(group)
        if region == "core":
            fenced = list(regions["bands"].values()) + [regions["transmit"]]
            home = inside(box, regions["core"]) and not any(overlaps(box, other) for other in fenced)
        elif region == "transmit":
            home = inside(box, regions["transmit"])
        else:
            home = inside(box, regions["bands"][int(region[4:])])
        if not home:
            astray.append("%s at %.3f %.3f" % (name, box[0], box[1]))
    check(not astray, "spares in their groups' regions (core, transmit region, lane bands)"
          + ("" if not astray else ": " + few(astray)))

    # Ties
    overloaded = []
    loads_seen = []
    for net, group in sorted(tie_nets.items()):
        drivers = netlist.drivers.get(net, [])
        loads = [terminal for terminal in design["nets"][net] if terminal not in drivers]
        loads_seen.append(len(loads))
        driven = (len(drivers) == 1 and group_of.get(drivers[0][0]) == group
                  and spare_type(netlist.master(drivers[0][0])) == SPARE_TIE)
        if len(loads) > SPARE_TIE_FANOUT or not driven:
            overloaded.append("%s (%d loads%s)" % (net, len(loads), "" if driven else ", not driven by a tie of " + group))
    check(bool(tie_nets) and not overloaded, "spare tie fanout: %d tie nets of %d to %d loads, at most %d, each "
          "driven by a tie cell of its own group" % (len(tie_nets), min(loads_seen, default=0), max(loads_seen, default=0),
                                                      SPARE_TIE_FANOUT) + ("" if not overloaded else ": " + few(overloaded)))
    # A metal-only fix wires the spares it uses, so only the others keep
    # their ties and open outputs. Each listed spare must show it is wired.
    unknown = sorted(set(used) - set(group_of))
    check(not unknown, "spares that the fix uses: %d listed" % len(used)
          + ("" if not unknown else ", not spares: " + few(unknown)))
    untied = []
    idle_ties = []
    pins = 0
    for name, group in sorted(group_of.items()):
        master = masters[spares[name]["master"]]
        if name in used:
            continue
        if spare_type(spares[name]["master"]) == SPARE_TIE:
            net = netlist.net_of.get((name, "L"))
            if tie_nets.get(net) != group:
                idle_ties.append("%s on %s" % (name, net))
            continue
        for pin in input_pins(master):
            pins += 1
            net = netlist.net_of.get((name, pin))
            if tie_nets.get(net) != group:
                untied.append("%s/%s on %s" % (name, pin, net))
    foreign = ["%s/%s on %s" % (inst, pin, net) for net, group in tie_nets.items()
               for inst, pin in design["nets"][net]
               if group_of.get(inst) != group or (spare_type(netlist.master(inst)) != SPARE_TIE
                                                  and pin not in input_pins(masters[netlist.master(inst)]))]
    idle = []
    for name in sorted(used):
        if name not in group_of:
            continue
        master = masters[spares[name]["master"]]
        wired = [pin for pin in output_pins(master) if netlist.net_of.get((name, pin)) is not None
                 and len(design["nets"][netlist.net_of[(name, pin)]]) > 1]
        if not wired:
            idle.append(name + " drives nothing")
    check(not untied and not foreign and not idle_ties,
          "spare inputs tied: %d input pins, each on a tie net of its own group, nothing else on the tie nets"
          % pins + ("" if not (untied or foreign or idle_ties) else ": " + few(untied + foreign + idle_ties)))
    if used:
        check(not idle, "spares that the fix uses drive a load: %d of %d" % (len(used) - len(idle), len(used))
              + ("" if not idle else ": " + few(idle)))

    # Outputs
    driving = []
    outputs = 0
    for name, group in sorted(group_of.items()):
        master = spares[name]["master"]
        if spare_type(master) == SPARE_TIE or name in used:
            continue
        for pin in output_pins(masters[master]):
            outputs += 1
            net = netlist.net_of.get((name, pin))
            if net is not None and len(design["nets"][net]) > 1:
                driving.append("%s/%s drives %s" % (name, pin, net))
    check(not driving, "spare outputs open: %d output pins with no load" % outputs
          + ("" if not driving else ": " + few(driving)))

    # Clocks
    misclocked = []
    flops = 0
    depth = 0
    for group, info in sorted(groups.items()):
        flops += sum(info["clocks"].values())
        depth = max(depth, info["buffers"])
        if info["clocks"] != plan_flops(group):
            misclocked += ["%s CLK %s" % (name, port) for name, port in sorted(info["sources"].items())]
            misclocked.append("%s wants %s" % (group, " ".join("%d %s" % (count, port) for port, count in
                                                           sorted(plan_flops(group).items()))))
    check(len(muxes) == 2 + LANES and flops > 0 and not misclocked,
          "spare flop clocks: %d flops on their region's clocks, walking back through buffers alone (up to %d) "
          "to the clock mux of the port, %d muxes found" % (flops, depth, len(muxes))
          + ("" if not misclocked else ": " + few(misclocked, 6)))

    # Channels and strips
    # Every pin channel or kept-free strip that holds cells of the design holds
    # a core group of its own, each group wholly inside one channel or clear of
    # them all.
    channels = regions["channels"]
    channels_of_group = {}
    for name, component in spares.items():
        group = group_of.get(name)
        if group is None or component["place"] is None:
            continue
        box = macro_box(component, masters, dbu)
        touched = [index for index, channel in enumerate(channels) if overlaps(box, channel)]
        if not touched:
            home = None
        elif len(touched) == 1 and inside(box, channels[touched[0]]):
            home = touched[0]
        else:
            home = "across"
        channels_of_group.setdefault(group, set()).add(home)
    straddling = sorted(group for group, found in channels_of_group.items() if len(found) > 1 or "across" in found)
    groups_in = {index: sorted(group for group, found in channels_of_group.items() if found == {index})
                 for index in range(len(channels))}
    design_cells = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if (name.startswith(SPARE_PREFIX) or not master["class"].startswith("CORE") or is_filler(component, master)
                or "WELLTAP" in master["class"] or component["place"] is None):
            continue
        box = macro_box(component, masters, dbu)
        design_cells.append((name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    held = {}
    for name, x, y in design_cells:
        index = channel_at(regions, x, y)
        if index is not None:
            held[index] = held.get(index, 0) + 1
    widest_cell = max(masters[kind + SPARE_FLAVOR]["size"][0] for kind in list(SPARE_GATES) + [SPARE_FLOP, SPARE_TIE])
    empty = {}
    for index in sorted(held):
        if groups_in[index]:
            continue
        widest = widest_row(design, channels[index])
        empty[index] = ("too narrow for a group, its rows at most %.2f um long against the widest spare cell's "
                        "%.2f um" % (widest, widest_cell) if widest < widest_cell else "no group in it")
    check(bool(held) and not empty and not straddling,
          "spare groups in the channels and strips: %d of %d hold cells of the design, each with a group of its own "
          "inside it (%d groups: %s)" % (len(held), len(channels), sum(len(groups_in[index]) for index in held),
                                          ", ".join(" ".join(groups_in[index]) or "none" for index in sorted(held)))
          + ("" if not empty else ", without: " + few("%s with %d cells, %s" % (channel_name(channels[index]),
                                                                                held[index], reason)
                                                         for index, reason in sorted(empty.items())))
          + ("" if not straddling else ", groups across a channel's edge: " + few(straddling)))

    # Reach
    # Each cell is measured from its centre to the box of the nearest group
    # that holds every gate type and a flop of each clock of its region. A
    # cell in a channel or strip belongs to the region around it.
    full = set(SPARE_GATES)
    served = {}
    for group, info in groups.items():
        if info["box"] is not None and full <= set(info["types"]):
            served[group] = (set(port for port in info["clocks"] if not port.startswith("not ")), info["box"])
    candidates = {}
    far = {"open": [], "channel": []}
    farthest = {"open": 0.0, "channel": 0.0}
    counted = {"open": 0, "channel": 0}
    for name, x, y in design_cells:
        region = region_at(regions, x, y)
        if region not in candidates:
            clocks = region_clocks(region)
            candidates[region] = [box for clocks_held, box in served.values() if clocks <= clocks_held]
        distance = min((max(group[0] - x, 0.0, x - group[2]) + max(group[1] - y, 0.0, y - group[3])
                        for group in candidates[region]), default=float("inf"))
        index = channel_at(regions, x, y)
        where = "open" if index is None else "channel"
        counted[where] += 1
        farthest[where] = max(farthest[where], distance)
        if distance <= SPARE_REACH_UM:
            continue
        if index is None:
            far[where].append((distance, "%s (%s) %.1f um" % (name, region, distance)))
        else:
            reason = empty.get(index, "beyond the reach of its channel's %s" % " ".join(groups_in[index]))
            far[where].append((distance, "%s (%s, %s, %s) %.1f um" % (name, region, channel_name(channels[index]),
                                                                     reason, distance)))
    for where in far:
        far[where].sort(reverse=True)
    check(counted["open"] > 0 and not far["open"],
          "spare reach: %d cells outside the channels and strips, each within %.0f um of a group with the full mix "
          "and its region's clocks, farthest %.1f um" % (counted["open"], SPARE_REACH_UM, farthest["open"])
          + ("" if not far["open"] else ", %d beyond: " % len(far["open"])
             + few(text for _, text in far["open"])))
    check(counted["channel"] > 0 and not far["channel"],
          "spare reach in the channels and strips: %d cells, each within %.0f um of a group with the full mix and "
          "its region's clocks, farthest %.1f um" % (counted["channel"], SPARE_REACH_UM, farthest["channel"])
          + ("" if not far["channel"] else ", %d beyond:" % len(far["channel"])))
    for _, text in far["channel"]:
        print("     beyond reach: " + text)

    # Count
    taps = 0
    others = 0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if (name.startswith(SPARE_PREFIX) or not master["class"].startswith("CORE")
                or is_filler(component, master) or component["place"] is None):
            continue
        others += 1
        taps += "WELLTAP" in master["class"]
    share = len(spares) / others if others else 0.0
    check(SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
          "spare count: %d spares (%d ties), %d other placed standard cells with taps (%d without), "
          "spare share %.2f%% (%.2f%% without taps), %.1f%% to %.1f%% allowed"
          % (len(spares), sum(1 for component in spares.values() if spare_type(component["master"]) == SPARE_TIE),
             others, others - taps, 100 * share, 100 * len(spares) / max(others - taps, 1),
             100 * SPARE_SHARE[0], 100 * SPARE_SHARE[1]))


def is_filler(component, master):
    return "SPACER" in master["class"] or component["master"].startswith(("FILLER", "DECAP"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--outline", default="flow/outlines/link_tracker.tcl",
                        help="outline settings of the layout (flow/outlines)")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--used", help="spare cells that a metal-only fix uses, one a line")
    args = parser.parse_args()

    try:
        used = set()
        if args.used:
            with open(args.used) as handle:
                used = {line.strip() for line in handle if line.strip()}
        if not args.platform:
            raise Unreadable("no platform folder (PLATFORM_DIR)")
        lefs = [path for path in glob.glob(os.path.join(args.platform, "lef", "*.lef"))
                if re.search(r"(_28_(L|R|SL)_1x_|fakeram_256x128|fakeregfile_128x64)", path)]
        masters = read_lef_masters(lefs)
        technology = glob.glob(os.path.join(args.platform, "lef", "asap7_tech_*.lef"))
        if len(technology) != 1:
            raise Unreadable("%d technology LEFs in %s" % (len(technology), args.platform))
        directions = read_layer_directions(technology[0])
        outline = Outline(args.outline)
        settings = read_settings(args.flow, outline)
        limits = read_limits(args.limits)
        placed = read_def(args.placed)
        floorplan = read_def(args.floorplan_def)
        for design in (placed, floorplan):
            if design["name"] != outline.design:
                raise Unreadable("DEF of %s, outline settings of %s (%s)"
                                 % (design["name"], outline.design, args.outline))
        for name, component in placed["components"].items():
            if component["master"] not in masters:
                raise Unreadable("no LEF for %s (%s)" % (component["master"], name))
        frame = Frame(outline, placed)
        core = check_outline(placed, floorplan, masters, settings, frame)
        check_macros(placed, masters, core, settings, outline)
        check_pins(placed, frame, outline, directions)
        check_scan(placed, masters, settings)
        check_layers(placed, settings, limits)
        check_spares(placed, masters, core, used, outline.word("lane_band_edge"))
    except (OSError, Unreadable, OutlineError, ValueError, IndexError, KeyError) as error:
        fail("cannot check: %s: %s" % (type(error).__name__, error))

    if failures:
        print("floorplan check failed: %d misses" % len(failures))
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
