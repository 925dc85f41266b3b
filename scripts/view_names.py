#!/usr/bin/env python3
"""Cell, macro, library, module and design names that blocks' hand-off views share."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db

CORNERS = ("ss", "ff")


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable("cannot read %s (%s)" % (path, error.strerror))


def gds_names(path):
    if not os.path.isfile(path):
        raise Unreadable("cannot read %s" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable("cannot read %s (%s)" % (path, str(error).splitlines()[0]))
    return {cell.name for cell in layout.each_cell()}


def lef_names(path):
    text = read_text(path)
    return set(re.findall(r"^(?:MACRO|VIA|SITE)\s+(\S+)", text, re.M))


def liberty_names(path):
    text = read_text(path)
    names = set(re.findall(r"^\s*library\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M))
    cells = set(re.findall(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M))
    return names | cells if names and cells else set()


def netlist_names(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    return set(re.findall(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", text, re.M))


def spef_names(path):
    return set(re.findall(r"^\*DESIGN\s+\"([^\"]+)\"", read_text(path), re.M))


def block_views(top, folder):
    views = [("gds", os.path.join(folder, top + ".gds"), gds_names),
             ("lef", os.path.join(folder, top + ".lef"), lef_names),
             ("netlist", os.path.join(folder, top + ".v"), netlist_names),
             ("spef", os.path.join(folder, top + ".spef"), spef_names)]
    views += [("liberty %s" % corner, os.path.join(folder, "%s_%s.lib" % (top, corner)), liberty_names)
              for corner in CORNERS]
    return views


# The kit's names are those of every macro in the platform's LEF and every
# cell in its GDS, which both blocks may hold.
def kit_names(platform):
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    gdss = sorted(glob.glob(os.path.join(platform, "gds", "*.gds")))
    if not lefs or not gdss:
        raise Unreadable("no LEF or GDS in %s" % platform)
    names = set()
    for path in lefs:
        names |= set(re.findall(r"^MACRO\s+(\S+)", read_text(path), re.M))
    for path in gdss:
        names |= gds_names(path)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--views", nargs=2, action="append", metavar=("TOP", "FOLDER"), required=True,
                        help="a block's top name and the folder of its hand-off views")
    args = parser.parse_args()
    if len(args.views) < 2:
        parser.error("give the views of at least two blocks")

    problems = []
    try:
        kit = kit_names(args.platform)
    except Unreadable as error:
        print(error)
        print("VIEW NAMES FAIL: the kit's names cannot be read")
        return 1
    print("kit: %d names in the LEF and GDS of %s" % (len(kit), args.platform))

    # Names of each block, with the views that hold each
    blocks = []
    tops = [top for top, _ in args.views]
    for top, folder in args.views:
        label = top if tops.count(top) == 1 else "%s in %s" % (top, folder)
        holders = {}
        counts = []
        for kind, path, reader in block_views(top, folder):
            try:
                names = reader(path)
            except Unreadable as error:
                problems.append(str(error))
                continue
            if not names:
                problems.append("no names read from %s" % path)
                continue
            for name in names:
                holders.setdefault(name, []).append(kind)
            own = len(names - kit)
            counts.append("%s %d (%d of the kit)" % (kind, own, len(names) - own))
        print("%s, names beyond the kit's by view: %s" % (label, ", ".join(counts) or "none read"))
        blocks.append((label, holders))

    # Names held by more than one block
    owners = {}
    for label, holders in blocks:
        for name in holders:
            owners.setdefault(name, []).append(label)
    shared = sorted(name for name, labels in owners.items() if len(labels) > 1)
    shared_kit = [name for name in shared if name in kit]
    clashes = [name for name in shared if name not in kit]
    print("names in more than one block: %d, of which %d are the kit's" % (len(shared), len(shared_kit)))
    for name in clashes:
        places = "; ".join("%s: %s" % (label, ", ".join(sorted(holders[name])))
                           for label, holders in blocks if name in holders)
        print("shared: %s (%s)" % (name, places))
    for problem in problems:
        print("miss: %s" % problem)

    if problems:
        print("VIEW NAMES FAIL: %d views missing or unreadable, %d names shared beyond the kit"
              % (len(problems), len(clashes)))
        return 1
    if clashes:
        print("VIEW NAMES FAIL: %d names beyond the kit's are shared" % len(clashes))
        return 1
    print("VIEW NAMES PASS: %s share only the kit's names (%d)"
          % (" and ".join(top for top, _ in args.views), len(shared_kit)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
