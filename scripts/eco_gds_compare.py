#!/usr/bin/env python3
"""Metal-only fix: the GDS of the fix against the GDS it started from, layer by layer.

Each layer and datatype of the flattened top cell is compared by XOR, and its
texts by string and position. M2 to M7 and V1 to V7 may change. M8, V8, M9
and V9 carry the top supply grid and must not change, nor may any other layer
(wells, fins, gates, implants, local interconnect, V0, pin and label shapes,
cell boundaries, die area).

M1 may change only under pin-access vias. A V1 cut counts as changed when it
is not in both layouts exactly. Each changed cut that sits on M1 present in
both layouts (a cell pin) is grown by the M1 enclosure of the kit's VIA12, and
every piece of the M1 XOR must lie within these rectangles. An M1 shape drawn
away from a changed via, or a via dropped onto new M1, fails.
"""

import argparse
import os
import re
import sys
import time
from collections import Counter

import klayout.db as db

ROUTING = ["M%d" % number for number in range(2, 8)] + ["V%d" % number for number in range(1, 8)]
TOP_SUPPLY = ["M8", "V8", "M9", "V9"]


class Unreadable(Exception):
    pass


# Layer numbers and names from the kit's KLayout technology
def kit_layers(platform):
    with open(os.path.join(platform, "KLayout", "asap7.lyt")) as lyt:
        mapped = dict((name, (int(layer), int(datatype))) for name, layer, datatype
                      in re.findall(r"'(\w+) : (\d+)/(\d+)'", lyt.read()))
    missing = [name for name in ["M1"] + ROUTING + TOP_SUPPLY if name not in mapped]
    if missing:
        raise Unreadable("no GDS layer for %s in the technology file" % " ".join(missing))
    with open(os.path.join(platform, "KLayout", "asap7.lyp")) as lyp:
        names = dict(((int(layer), int(datatype)), " ".join(text.split())) for layer, datatype, text
                     in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*)</name>", lyp.read()))
    return mapped, names


# Margins of the VIA12 M1 rectangle round its cut, in um
def via12_enclosure(platform):
    path = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    with open(path) as lef:
        match = re.search(r"^VIA VIA12\b(.*?)^END VIA12", lef.read(), re.MULTILINE | re.DOTALL)
    if not match:
        raise Unreadable("no VIA12 in %s" % path)
    rects = dict((layer, [float(value) for value in rect.split()]) for layer, rect
                 in re.findall(r"LAYER (\w+) ;\s*RECT ([-\d. ]+);", match.group(1)))
    if "M1" not in rects or "V1" not in rects:
        raise Unreadable("VIA12 in %s has no M1 or V1 rectangle" % path)
    metal, cut = rects["M1"], rects["V1"]
    return max(cut[0] - metal[0], metal[2] - cut[2]), max(cut[1] - metal[1], metal[3] - cut[3])


def read_layout(path):
    if not os.path.isfile(path):
        raise Unreadable("no GDS %s" % path)
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable("%s has %d top cells" % (path, len(tops)))
    return layout


def texts(layout, index):
    found = Counter()
    if index is None or not any(True for cell in layout.each_cell()
                                for _ in cell.shapes(index).each(db.Shapes.STexts)):
        return found
    iterator = layout.top_cell().begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--fix", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    began = time.time()

    try:
        if not args.platform:
            raise Unreadable("no platform folder (PLATFORM_DIR)")
        mapped, names = kit_layers(args.platform)
        enclosure = via12_enclosure(args.platform)
        start = read_layout(args.start)
        fix = read_layout(args.fix)
        if start.top_cell().name != fix.top_cell().name or abs(start.dbu - fix.dbu) > 1e-12:
            raise Unreadable("top cell %s at %g um against %s at %g um"
                             % (start.top_cell().name, start.dbu, fix.top_cell().name, fix.dbu))
    except (OSError, RuntimeError, Unreadable, ValueError) as error:
        print("GDS LAYER COMPARE FAIL: cannot compare: %s: %s" % (type(error).__name__, error))
        return 1
    print("read %s and %s in %.1f s" % (args.start, args.fix, time.time() - began))

    kind = {mapped[name]: "routing" for name in ROUTING}
    kind.update({mapped[name]: "top supply" for name in TOP_SUPPLY})
    kind[mapped["M1"]] = "pin access"
    layers = sorted(set((info.layer, info.datatype) for layout in (start, fix)
                        for info in (layout.get_info(index) for index in layout.layer_indexes())))

    # The two layouts share one store, so that each XOR runs on the cell
    # hierarchy instead of some 100,000 flattened instances.
    store = db.DeepShapeStore()
    store.threads = args.threads

    def region(layout, number):
        index = layout.find_layer(*number)
        if index is None:
            return db.Region()
        return db.Region(layout.top_cell().begin_shapes_rec(index), store)

    misses = []
    changed = []
    xors = {}
    for number in layers:
        label = "%d/%d %s" % (number + (names.get(number, "unnamed"),))
        category = kind.get(number, "base")
        xor = region(start, number) ^ region(fix, number)
        text_changes = texts(start, start.find_layer(*number)) != texts(fix, fix.find_layer(*number))
        if xor.is_empty() and not text_changes:
            continue
        xors[number] = xor
        pieces = xor.merged().count()
        area = xor.area() * start.dbu * start.dbu
        line = "layer %s (%s): %d shapes, %.6f um2 differ%s" % (
            label, category, pieces, area, ", texts differ" if text_changes else "")
        changed.append("%d/%d" % number)
        if category in ("base", "top supply"):
            misses.append(line)
            box = xor.bbox().to_dtype(start.dbu) if not xor.is_empty() else None
            print("FAIL %s%s" % (line, ", within %s" % box if box else ""))
        elif category == "pin access" and text_changes:
            misses.append(line)
            print("FAIL %s" % line)
        else:
            print(line)

    # Pin-access vias
    # The vias are looked at through a window round the changes, flat, since
    # an AND of the whole M1 of both layouts takes longer than all the XORs.
    m1, v1 = mapped["M1"], mapped["V1"]
    if m1 in xors:
        m1_change = db.Region(list(xors[m1].each()))
        v1_change = db.Region(list(xors[v1].each())) if v1 in xors else db.Region()
        window = (m1_change + v1_change).sized(int(round(0.1 / start.dbu)))

        def local(layout, number):
            index = layout.find_layer(*number)
            if index is None:
                return db.Region()
            return db.Region(db.RecursiveShapeIterator(layout, layout.top_cell(), index, window, True))

        start_cuts, fix_cuts = local(start, v1), local(fix, v1)
        cuts = fix_cuts.overlapping(fix_cuts - start_cuts) + start_cuts.overlapping(start_cuts - fix_cuts)
        landed = cuts.overlapping(local(start, m1) & local(fix, m1))
        grow = [int(round(margin / start.dbu)) for margin in enclosure]
        stray = m1_change - landed.sized(grow[0], grow[1], 2)
        print("M1: %d changed V1 cuts, %d of them on M1 of both layouts; VIA12 M1 reaches %.3f um in x and %.3f um "
              "in y past its cut" % (cuts.count(), landed.count(), enclosure[0], enclosure[1]))
        if not stray.is_empty():
            boxes = [polygon.bbox().to_dtype(start.dbu) for polygon in stray.merged().each()]
            line = "M1 differs outside pin-access vias: %d shapes, %.6f um2, at %s" % (
                len(boxes), stray.area() * start.dbu * start.dbu, ", ".join(str(box) for box in boxes[:4]))
            misses.append(line)
            print("FAIL " + line)

    seconds = time.time() - began
    summary = "%d layers compared, %d differ%s; %.0f s on %d threads" % (
        len(layers), len(changed), " (%s)" % ", ".join(changed) if changed else "", seconds, args.threads)
    if misses:
        print("GDS LAYER COMPARE FAIL: %s; %d misses" % (summary, len(misses)))
        return 1
    print("GDS LAYER COMPARE PASS: %s; only routing layers and pin-access vias on M1 differ" % summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
