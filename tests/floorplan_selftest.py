#!/usr/bin/env python3
"""Floorplan check on bad copies of a placed DEF and of its outline settings: each copy must fail its own line."""

import argparse
import glob
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

SCRIPTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts")
CHECK = os.path.join(SCRIPTS, "check_floorplan.py")
sys.path.insert(0, SCRIPTS)
import check_floorplan as floorplan  # noqa: E402

REACH_UM = floorplan.SPARE_REACH_UM


class Layout:
    def __init__(self, path):
        with open(path) as def_file:
            self.lines = def_file.read().split("\n")
        self.sections = {}
        self.die = None
        start = None
        for index, line in enumerate(self.lines):
            words = line.split()
            if words and words[0] == "DIEAREA" and start is None:
                self.die = [int(words[i]) for i in (2, 3, 6, 7)]
            elif words and words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES") and start is None:
                start = (words[0], index)
            elif start and words[:2] == ["END", start[0]]:
                self.sections[start[0]] = (start[1], index)
                start = None
        for name in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
            if name not in self.sections:
                raise SystemExit("no %s section in %s" % (name, path))
        if self.die is None:
            raise SystemExit("no DIEAREA in %s" % path)

        # Net statements by name: their first and last line
        self.nets = {}
        first, last = self.sections["NETS"]
        index = first + 1
        while index < last:
            name = self.lines[index].split()[1]
            end = index
            while not self.lines[end].rstrip().endswith(";"):
                end += 1
            self.nets[name] = (index, end)
            index = end + 1
        self.components = {}
        first, last = self.sections["COMPONENTS"]
        for index in range(first + 1, last):
            words = self.lines[index].split()
            if words and words[0] == "-":
                self.components[words[1]] = index

        # Pins by name: the line of their place
        self.pins = {}
        name = None
        for index in self.section_lines("PINS"):
            words = self.lines[index].split()
            if words and words[0] == "-":
                name = words[1].replace("\\", "")
            if name and ("FIXED" in words or "PLACED" in words):
                self.pins[name] = index

    def section_lines(self, name):
        first, last = self.sections[name]
        return range(first + 1, last)

    def net_with(self, terminal):
        for name, (first, last) in self.nets.items():
            if any(terminal in self.lines[index] for index in range(first, last + 1)):
                return name
        raise SystemExit("no net holds %s" % terminal)

    # Writes a copy with some lines replaced (None drops a line) and the
    # section counts brought in line with the drops.
    def write(self, path, edits):
        lines = list(self.lines)
        for index, text in edits.items():
            lines[index] = text
        for name in ("COMPONENTS", "NETS"):
            first, last = self.sections[name]
            dropped = sum(1 for index in range(first + 1, last) if edits.get(index, "") is None
                          and self.lines[index].lstrip().startswith("- "))
            count = int(lines[first].split()[1]) - dropped
            lines[first] = "%s %d ;" % (name, count)
        with open(path, "w") as def_file:
            def_file.write("\n".join(line for line in lines if line is not None))


def terminal(inst, pin):
    return "( %s %s )" % (inst, pin)


def remove_terminal(text, inst, pin):
    return text.replace(" " + terminal(inst, pin), "").replace(terminal(inst, pin) + " ", "")


# Bad copies
def remove_group(layout, group):
    return remove_groups(layout, [group])


def remove_groups(layout, groups):
    edits = {}
    prefixes = tuple("spare_%s_" % group for group in groups)
    for name, index in layout.components.items():
        if name.startswith(prefixes):
            edits[index] = None
    pattern = re.compile(r" ?\( (?:%s)\S+ \S+ \)" % "|".join(re.escape(prefix) for prefix in prefixes))
    for name, (first, last) in layout.nets.items():
        for index in range(first, last + 1):
            if name.startswith(tuple(prefix + "tie" for prefix in prefixes)):
                edits[index] = None
            elif any(prefix in layout.lines[index] for prefix in prefixes):
                edits[index] = pattern.sub("", layout.lines[index])
    return edits


# Spare groups and the design's cells in the pin channels and kept-free
# strips, from the placed DEF as the check reads it
class Channels:
    def __init__(self, path, platform):
        lefs = [lef for lef in glob.glob(os.path.join(platform, "lef", "*.lef"))
                if re.search(r"(_28_(L|R|SL)_1x_|fakeram_256x128|fakeregfile_128x64)", lef)]
        masters = floorplan.read_lef_masters(lefs)
        design = floorplan.read_def(path)
        dbu = design["dbu"]
        self.boxes = [[value / dbu for value in blockage["box"]] for blockage in design["blockages"]
                      if blockage["soft"]]
        self.groups = {}
        self.cells = []
        for name, component in design["components"].items():
            master = masters[component["master"]]
            if component["place"] is None or not master["class"].startswith("CORE"):
                continue
            box = floorplan.macro_box(component, masters, dbu)
            match = floorplan.SPARE_NAME.match(name)
            if match:
                old = self.groups.get(match.group(1), box)
                self.groups[match.group(1)] = [min(old[0], box[0]), min(old[1], box[1]),
                                               max(old[2], box[2]), max(old[3], box[3])]
            elif not (name.startswith("spare_") or "WELLTAP" in master["class"]
                      or floorplan.is_filler(component, master)):
                self.cells.append((name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))

    def channel_of(self, x, y):
        return next((index for index, box in enumerate(self.boxes) if floorplan.contains(box, x, y)), None)

    def groups_in(self, index):
        return sorted(group for group, box in self.groups.items() if floorplan.inside(box, self.boxes[index]))

    # Core and transmit groups hold core_clk flops and the full mix.
    def reaching(self, x, y):
        return sorted(group for group, box in self.groups.items() if group[0] in "ct"
                      and max(box[0] - x, 0.0, x - box[2]) + max(box[1] - y, 0.0, y - box[3]) <= REACH_UM)


# The groups that reach a cell in a channel are taken out, for the cell that
# needs the fewest, preferring one whose channel and every other keeps a group.
def channel_cell_beyond_reach(layout, channels):
    choices = []
    for name, x, y in channels.cells:
        index = channels.channel_of(x, y)
        if index is None:
            continue
        reaching = channels.reaching(x, y)
        emptied = [other for other in range(len(channels.boxes))
                   if channels.groups_in(other) and set(channels.groups_in(other)) <= set(reaching)]
        choices.append((bool(emptied), len(reaching), name, reaching))
    if not choices:
        raise SystemExit("no cell of the design in a channel or strip")
    _, _, name, reaching = min(choices)
    return name, reaching, remove_groups(layout, reaching)


# Every group of a channel is taken out, for a channel with one group if any.
def channel_group_removed(layout, channels):
    held = {channels.channel_of(x, y) for _, x, y in channels.cells} - {None}
    choices = sorted((len(channels.groups_in(index)), index) for index in held if channels.groups_in(index))
    if not choices:
        raise SystemExit("no channel or strip holds both cells of the design and a group")
    groups = channels.groups_in(choices[0][1])
    return groups, remove_groups(layout, groups)


def overload_tie(layout, group):
    full = None
    other = None
    for name, (first, last) in sorted(layout.nets.items()):
        if not name.startswith("spare_%s_tie" % group):
            continue
        text = " ".join(layout.lines[first:last + 1]).split(" + ")[0]
        terminals = re.findall(r"\( (spare_\S+) (\S+) \)", text)
        if len(terminals) == 9 and full is None:
            full = name
        elif other is None:
            other = (name, terminals[-1])
    if full is None or other is None:
        raise SystemExit("group %s has no full tie net beside another" % group)
    name, (inst, pin) = other
    edits = {}
    for index in range(layout.nets[name][0], layout.nets[name][1] + 1):
        edits[index] = remove_terminal(layout.lines[index], inst, pin)
    first = layout.nets[full][0]
    words = layout.lines[first].split(" )", 1)
    edits[first] = words[0] + " ) " + terminal(inst, pin) + words[1]
    return edits


def move_clock(layout, flop, other_flop):
    source = layout.net_with(terminal(flop, "CLK"))
    target = layout.net_with(terminal(other_flop, "CLK"))
    edits = {}
    for index in range(layout.nets[source][0], layout.nets[source][1] + 1):
        edits[index] = remove_terminal(layout.lines[index], flop, "CLK")
    for index in range(layout.nets[target][0], layout.nets[target][1] + 1):
        text = edits.get(index, layout.lines[index])
        if terminal(other_flop, "CLK") in text:
            edits[index] = text.replace(terminal(other_flop, "CLK"),
                                        terminal(other_flop, "CLK") + " " + terminal(flop, "CLK"))
    return edits


def pin_place(layout, port):
    if port not in layout.pins:
        raise SystemExit("no pin %s" % port)
    index = layout.pins[port]
    x, y = [int(value) for value in re.search(r"\( (-?\d+) (-?\d+) \)", layout.lines[index]).groups()]
    return index, x, y


def move_pin(layout, port, x, y):
    index = layout.pins[port]
    return {index: re.sub(r"\( -?\d+ -?\d+ \)", "( %d %d )" % (x, y), layout.lines[index])}


# The pin is moved to the point across the die's centre, which lies on the
# opposite edge.
def opposite_edge(layout, port):
    _, x, y = pin_place(layout, port)
    return move_pin(layout, port, layout.die[0] + layout.die[2] - x, layout.die[1] + layout.die[3] - y)


def swap_pins(layout, port, other):
    _, x, y = pin_place(layout, port)
    _, other_x, other_y = pin_place(layout, other)
    edits = move_pin(layout, port, other_x, other_y)
    edits.update(move_pin(layout, other, x, y))
    return edits


def macro_named(layout, pattern):
    names = sorted(name for name, index in layout.components.items()
                   if re.search(pattern, name.replace("\\", ""))
                   and re.match(r"\s*- \S+ fake(ram|regfile)_", layout.lines[index]))
    if not names:
        raise SystemExit("no macro matches %s" % pattern)
    return names[0]


def rotate(layout, macro, orientation):
    index = layout.components[macro]
    return {index: re.sub(r"\) (N|FN) ;", ") %s ;" % orientation, layout.lines[index])}


def move_macro(layout, macro, dx, dy):
    index = layout.components[macro]
    x, y = [int(value) for value in re.search(r"\( (-?\d+) (-?\d+) \)", layout.lines[index]).groups()]
    return {index: layout.lines[index].replace("( %d %d )" % (x, y), "( %d %d )" % (x + dx, y + dy))}


# The pin's shape is on the line ahead of its place.
def change_layer(layout, port, layer):
    index = pin_place(layout, port)[0] - 1
    if "+ LAYER" not in layout.lines[index]:
        raise SystemExit("no layer line ahead of the place of %s" % port)
    return {index: re.sub(r"\+ LAYER \S+", "+ LAYER " + layer, layout.lines[index])}


# The pin moves to the layer above or below, which runs the other way.
def turn_layer(layout, port):
    index = pin_place(layout, port)[0] - 1
    layer = re.search(r"\+ LAYER M(\d)", layout.lines[index])
    if not layer:
        raise SystemExit("no layer line ahead of the place of %s" % port)
    number = int(layer.group(1))
    return change_layer(layout, port, "M%d" % (number + 1 if number % 2 == 0 else number - 1))


# The strip below the header pair is the soft blockage that ends at the
# pair's south edge and starts below it; its south half is dropped.
def shorten_strip(layout, header):
    header_y = int(re.search(r"\( -?\d+ (-?\d+) \)", layout.lines[layout.components[header]]).group(1))
    for index in layout.section_lines("BLOCKAGES"):
        numbers = [int(value) for value in re.findall(r"-?\d+", layout.lines[index].split("RECT", 1)[-1])]
        if "SOFT" in layout.lines[index] and len(numbers) == 4 and numbers[3] == header_y and numbers[1] < header_y:
            middle = (numbers[1] + numbers[3]) // 2
            return {index: layout.lines[index].replace("( %d %d )" % (numbers[0], numbers[1]),
                                                       "( %d %d )" % (numbers[0], middle))}
    raise SystemExit("no strip ends at the south edge of %s" % header)


# The west-facing SRAM's channel is the soft blockage whose east edge meets
# the SRAM's west edge; it is cut 2 um narrower.
def narrow_channel(layout, macro):
    x = int(re.search(r"\( (-?\d+) -?\d+ \)", layout.lines[layout.components[macro]]).group(1))
    for index in layout.section_lines("BLOCKAGES"):
        numbers = [int(value) for value in re.findall(r"-?\d+", layout.lines[index].split("RECT", 1)[-1])]
        if "SOFT" in layout.lines[index] and len(numbers) == 4 and numbers[2] == x:
            return {index: layout.lines[index].replace("( %d %d )" % (numbers[0], numbers[1]),
                                                       "( %d %d )" % (numbers[0] + 2000, numbers[1]))}
    raise SystemExit("no channel ends at the west edge of %s" % macro)


def unfix(layout, cell):
    index = layout.components[cell]
    return {index: layout.lines[index].replace("+ FIXED", "+ PLACED")}


def rename(layout, cell, name):
    edits = {layout.components[cell]: layout.lines[layout.components[cell]].replace("- %s " % cell, "- %s " % name)}
    for first, last in layout.nets.values():
        for index in range(first, last + 1):
            if "( %s " % cell in layout.lines[index]:
                edits[index] = layout.lines[index].replace("( %s " % cell, "( %s " % name)
    return edits


def run_check(args, def_path, outline, log_path):
    command = [sys.executable, CHECK, "--def", def_path, "--floorplan-def", args.floorplan_def,
               "--flow", args.flow, "--limits", args.limits, "--outline", outline]
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as log:
        return status, log.read().splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--outline", default="flow/outlines/link_tracker.tcl")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    args = parser.parse_args()
    if not args.platform:
        raise SystemExit("no platform folder (PLATFORM_DIR)")
    os.makedirs(args.work, exist_ok=True)
    start = time.time()

    layout = Layout(args.placed)
    core_groups = sorted({name.split("_")[1] for name in layout.components if re.match(r"spare_c\d+_", name)})
    if len(core_groups) < 3 or not any(name.startswith("spare_l0_DFFHQNx1_") for name in layout.components):
        raise SystemExit("too few spare groups in %s to build the bad copies" % args.placed)
    group = core_groups[len(core_groups) // 2]
    flop = "spare_%s_DFFHQNx1_0" % group
    gate = "spare_%s_NAND2x1_1" % group

    header = macro_named(layout, r"header_store\.g_bank\[0\]")
    replay = macro_named(layout, r"replay_store\.g_bank\[0\]")
    staging = macro_named(layout, r"staging_store\.g_bank\[1\]")
    channels = Channels(args.placed, args.platform)
    far_cell, far_groups, far_edits = channel_cell_beyond_reach(layout, channels)
    left_out, left_out_edits = channel_group_removed(layout, channels)
    header_name = re.escape(header.replace("\\", ""))
    replay_name = re.escape(replay.replace("\\", ""))
    staging_name = re.escape(staging.replace("\\", ""))

    # Each case: its name, a pattern for the start of the line it must fail,
    # the DEF's edits and the outline settings' edits (a pattern and its
    # replacement, which must match exactly once)
    cases = [
        ("group_removed", "spare groups", remove_group(layout, group), []),
        ("tie_ninth_load", "spare tie fanout", overload_tie(layout, group), []),
        ("clock_moved", "spare flop clocks", move_clock(layout, flop, "spare_l0_DFFHQNx1_0"), []),
        ("channel_cell_beyond_reach", "spare reach in the channels and strips", far_edits, []),
        ("channel_group_removed", "spare groups in the channels and strips", left_out_edits, []),
        ("placed_not_fixed", "spares fixed", unfix(layout, gate), []),
        ("prefix_dropped", "spare names", rename(layout, gate, gate[len("spare_"):]), []),
        ("pin_on_opposite_edge", "every port on its interface's edge", opposite_edge(layout, "pipe_rx0_clk"), []),
        ("pins_swapped", "pin order and layers", swap_pins(layout, "pipe_rx0_data[0]", "pipe_rx0_data[1]"), []),
        ("pin_layer_changed", r"(north|west) pins on M", change_layer(layout, "core_clk", "M3"), []),
        ("pin_layer_turned", "pins on layers across their edge", turn_layer(layout, "pipe_rx0_data[0]"), []),
        ("macro_turned_r90", header_name + " is unrotated", rotate(layout, header, "W"), []),
        ("staging_mirrored", "(staging SRAMs have their pins west|%s has a pin channel)" % staging_name,
         rotate(layout, staging, "FN"), []),
        ("replay_lowered", "replay SRAM %s (flush north|north of the)" % replay_name,
         move_macro(layout, replay, 0, -10000), []),
        ("replay_moved_west", "replay pair east of the", move_macro(layout, replay, -2000, 0), []),
        ("channel_narrowed", header_name + " has a pin channel", narrow_channel(layout, header), []),
        ("strip_shortened", "strip of 20 um below the header pair", shorten_strip(layout, header), []),
        ("outline_turn_missing", "cannot check: OutlineError", {}, [(r"^set pin_frame_turn .*\n", "")]),
        ("outline_of_other_design", "cannot check: Unreadable: DEF of", {},
         [(r"^set design_name .*$", "set design_name other")]),
        ("outline_aspect_changed", "floorplan aspect setting", {},
         [(r"^set outline_aspect .*$", "set outline_aspect 1.0")]),
        ("outline_rows_changed", "floorplan settings of", {},
         [(r"^set outline_rows .*$", "set outline_rows 400")]),
        ("regfile_channel_setting", "register file channel", {},
         [(r"\bregfile_channel 16\.0\b", "regfile_channel 12.0")]),
    ]
    with open(args.outline) as handle:
        outline_text = handle.read()
    paths = {}
    outlines = {}
    for name, _, edits, outline_edits in cases:
        paths[name] = args.placed
        outlines[name] = args.outline
        if edits:
            paths[name] = os.path.join(args.work, name + ".def")
            layout.write(paths[name], edits)
        if outline_edits:
            outlines[name] = os.path.join(args.work, name + ".tcl")
            copy = outline_text
            for pattern, replacement in outline_edits:
                copy, count = re.subn(pattern, replacement, copy, flags=re.MULTILINE)
                if count != 1:
                    raise SystemExit("%s: %d matches of %s" % (args.outline, count, pattern))
            with open(outlines[name], "w") as handle:
                handle.write(copy)
    print("%d bad copies of %s (group %s) and of %s written in %.1f s"
          % (len(cases), args.placed, group, args.outline, time.time() - start))
    print("channel cell beyond reach: %s, without %s; channel left without a group: %s"
          % (far_cell, " ".join(far_groups), " ".join(left_out)))

    runs = [("unchanged", args.placed, args.outline)] + [(name, paths[name], outlines[name]) for name, _, _, _ in cases]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(zip([name for name, _, _ in runs], pool.map(
            lambda run: run_check(args, run[1], run[2], os.path.join(args.work, run[0] + ".log")), runs)))

    # The unchanged copy must pass every line that a bad copy is to fail, so
    # that each failure comes from its own edit, and must be checked at all.
    failed = 0
    _, lines = results["unchanged"]
    for name, expected, _, _ in cases:
        if expected.startswith("cannot check"):
            if any(line.startswith("FAIL cannot check") for line in lines):
                print("FAIL unchanged DEF: cannot check")
                failed += 1
        elif not any(re.match("ok   " + expected, line) for line in lines):
            print("FAIL unchanged DEF: no ok line for %s" % expected)
            failed += 1
    for name, expected, _, _ in cases:
        status, lines = results[name]
        hits = [line for line in lines if re.match("FAIL " + expected, line)]
        others = [line for line in lines if line.startswith("FAIL ") and line not in hits]
        if status != 0 and hits:
            print("ok   %s: %s" % (name, hits[0][:160]))
            if others:
                print("     and %d more: %s" % (len(others), " | ".join(line[:80] for line in others[:3])))
        else:
            print("FAIL %s: exit %d, no line FAIL %s" % (name, status, expected))
            failed += 1
        for copy in (paths[name], outlines[name]):
            if copy.startswith(args.work):
                os.remove(copy)

    print("floorplan check self-test: %d passed, %d failed (%.1f s)" % (len(cases) - failed, failed, time.time() - start))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
