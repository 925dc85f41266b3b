#!/usr/bin/env python3
"""Table of the spare-cell groups of a placed or final DEF, in reStructuredText."""

import argparse
import glob
import os
import re
import sys

from check_floorplan import (SPARE_FLOP, SPARE_NAME, SPARE_TIE, SPARE_TIE_NET, Netlist, Unreadable, input_pins,
                             inside, output_pins, read_def, read_lef_masters, spare_groups, spare_kind, spare_type)


# A core group inside a soft blockage stands in a pin channel, or in a strip
# where the blockage is wider than it is tall.
def region_name(info, channels):
    region = info["region"]
    if region.startswith("lane"):
        return "lane band %s" % region[4:]
    for box in channels:
        if info["box"] is not None and inside(info["box"], box):
            return "%s, %s" % (region, "strip" if box[2] - box[0] > box[3] - box[1] else "pin channel")
    return region


def group_order(group):
    kind = {"c": 0, "t": 1, "l": 2}[group[0]]
    return (kind,) + tuple(int(part) for part in group[1:].split("_"))


def spare_group(name):
    match = SPARE_NAME.match(name)
    return match.group(1) if match else None


# A spare is used once a fix has wired it: a gate or flop whose inputs are no
# longer all on tie nets of its group, or whose output drives a load, and a
# tie cell that drives anything but spare inputs of its group.
def used_spares(design, masters, netlist):
    tie_nets = {}
    for net in design["nets"]:
        match = SPARE_TIE_NET.fullmatch(net)
        if match:
            tie_nets[net] = match.group(1)
    used = {}
    for name, component in sorted(design["components"].items()):
        group = spare_group(name)
        if group is None:
            continue
        master = masters[component["master"]]
        reasons = []
        if spare_type(component["master"]) == SPARE_TIE:
            net = netlist.net_of.get((name, "L"))
            others = ["%s/%s" % (inst, pin) for inst, pin in design["nets"].get(net, []) if (inst, pin) != (name, "L")
                      and not (tie_nets.get(net) == group and spare_group(inst) == group
                               and pin in input_pins(masters[netlist.master(inst)]))]
            if others:
                reasons.append("drives %s" % " ".join(others[:2]))
        else:
            off = [pin for pin in input_pins(master) if tie_nets.get(netlist.net_of.get((name, pin))) != group]
            if off:
                reasons.append("%s off the ties" % " ".join(off))
            loaded = [pin for pin in output_pins(master)
                      if len(design["nets"].get(netlist.net_of.get((name, pin)), [])) > 1]
            if loaded:
                reasons.append("%s connected" % " ".join(loaded))
        if reasons:
            used[name] = ", ".join(reasons)
    return used


def read_used_list(path):
    names = set()
    with open(path) as used_file:
        for number, line in enumerate(used_file, 1):
            words = line.split()
            if len(words) > 1 or (words and not SPARE_NAME.match(words[0])):
                raise Unreadable("%s line %d: %r is not one spare cell name" % (path, number, line.strip()))
            names.update(words)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--used", help="spare cells that the fix uses, one a line, checked against the DEF")
    parser.add_argument("--title", default="Spare cell groups")
    args = parser.parse_args()

    try:
        if not args.platform:
            raise Unreadable("no platform folder (PLATFORM_DIR)")
        lefs = [path for path in glob.glob(os.path.join(args.platform, "lef", "*.lef"))
                if re.search(r"(_28_(L|R|SL)_1x_|fakeram_256x128|fakeregfile_128x64)", path)]
        masters = read_lef_masters(lefs)
        design = read_def(args.layout)
        for name, component in design["components"].items():
            if component["master"] not in masters:
                raise Unreadable("no LEF for %s (%s)" % (component["master"], name))
        netlist = Netlist(design, masters)
        groups, misnamed, _ = spare_groups(design, masters, netlist)
        used = used_spares(design, masters, netlist)
        listed = read_used_list(args.used) if args.used else None
    except (OSError, Unreadable, ValueError, IndexError, KeyError) as error:
        print("spare table: cannot read %s: %s: %s" % (args.layout, type(error).__name__, error))
        return 1
    if not groups:
        print("spare table: no spare groups in %s" % args.layout)
        return 1
    if misnamed:
        print("spare table: cells with the spare prefix that name no group: %s" % ", ".join(misnamed[:4]))
        return 1
    if listed is not None and listed != set(used):
        print("spare table: the used spares of %s differ from %s: %s" % (args.layout, args.used, "; ".join(
            ["%s used but not listed (%s)" % (name, used[name]) for name in sorted(set(used) - listed)]
            + ["%s listed but unused" % name for name in sorted(listed - set(used))])))
        return 1
    marked = bool(used) or listed is not None

    dbu = design["dbu"]
    channels = [[value / dbu for value in blockage["box"]] for blockage in design["blockages"] if blockage["soft"]]
    rows = []
    totals = [0, 0, 0, 0]
    for group in sorted(groups, key=group_order):
        info = groups[group]
        flops = info["types"].get(SPARE_FLOP, 0)
        ties = info["types"].get(SPARE_TIE, 0)
        cells = len(info["cells"])
        clocks = ", ".join("%d %s" % (count, port) for port, count in sorted(info["clocks"].items()))
        box = "%.2f, %.2f to %.2f, %.2f" % tuple(info["box"]) if info["box"] else "unplaced"
        rows.append([group, region_name(info, channels), clocks or "none", box,
                     str(flops), str(cells - flops - ties), str(ties), str(cells)])
        if marked:
            rows[-1].append(str(sum(1 for name in info["cells"] if name in used)))
        for i, value in enumerate((flops, cells - flops - ties, ties, cells)):
            totals[i] += value

    kinds = [spare_kind(group) for group in groups]
    in_channels = sum(1 for row in rows if row[1].startswith("core, "))
    lines = [
        ".. Generated by scripts/spare_table.py from %s; do not edit." % args.layout,
        "",
        args.title,
        "=" * len(args.title),
        "",
        "The layout holds %d spare groups: %d in the core, %d of them in the pin channels and kept-free strips, "
        "%d in the transmit region and %d in the lane bands. "
        "Together they contain %d cells, of which %d are flops, %d gates and %d tie cells."
        % (len(groups), kinds.count("core"), in_channels, kinds.count("transmit"),
           sum(1 for kind in kinds if kind.startswith("lane")), totals[3], totals[0], totals[1], totals[2]),
        "Each flop's clock is the port whose clock mux its clock pin is traced back to through buffers. "
        "The box spans every cell of the group, in um from the die's lower left corner.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    header = ["Group", "Region", "Flop clocks", "Box (x0, y0 to x1, y1)", "Flops", "Gates", "Ties", "Cells"]
    if marked:
        header.append("Used")
        lines[7:7] = ["The fix uses %d of the spares. A spare counts as used when its inputs are no longer all "
                      "on tie nets of its group or its output drives a load, and a tie cell when it drives "
                      "anything else." % len(used)]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines += ["     - " + value for value in row[1:]]
    if used:
        lines += ["", "Used spare cells", "----------------", "", ".. list-table::", "   :header-rows: 1", "",
                  "   * - Cell", "     - Type", "     - Wiring"]
        for name in sorted(used):
            lines += ["   * - " + name, "     - " + spare_type(design["components"][name]["master"]),
                      "     - " + used[name]]
    with open(args.output, "w") as table:
        table.write("\n".join(lines) + "\n")
    print("spare table: %d groups, %d cells%s from %s written to %s"
          % (len(groups), totals[3], ", %d used" % len(used) if marked else "", args.layout, args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
