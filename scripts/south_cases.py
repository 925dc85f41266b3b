#!/usr/bin/env python3
"""Worked figures of the release 1.5 review, measured on a placed layout of link_tracker_south.

Reads the placed DEF (7_placed.def) of the derivative with the kit's LEFs, the
outline settings for the bump plan, the logs of the scan stitch and the clock
tree stage, the synthesized netlist and, for comparison, link_tracker's bump
feed points. Prints the figures of the review's cases (a) to (j) in *Design
review of link_tracker*, section Release 1.5 review. Distances are x plus y,
between cell origins unless a centre or a box is named. Stops with a message
and a non-zero exit on a missing or unreadable input.
"""

import argparse
import collections
import glob
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_sources import POINTS, PAD_UM, bump_plan  # noqa: E402

REACH = 25.0
ROW = 0.27
TRACKS = {"M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
TX_FLOP = re.compile(r"u_transmit_framer\.|u_transmit_fifo\.(read_flit_q|rd_ptr|u_wr_ptr_sync|u_tx_handshake)|u_tx_reset_sync\.")
KIT_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")
SRAMS = ("fakeram_256x128", "fakeregfile_128x64")


def fail(message):
    raise SystemExit(f"south_cases: {message}")


def unescape(name):
    return name.replace("\\", "")


# LEF sizes
def read_sizes(platform):
    paths = glob.glob(os.path.join(platform, "lef", "*.lef"))
    if not paths:
        fail(f"no LEF files in {platform}/lef")
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


# DEF sections
def read_def(path):
    design = {"components": {}, "pins": {}, "regions": {}, "groups": {}, "blockages": [], "straps": [],
              "vias": [], "rows": []}
    section = None
    text = []
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = float(line.split()[3])
                continue
            if line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = values
                continue
            if line.startswith("ROW "):
                words = line.split()
                design["rows"].append((int(words[3]), int(words[4])))
                continue
            match = re.match(r"(VIAS|COMPONENTS|PINS|REGIONS|GROUPS|BLOCKAGES|SPECIALNETS|NETS)\b", line)
            if match:
                section = match.group(1)
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "VIAS":
                found = re.match(r"\s*-\s+(\S+)", line)
                if found:
                    design["vias"].append(found.group(1))
            elif section == "COMPONENTS":
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 line)
                if found:
                    design["components"][unescape(found.group(1))] = (
                        found.group(2), int(found.group(4)), int(found.group(5)), found.group(6), found.group(3))
            elif section in ("PINS", "GROUPS"):
                text.append(line)
                if line.rstrip().endswith(";"):
                    statement = " ".join(text)
                    text = []
                    if section == "PINS":
                        name = re.match(r"\s*-\s+(\S+)", statement)
                        layer = re.search(r"\+ LAYER (\S+)", statement)
                        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                        if name and layer and place and name.group(1) not in ("VDD", "VSS"):
                            design["pins"][unescape(name.group(1))] = (layer.group(1), int(place.group(1)),
                                                                      int(place.group(2)))
                    else:
                        words = statement.replace(";", " ").split()
                        if len(words) > 1:
                            region = [word for word in words if word.startswith("lane_band")]
                            members = [unescape(word) for word in words[2:] if word not in ("+", "REGION")
                                       and not word.startswith("lane_band")]
                            design["groups"][words[1]] = (region[0] if region else None, members)
            elif section == "REGIONS":
                found = re.match(r"\s*-\s+(\S+)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)", line)
                if found:
                    design["regions"][found.group(1)] = [int(found.group(index)) for index in range(2, 6)]
            elif section == "BLOCKAGES":
                found = re.search(r"PLACEMENT \+ SOFT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
                if found:
                    design["blockages"].append([int(value) for value in found.groups()])
            elif section == "SPECIALNETS":
                found = re.match(r"\s*-\s+(\S+)", line)
                if found:
                    net = found.group(1)
                found = re.search(r"(M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if found:
                    layer, width, x0, y0, x1, y1 = found.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    design["straps"].append((net, layer, int(width), int(x0), int(y0), int(x1), int(y1)))
    for key in ("dbu", "die"):
        if key not in design:
            fail(f"{path}: no {key}")
    for key in ("components", "pins", "regions", "blockages", "straps", "rows"):
        if not design[key]:
            fail(f"{path}: no {key}")
    scale = design["dbu"]
    design["die"] = [value / scale for value in design["die"]]
    design["components"] = {name: (master, x / scale, y / scale, orient, status)
                            for name, (master, x, y, orient, status) in design["components"].items()}
    design["pins"] = {name: (layer, x / scale, y / scale) for name, (layer, x, y) in design["pins"].items()}
    design["regions"] = {name: [value / scale for value in box] for name, box in design["regions"].items()}
    design["blockages"] = [[value / scale for value in box] for box in design["blockages"]]
    design["straps"] = [(net, layer, width / scale, x0 / scale, y0 / scale, x1 / scale, y1 / scale)
                        for net, layer, width, x0, y0, x1, y1 in design["straps"]]
    design["rows"] = [(x / scale, y / scale) for x, y in design["rows"]]
    return design


# Geometry
def box_of(design, sizes, name):
    master, x, y, orient, _ = design["components"][name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def cell_area(design, sizes, name):
    width, height = sizes[design["components"][name][0]]
    return width * height


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def to_box(point, box):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return dx + dy


def apart(one, two):
    return abs(one[0] - two[0]) + abs(one[1] - two[1])


def inside(point, box):
    return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


def points(design, pattern):
    regex = re.compile(pattern)
    return {name: (value[1], value[2]) for name, value in design["components"].items() if regex.search(name)}


def spread(found):
    if not found:
        return None
    xs = sorted(point[0] for point in found)
    ys = sorted(point[1] for point in found)
    count = len(xs)
    return {"count": count, "median": (xs[count // 2], ys[count // 2]),
            "x": (xs[count // 10], xs[(9 * count) // 10]), "y": (ys[count // 10], ys[(9 * count) // 10])}


def describe(label, found):
    figure = spread(list(found))
    if figure is None:
        fail(f"no cells for {label}")
    print("  %-34s %5d flops, median (%.1f, %.1f), 80%% in x %.1f to %.1f, y %.1f to %.1f" % (
        label, figure["count"], *figure["median"], *figure["x"], *figure["y"]))
    return figure


def bit_pairs(design, source, target):
    """Distances between flops whose names differ only in the pattern's groups, paired by bit."""
    sources = {}
    for name, point in points(design, source).items():
        sources.setdefault(re.search(source, name).group("bit"), []).append(point)
    distances = []
    for name, point in points(design, target).items():
        for start in sources.get(re.search(target, name).group("bit"), []):
            distances.append(apart(start, point))
    return distances


# Outline and edges
def case_pins(design, macros):
    width, height = design["die"][2], design["die"][3]
    edges = collections.defaultdict(list)
    for name, (layer, x, y) in design["pins"].items():
        if y < 0.5:
            edges["south"].append((x, layer, name))
        elif y > height - 0.5:
            edges["north"].append((x, layer, name))
        elif x < 0.5:
            edges["west"].append((y, layer, name))
        elif x > width - 0.5:
            edges["east"].append((y, layer, name))
        else:
            fail(f"pin {name} is not on an edge")
    print("(a) pins by edge")
    for edge in ("south", "north", "west", "east"):
        found = sorted(edges[edge])
        if not found:
            fail(f"no pins on the {edge} edge")
        length = width if edge in ("south", "north") else height
        layers = collections.Counter(layer for _, layer, _ in found)
        line = "  %-5s %4d pins on %.2f um (%.2f to %.2f), %.3f um apart on average" % (
            edge, len(found), length, found[0][0], found[-1][0], (found[-1][0] - found[0][0]) / max(1, len(found) - 1))
        print(line)
        for layer in sorted(layers):
            places = [place for place, pin_layer, _ in found if pin_layer == layer]
            gaps = [second - first for first, second in zip(places, places[1:])]
            if gaps:
                print("        %s %4d pins, same-layer gap at least %.3f um (%.1f tracks), %.3f on average (%.1f tracks)"
                      % (layer, len(places), min(gaps), min(gaps) / TRACKS[layer],
                         statistics.mean(gaps), statistics.mean(gaps) / TRACKS[layer]))

    # pins with a supply strap of their own layer on their track, inside the core margin
    for edge in ("south", "north"):
        near = []
        for place, layer, name in edges[edge]:
            for net, strap_layer, strap_width, x0, y0, x1, y1 in design["straps"]:
                if strap_layer != layer or x0 != x1 or abs(place - x0) >= strap_width / 2 + 0.04:
                    continue
                gap = y0 if edge == "south" else height - y1
                if gap < 1.0:
                    near.append("%s (%s, %.2f um)" % (name, net, gap))
                    break
        print("  %s pins in line with a supply strap of their layer that ends less than 1 um from the edge: %d%s"
              % (edge, len(near), ": " + ", ".join(near) if near else ""))

    # fabric pins in front of the macros flush with the north edge, and their channels
    top = max(box[3] for box in macros.values())
    flush = [box for box in macros.values() if box[3] > top - 0.01]
    channels = [box for box in design["blockages"] if box[3] > top - 0.01]
    over_macros = sum(1 for place, _, _ in edges["north"] if any(box[0] <= place <= box[2] for box in flush))
    over_channels = sum(1 for place, _, _ in edges["north"]
                        if any(box[0] <= place <= box[2] for box in channels)
                        and not any(box[0] <= place <= box[2] for box in flush))
    print("  north pins in front of a macro flush with the north edge: %d, in front of its pin channel: %d"
          % (over_macros, over_channels))
    return edges


# Lane bands, readers and Gray buses
def case_bands(design, sizes):
    print("(b) lane bands")
    bands = {}
    for name, box in design["regions"].items():
        found = re.fullmatch(r"lane_band_(\d)", name)
        if found:
            bands[int(found.group(1))] = box
    if sorted(bands) != list(range(8)):
        fail(f"lane bands {sorted(bands)}")
    for lane, box in sorted(bands.items()):
        group = [members for region, members in design["groups"].values() if region == f"lane_band_{lane}"]
        if len(group) != 1:
            fail(f"lane band {lane} has {len(group)} groups")
        members = group[0]
        area = sum(cell_area(design, sizes, name) for name in members if name in design["components"])
        band_area = (box[2] - box[0]) * (box[3] - box[1])
        reader = points(design, rf"^g_lane\[{lane}\]\.u_elastic_reader\.")
        reader_figure = spread(reader.values())
        farthest = max(to_box(point, box) for point in reader.values())
        write = bit_pairs(design, rf"^g_lane\[{lane}\]\.u_lane_receiver\.wr_ptr_gray_q\[(?P<bit>\d)\]",
                          rf"^g_lane\[{lane}\]\.u_elastic_reader\.u_wr_ptr_sync\.stage1_q\[(?P<bit>\d)\]")
        read = bit_pairs(design, rf"^g_lane\[{lane}\]\.u_elastic_reader\.rd_ptr_gray_q\[(?P<bit>\d)\]",
                         rf"^g_lane\[{lane}\]\.u_lane_receiver\.u_rd_ptr_sync\.stage1_q\[(?P<bit>\d)\]")
        words = bit_pairs(design, rf"^g_lane\[{lane}\]\.u_lane_receiver\.g_entry\[\d\]\.buffer_q\[(?P<bit>\d+)\]",
                          rf"^g_lane\[{lane}\]\.u_elastic_reader\.read_word_q\[(?P<bit>\d+)\]")
        if len(write) != 4 or len(read) != 4 or len(words) != 8 * 36:
            fail(f"lane {lane}: {len(write)} write and {len(read)} read pointer bits, {len(words)} buffer words")
        print("  lane %d: band x %.2f to %.2f, y %.2f to %.2f (%.2f x %.2f um, %.1f um2), %d cells, %.1f um2 (%.1f%%)"
              % (lane, box[0], box[2], box[1], box[3], box[2] - box[0], box[3] - box[1], band_area,
                 len(members), area, 100 * area / band_area))
        print("          reader median (%.1f, %.1f), farthest reader cell %.1f um from the band; Gray write pointer "
              "%.1f to %.1f um, read pointer %.1f to %.1f um, buffer words up to %.1f um"
              % (*reader_figure["median"], farthest, min(write), max(write), min(read), max(read), max(words)))
    fifo_write = bit_pairs(design, r"^u_transmit_fifo\.wr_ptr_gray_q\[(?P<bit>\d)\]",
                           r"^u_transmit_fifo\.u_wr_ptr_sync\.stage1_q\[(?P<bit>\d)\]")
    fifo_read = bit_pairs(design, r"^u_transmit_fifo\.rd_ptr_gray_q\[(?P<bit>\d)\]",
                          r"^u_transmit_fifo\.u_rd_ptr_sync\.stage1_q\[(?P<bit>\d)\]")
    fifo_words = bit_pairs(design, r"^u_transmit_fifo\.g_entry\[\d\]\.fifo_q\[(?P<bit>\d+)\]",
                           r"^u_transmit_fifo\.read_flit_q\[(?P<bit>\d+)\]")
    if len(fifo_write) != 4 or len(fifo_read) != 4 or len(fifo_words) != 8 * 256:
        fail("transmit FIFO pointers or words not found")
    print("  transmit FIFO: Gray write pointer %.1f to %.1f um, read pointer %.1f to %.1f um, words up to %.1f um"
          % (min(fifo_write), max(fifo_write), min(fifo_read), max(fifo_read), max(fifo_words)))
    return bands


# Macros, channels and regions
def case_macros(design, sizes, bands):
    print("(c) macros and channels")
    macros = {}
    for name, (master, x, y, orient, status) in sorted(design["components"].items()):
        if master in SRAMS:
            box = box_of(design, sizes, name)
            macros[name] = box
            edge = "east" if orient == "FN" else "west"
            print("  %-52s %-18s %-2s x %7.2f to %7.2f, y %7.2f to %7.2f, pins %s" % (
                name, master, orient, box[0], box[2], box[1], box[3], edge))
    if len(macros) != 8:
        fail(f"{len(macros)} SRAMs placed")
    for box in design["blockages"]:
        print("  soft blockage x %7.2f to %7.2f, y %7.2f to %7.2f (%.2f x %.2f um)"
              % (box[0], box[2], box[1], box[3], box[2] - box[0], box[3] - box[1]))
    core = core_box(design)
    print("  core x %.2f to %.2f, y %.2f to %.2f" % (core[0], core[2], core[1], core[3]))

    # regions between the macros, by their cell area
    replay = sorted((box for name, box in macros.items() if "replay" in name), key=lambda box: box[0])
    header = sorted((box for name, box in macros.items() if "header" in name), key=lambda box: box[0])
    staging = [box for name, box in macros.items() if "staging" in name]
    replay_channels = [box for box in design["blockages"] if abs(box[1] - replay[0][1]) < 0.01]
    below_header = [box for box in design["blockages"] if abs(box[3] - header[0][1]) < 0.01]
    staging_channel = [box for box in design["blockages"] if abs(box[2] - min(b[0] for b in staging)) < 0.01]
    header_channels = [box for box in design["blockages"] if abs(box[1] - header[0][1]) < 0.01]
    if len(replay_channels) != 2 or len(below_header) != 1 or len(staging_channel) != 1 or len(header_channels) != 2:
        fail("the pin channels and the strip below the header pair are not where the plan puts them")
    bands_top = max(box[3] for box in bands.values())
    regions = [
        ("transmit row", [core[0], core[1], min(box[0] for box in bands.values()), replay[0][1]]),
        ("west strip", [core[0], replay[0][1], replay[0][0], replay[0][3]]),
        ("northwest block", [core[0], replay[0][3], min(box[0] for box in header_channels), core[3]]),
        ("middle column", [max(box[2] for box in replay_channels), bands_top, staging_channel[0][0],
                           below_header[0][1]]),
        ("completion output", [header[-1][2], below_header[0][1], staging_channel[0][0], core[3]]),
        ("lane bands", [min(box[0] for box in bands.values()), core[1], core[2], bands_top]),
    ]
    placed = [(name, centre(box_of(design, sizes, name))) for name, value in design["components"].items()
              if value[0] not in SRAMS]
    for label, box in regions:
        cells = [name for name, point in placed if inside(point, box)]
        area = sum(cell_area(design, sizes, name) for name in cells)
        size = (box[2] - box[0]) * (box[3] - box[1])
        print("  %-17s x %6.2f to %6.2f, y %6.2f to %6.2f (%5.1f x %5.1f um): %5d cells, %6.1f um2, %4.1f%%"
              % (label, box[0], box[2], box[1], box[3], box[2] - box[0], box[3] - box[1], len(cells), area,
                 100 * area / size))
    return macros


def core_box(design):
    x0 = min(x for x, _ in design["rows"])
    y0 = min(y for _, y in design["rows"])
    y1 = max(y for _, y in design["rows"]) + ROW
    x1 = design["die"][2] - x0
    return [x0, y0, x1, y1]


# Units along the streams
def case_streams(design, macros):
    print("(d) flit, completion and request paths")
    flit = describe("deskew flit register rx_flit_q", points(design, r"^u_deskew_framer\.rx_flit_q").values())
    decoder = describe("flit decoder", points(design, r"u_flit_decoder\.").values())
    hold = describe("match unit read data hold_q", points(design, r"u_match_unit\.hold_q").values())
    output = describe("completion register fab_cpl_data", points(design, r"u_match_unit\.fab_cpl_data").values())
    intake = describe("intake entries", points(design, r"u_request_intake\.g_entry").values())
    window = describe("packer window", points(design, r"u_transmit_packer\.window_q").values())
    fifo = describe("transmit FIFO entries", points(design, r"u_transmit_fifo\.g_entry").values())
    framer = describe("transmit framer data_q", points(design, r"u_transmit_framer\.data_q").values())
    print("  medians apart: flit register to decoder %.1f um, decoder to hold_q %.1f um, hold_q to completion "
          "register %.1f um, intake to packer window %.1f um, window to FIFO %.1f um, FIFO to framer %.1f um"
          % (apart(flit["median"], decoder["median"]), apart(decoder["median"], hold["median"]),
             apart(hold["median"], output["median"]), apart(intake["median"], window["median"]),
             apart(window["median"], fifo["median"]), apart(fifo["median"], framer["median"])))
    beat = describe("decoder payload beat_data", points(design, r"u_flit_decoder\.beat_data").values())
    staging = sorted((box for name, box in macros.items() if "staging" in name), key=lambda box: box[1])
    for index, box in enumerate(staging):
        pin_edge = (box[0], (box[1] + box[3]) / 2)
        print("  staging bank %d pins (%.1f, %.1f): %.1f um from the beat_data median, %.1f um to the hold_q median"
              % (index, *pin_edge, apart(beat["median"], pin_edge), apart(pin_edge, hold["median"])))
    pins = design["pins"]
    to_pin = []
    for name, point in points(design, r"u_match_unit\.fab_cpl_data\[(\d+)\]").items():
        bit = re.search(r"fab_cpl_data\[(\d+)\]", name).group(1)
        pin = pins.get(f"fab_cpl_data[{bit}]")
        if pin is None:
            fail(f"no pin fab_cpl_data[{bit}]")
        to_pin.append(apart(point, pin[1:]))
    print("  completion data register to its pin: median %.1f um, at most %.1f um"
          % (statistics.median(to_pin), max(to_pin)))
    tx = []
    for name, point in points(design, r"u_transmit_framer\.data_q\[(\d+)\]").items():
        bit = re.search(r"data_q\[(\d+)\]", name).group(1)
        tx.append(apart(point, pins[f"pipe_tx_data[{bit}]"][1:]))
    print("  transmit output register to its pin: median %.1f um, at most %.1f um" % (statistics.median(tx), max(tx)))


# CAM and retry path
def case_cam(design, macros):
    print("(e) CAM broadcast and retry path")
    head = describe("intake head hash register", points(design, r"u_request_intake\.g_entry\[0\]\.entry_hash_q").values())
    cam = points(design, r"u_transaction_table\.g_entry\[\d+\]\.hash_q")
    describe("CAM hash bits", cam.values())
    valid = describe("entry valid bits", points(design, r"u_transaction_table\.g_entry\[\d+\]\.valid_q").values())
    reach = sorted(apart(head["median"], point) for point in cam.values())
    box = [min(p[0] for p in cam.values()), min(p[1] for p in cam.values()),
           max(p[0] for p in cam.values()), max(p[1] for p in cam.values())]
    print("  CAM bits in x %.1f to %.1f, y %.1f to %.1f; from the head hash register %.1f um at the median, "
          "%.1f um at 90%%, %.1f um at most" % (box[0], box[2], box[1], box[3], reach[len(reach) // 2],
                                                 reach[(9 * len(reach)) // 10], reach[-1]))
    retry = describe("replay unit", points(design, r"u_replay_unit\.").values())
    decoder = spread(points(design, r"u_flit_decoder\.").values())
    replay = sorted((box for name, box in macros.items() if "replay" in name), key=lambda box: box[0])
    for index, ram in enumerate(replay):
        pin_edge = (ram[2], (ram[1] + ram[3]) / 2)
        print("  replay bank %d pins (%.1f, %.1f): %.1f um to the replay unit median"
              % (index, *pin_edge, apart(pin_edge, retry["median"])))
    print("  medians apart: decoder to entry valid bits %.1f um, valid bits to replay unit %.1f um"
          % (apart(decoder["median"], valid["median"]), apart(valid["median"], retry["median"])))


# Grid and bumps
def case_grid(design, macros, outline, base_sources, base_die):
    print("(f) grid and bump points")
    rows, first_column, column_pitch, columns = bump_plan(outline)
    straps = collections.defaultdict(list)
    for net, layer, width, x0, y0, x1, y1 in design["straps"]:
        if layer == "M9":
            straps[net].append((x0, y0, y1))
    feeds = {"VDD": [], "VSS": []}
    pads = {"VDD": [], "VSS": []}
    for row, centre_y in enumerate(rows):
        for column in range(columns):
            centre_x = first_column + column * column_pitch
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            pads[net].append((centre_x, centre_y))
            under = [strap for strap in straps[net] if abs(strap[0] - centre_x) <= PAD_UM / 2]
            if not under:
                fail(f"no {net} strap under the pad at ({centre_x}, {centre_y})")
            for x, _, _ in under:
                for index in range(POINTS):
                    feeds[net].append((x, centre_y - PAD_UM / 2 + index * PAD_UM / (POINTS - 1)))
    width, height = design["die"][2], design["die"][3]
    east_pad = first_column + (columns - 1) * column_pitch + PAD_UM / 2
    north_pad = rows[-1] + PAD_UM / 2
    print("  %d pads (%d VDD, %d VSS), %d VDD and %d VSS feed points; M9 straps %d VDD, %d VSS; the pads leave "
          "%.1f um at the east edge and %.1f um at the north edge uncovered"
          % (len(pads["VDD"]) + len(pads["VSS"]), len(pads["VDD"]), len(pads["VSS"]), len(feeds["VDD"]),
             len(feeds["VSS"]), len(straps["VDD"]), len(straps["VSS"]), width - east_pad, height - north_pad))
    for name, box in sorted(macros.items()):
        middle = centre(box)
        nearest = {net: min(apart(middle, point) for point in feeds[net]) for net in feeds}
        farthest = {net: max(min(apart(corner, point) for point in feeds[net])
                             for corner in ((box[0], box[1]), (box[0], box[3]), (box[2], box[1]), (box[2], box[3])))
                    for net in feeds}
        print("  %-52s centre to the nearest feed VDD %.1f um, VSS %.1f um; farthest corner VDD %.1f, VSS %.1f"
              % (name, nearest["VDD"], nearest["VSS"], farthest["VDD"], farthest["VSS"]))
    for net in feeds:
        distance, point = farthest_point(core_box(design), feeds[net])
        print("  farthest core point from a %s feed: %.1f um at (%.0f, %.0f)" % (net, distance, *point))
    if base_sources:
        base_feeds = read_sources(base_sources)
        margin = core_box(design)[0]
        base_core = [margin, margin, base_die[0] - margin, base_die[1] - margin]
        for net in base_feeds:
            distance, point = farthest_point(base_core, base_feeds[net])
            print("  link_tracker (%s, die %.2f x %.2f um): farthest core point from a %s feed %.1f um at (%.0f, %.0f)"
                  % (base_sources, *base_die, net, distance, *point))


def farthest_point(core, feeds):
    worst = (0.0, None)
    y = core[1]
    while y <= core[3]:
        x = core[0]
        while x <= core[2]:
            distance = min(apart((x, y), point) for point in feeds)
            if distance > worst[0]:
                worst = (distance, (x, y))
            x += 1.0
        y += 1.0
    return worst


def read_sources(path):
    feeds = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"sources\.(VDD|VSS) = \[(.*)\]\s*$", line)
            if found:
                feeds[found.group(1)] = [(float(x), float(y)) for x, y in
                                         re.findall(r'\["M9", ([\d.]+), ([\d.]+)\]', found.group(2))]
    if sorted(feeds) != ["VDD", "VSS"] or not all(feeds.values()):
        fail(f"{path}: no feed points of VDD and VSS")
    return feeds


# Clock roots and trees, from the clock tree stage's log
def case_tree(design, macros, cts_log):
    print("(g) core tree")
    roots = {}
    table = []
    with open(cts_log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        found = re.match(r"(\S+)\s+root\s+(\S+)\s+(\S+)\s+at\s+([\d.]+)\s+([\d.]+),\s+(\d+) loads", line)
        if found:
            roots[found.group(1)] = (float(found.group(4)), float(found.group(5)))
    if "core_clk" not in roots:
        fail(f"{cts_log}: no core_clk root")
    after = [index for index, line in enumerate(lines) if line.startswith("clock trees after repair")]
    if not after:
        fail(f"{cts_log}: no table of the trees after repair")
    for line in lines[after[-1] + 2:]:
        found = re.match(r"(\S+)\s+(slow|fast)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", line)
        if not found:
            break
        table.append(found.groups())
    root = roots["core_clk"]
    print("  core_clk root at (%.2f, %.2f)" % root)
    for clock, corner, pins, earliest, latest, mean, width in table:
        if corner == "slow":
            print("  %-9s SS %5s registers, earliest %s ps, latest %s ps, mean %s ps (early and late arrivals)"
                  % (clock, pins, earliest, latest, mean))
    sram_pins = [line for line in lines if re.search(r"u_icg on \S+: [\d.]+ ps before, [\d.]+ ps now", line)]
    arrivals = [float(re.search(r"([\d.]+) ps now", line).group(1)) for line in sram_pins]
    if arrivals:
        print("  SRAM clock pins at SS after their taps: %.1f to %.1f ps (%d pins)"
              % (min(arrivals), max(arrivals), len(arrivals)))
    corners = [(x, y) for x in (design["die"][0], design["die"][2]) for y in (design["die"][1], design["die"][3])]
    print("  die corners from the root: %s um" % ", ".join("%.1f" % apart(root, corner) for corner in corners))
    for name, box in sorted(macros.items()):
        pin_x = box[2] if design["components"][name][3] == "FN" else box[0]
        far = max(apart(root, (pin_x, box[1])), apart(root, (pin_x, box[3])))
        print("  %-52s pin edge up to %.1f um from the root" % (name, far))
    flops = [((value[1], value[2])) for name, value in design["components"].items()
             if value[0].startswith(("SDF", "DFF")) and not name.startswith("spare_")
             and not re.match(r"g_lane\[\d\]\.(u_lane_receiver|u_rx_reset_sync)\.", name)
             and not re.match(r"u_transmit_framer\.", name)]
    distances = sorted(apart(root, point) for point in flops)
    print("  flops outside the lanes and the framer: %d, from the root %.1f um at the median, %.1f at 99%%, "
          "%.1f at most" % (len(distances), distances[len(distances) // 2], distances[(99 * len(distances)) // 100],
                            distances[-1]))


# Spare reach
def case_spares(design, sizes, bands, macros):
    print("(h) spare reach")
    groups = collections.defaultdict(list)
    for name in design["components"]:
        found = re.match(r"spare_((c|t|l)\d+)_", name)
        if found:
            groups[found.group(1)].append(name)
    if not groups:
        fail("no spare cells")
    boxes = {}
    for group, members in groups.items():
        member_boxes = [box_of(design, sizes, name) for name in members]
        boxes[group] = [min(b[0] for b in member_boxes), min(b[1] for b in member_boxes),
                        max(b[2] for b in member_boxes), max(b[3] for b in member_boxes)]
    kinds = collections.Counter(group[0] for group in groups)
    print("  %d groups (%d core, %d transmit, %d lane), %d cells"
          % (len(groups), kinds["c"], kinds["t"], kinds["l"], sum(len(members) for members in groups.values())))
    core = core_box(design)
    bands_west = min(box[0] for box in bands.values())
    macro_south = min(box[1] for box in macros.values())
    transmit = [core[0], core[1], bands_west, macro_south]
    print("  transmit region x %.2f to %.2f, y %.2f to %.2f" % (transmit[0], transmit[2], transmit[1], transmit[3]))
    worst = {}
    beyond = collections.Counter()
    counted = collections.Counter()
    channel_logic = collections.Counter()
    transmit_flops = collections.Counter()
    for name, (master, x, y, orient, status) in design["components"].items():
        if name.startswith("spare_") or master in SRAMS or master.startswith("TAPCELL"):
            continue
        point = centre(box_of(design, sizes, name))
        if inside(point, transmit) and master.startswith(("SDF", "DFF")):
            transmit_flops["tx_clk" if TX_FLOP.match(name) else "core_clk"] += 1
        blockage = [index for index, box in enumerate(design["blockages"]) if inside(point, box)]
        if blockage:
            region = "channel %d" % blockage[0]
            candidates = [group for group in groups if group[0] in "ct"]
            if not master.startswith(("BUF", "INV", "HB", "TIE")):
                kind = "register" if master.startswith(("SDF", "DFF", "DLL")) else "gate"
                channel_logic[(kind, "all")] += 1
                if min(to_box(point, boxes[group]) for group in candidates) > REACH:
                    channel_logic[(kind, "beyond")] += 1
        elif any(inside(point, box) for box in bands.values()):
            lane = [lane for lane, box in bands.items() if inside(point, box)][0]
            region = f"lane {lane}"
            candidates = [f"l{lane}"]
        elif inside(point, transmit):
            region = "transmit"
            candidates = [group for group in groups if group[0] == "t"]
        else:
            region = "core"
            candidates = [group for group in groups if group[0] in "ct"]
        distance = min(to_box(point, boxes[group]) for group in candidates)
        counted[region] += 1
        if distance > worst.get(region, (0.0, ""))[0]:
            worst[region] = (distance, name)
        if distance > REACH:
            beyond[region] += 1
    for region in sorted(counted):
        distance, name = worst.get(region, (0.0, ""))
        print("  %-10s %6d cells, farthest %.1f um (%s), beyond %.0f um: %d"
              % (region, counted[region], distance, name, REACH, beyond[region]))
    print("  logic in the channels and strips (not buffers, inverters or ties): %d gates, %d beyond %.0f um; "
          "%d registers, %d beyond" % (channel_logic[("gate", "all")], channel_logic[("gate", "beyond")], REACH,
                                      channel_logic[("register", "all")], channel_logic[("register", "beyond")]))
    print("  flops standing in the transmit region: %d on tx_clk, %d on core_clk"
          % (transmit_flops["tx_clk"], transmit_flops["core_clk"]))


# Chains and scan ports
def case_chains(design, stitch_log):
    print("(i) scan chains")
    chains = []
    with open(stitch_log) as handle:
        for line in handle:
            found = re.match(r"chain\s+(\d+):\s+(\d+) flops, from (\S+) to (\S+)", line)
            if found:
                chains.append((int(found.group(1)), int(found.group(2)), unescape(found.group(3)),
                               unescape(found.group(4))))
            found = re.match(r"domain (\S+)\s+(\d+) flops", line)
            if found:
                print("  domain %-14s %5s flops" % found.groups())
    if len(chains) != 32:
        fail(f"{stitch_log}: {len(chains)} chains")
    print("  chains of %d to %d flops" % (min(chain[1] for chain in chains), max(chain[1] for chain in chains)))
    heads = []
    tails = []
    for index, _, first, last in chains:
        for name in (first, last):
            if name not in design["components"]:
                fail(f"chain {index}: no placed flop {name}")
        heads.append(apart(design["pins"][f"scan_in[{index}]"][1:], design["components"][first][1:3]))
        tails.append(apart(design["components"][last][1:3], design["pins"][f"scan_out[{index}]"][1:]))
    print("  scan_in to the chain's first flop: median %.1f um, at most %.1f um; last flop to scan_out: median %.1f "
          "um, at most %.1f um" % (statistics.median(heads), max(heads), statistics.median(tails), max(tails)))


# Names that the views hold
def case_names(design, netlist):
    print("(j) names")
    modules = []
    masters = collections.Counter()
    with open(netlist) as handle:
        for line in handle:
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                modules.append(found.group(1))
                continue
            found = re.match(r"\s+(\w+)\s+(\\?\S+)\s*\(", line)
            if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                masters[found.group(1)] += 1
    if not modules:
        fail(f"{netlist}: no module")
    own = sorted(master for master in masters if master not in SRAMS and not master.endswith(KIT_SUFFIXES))
    print("  netlist modules: %s; %d cell masters, of them outside the kit and its SRAMs: %s"
          % (", ".join(modules), len(masters), ", ".join(own) or "none"))
    placed = collections.Counter(value[0] for value in design["components"].values())
    own = sorted(master for master in placed if master not in SRAMS and not master.endswith(KIT_SUFFIXES))
    print("  placed masters outside the kit and its SRAMs: %s" % (", ".join(own) or "none"))
    print("  vias that the layout defines (%d): %s" % (len(design["vias"]), ", ".join(design["vias"])))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, help="placed DEF of link_tracker_south (7_placed.def)")
    parser.add_argument("--outline", required=True, help="outline settings of link_tracker_south")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"), help="the kit's platform folder")
    parser.add_argument("--stitch-log", required=True, help="log of the scan stitch stage (6_stitched.log)")
    parser.add_argument("--cts-log", required=True, help="log of the clock tree stage (8_cts.log)")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--base-sources", help="bump feed points of link_tracker, for comparison")
    parser.add_argument("--base-die", type=float, nargs=2, default=(191.16, 127.44), help="link_tracker's die in um")
    args = parser.parse_args()
    for path in (args.placed, args.outline, args.stitch_log, args.cts_log, args.netlist):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    if not args.platform or not os.path.isdir(args.platform):
        fail("no platform folder (--platform or PLATFORM_DIR)")

    sizes = read_sizes(args.platform)
    design = read_def(args.placed)
    missing = sorted({value[0] for value in design["components"].values()} - set(sizes))
    if missing:
        fail(f"no LEF size for {', '.join(missing[:4])}")
    macros = {name: box_of(design, sizes, name) for name, value in design["components"].items() if value[0] in SRAMS}
    case_pins(design, macros)
    bands = case_bands(design, sizes)
    case_macros(design, sizes, bands)
    case_streams(design, macros)
    case_cam(design, macros)
    case_grid(design, macros, args.outline, args.base_sources, args.base_die)
    case_tree(design, macros, args.cts_log)
    case_spares(design, sizes, bands, macros)
    case_chains(design, args.stitch_log)
    case_names(design, args.netlist)


if __name__ == "__main__":
    sys.exit(main())
