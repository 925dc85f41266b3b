#!/usr/bin/env python3
"""Floorplan check on bad copies of a placed DEF: each copy must fail its own spare-cell line."""

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "check_floorplan.py")


class Layout:
    def __init__(self, path):
        with open(path) as def_file:
            self.lines = def_file.read().split("\n")
        self.sections = {}
        start = None
        for index, line in enumerate(self.lines):
            words = line.split()
            if words and words[0] in ("COMPONENTS", "NETS", "BLOCKAGES") and start is None:
                start = (words[0], index)
            elif start and words[:2] == ["END", start[0]]:
                self.sections[start[0]] = (start[1], index)
                start = None
        for name in ("COMPONENTS", "NETS", "BLOCKAGES"):
            if name not in self.sections:
                raise SystemExit("no %s section in %s" % (name, path))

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
    edits = {}
    prefix = "spare_%s_" % group
    for name, index in layout.components.items():
        if name.startswith(prefix):
            edits[index] = None
    pattern = re.compile(r" ?\( %s\S+ \S+ \)" % re.escape(prefix))
    for name, (first, last) in layout.nets.items():
        for index in range(first, last + 1):
            if name.startswith(prefix + "tie"):
                edits[index] = None
            elif prefix in layout.lines[index]:
                edits[index] = pattern.sub("", layout.lines[index])
    return edits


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


def into_channel(layout, cell):
    for index in layout.section_lines("BLOCKAGES"):
        numbers = re.findall(r"-?\d+", layout.lines[index].split("RECT", 1)[-1])
        if "SOFT" in layout.lines[index] and len(numbers) == 4:
            x, y = int(numbers[0]) + 1000, int(numbers[1]) + 2000
            break
    else:
        raise SystemExit("no soft blockage")
    index = layout.components[cell]
    return {index: re.sub(r"\( -?\d+ -?\d+ \)", "( %d %d )" % (x, y), layout.lines[index])}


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


def run_check(args, def_path, log_path):
    command = [sys.executable, CHECK, "--def", def_path, "--floorplan-def", args.floorplan_def,
               "--flow", args.flow, "--limits", args.limits]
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
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    start = time.time()

    layout = Layout(args.placed)
    core_groups = sorted({name.split("_")[1] for name in layout.components if re.match(r"spare_c\d+_", name)})
    if len(core_groups) < 3 or not any(name.startswith("spare_l0_DFFHQNx1_") for name in layout.components):
        raise SystemExit("too few spare groups in %s to build the bad copies" % args.placed)
    group = core_groups[len(core_groups) // 2]
    flop = "spare_%s_DFFHQNx1_0" % group
    gate = "spare_%s_NAND2x1_1" % group

    cases = [
        ("group_removed", "spare groups", remove_group(layout, group)),
        ("tie_ninth_load", "spare tie fanout", overload_tie(layout, group)),
        ("clock_moved", "spare flop clocks", move_clock(layout, flop, "spare_l0_DFFHQNx1_0")),
        ("in_channel", "spares clear of", into_channel(layout, gate)),
        ("placed_not_fixed", "spares fixed", unfix(layout, gate)),
        ("prefix_dropped", "spare names", rename(layout, gate, gate[len("spare_"):])),
    ]
    paths = {}
    for name, _, edits in cases:
        paths[name] = os.path.join(args.work, name + ".def")
        layout.write(paths[name], edits)
    print("%d bad copies of %s (group %s) written in %.1f s" % (len(cases), args.placed, group, time.time() - start))

    runs = [("unchanged", args.placed)] + [(name, paths[name]) for name, _, _ in cases]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(zip([name for name, _ in runs], pool.map(
            lambda run: run_check(args, run[1], os.path.join(args.work, run[0] + ".log")), runs)))

    # The unchanged copy must pass every line that a bad copy is to fail, so
    # that each failure comes from its own edit.
    failed = 0
    _, lines = results["unchanged"]
    for name, expected, _ in cases:
        if not any(line.startswith("ok   " + expected) for line in lines):
            print("FAIL unchanged DEF: no ok line for %s" % expected)
            failed += 1
    for name, expected, _ in cases:
        status, lines = results[name]
        hits = [line for line in lines if line.startswith("FAIL " + expected)]
        others = [line for line in lines if line.startswith("FAIL ") and line not in hits]
        if status != 0 and hits:
            print("ok   %s: %s" % (name, hits[0][:160]))
            if others:
                print("     and %d more: %s" % (len(others), " | ".join(line[:80] for line in others[:3])))
        else:
            print("FAIL %s: exit %d, no line FAIL %s" % (name, status, expected))
            failed += 1
        os.remove(paths[name])

    print("floorplan check self-test: %d passed, %d failed (%.1f s)" % (len(cases) - failed, failed, time.time() - start))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
