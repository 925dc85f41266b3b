#!/usr/bin/env python3
"""Reads the hand-off GDS back in KLayout and holds it to the abstract LEF."""

import argparse
import os
import re
import sys

import klayout.db as db

from abstract_lef import read_abstract


def layer_map(platform):
    """GDS layer and datatype of each LEF layer's pins and labels, from the kit's technology file."""
    path = os.path.join(platform, "KLayout", "asap7.lyt")
    with open(path) as lyt:
        text = lyt.read()
    found = {}
    for name, purpose, layer, datatype in re.findall(r"'(\w+)(\.PIN|\.LABEL)? : (\d+)/(\d+)'", text):
        found[(name, purpose.lstrip(".") or "DRAWING")] = (int(layer), int(datatype))
    if ("DIEAREA", "DRAWING") not in found or ("M4", "PIN") not in found:
        sys.exit("no LEF/DEF layer map in %s" % path)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--top", default="link_tracker")
    args = parser.parse_args()

    abstract = read_abstract(args.lef, args.top)
    layers = layer_map(args.platform)
    layout = db.Layout()
    layout.read(args.gds)
    misses = []

    # Top cell and outline
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit("GDS READBACK FAIL: top cells %s, expected only %s" % (tops, args.top))
    top = layout.top_cell()
    grid = layout.dbu
    x0, y0 = abstract.origin
    width, height = abstract.size
    outline = db.DBox(x0, y0, x0 + width, y0 + height)
    die_layer = layout.find_layer(*layers[("DIEAREA", "DRAWING")])
    die = top.dbbox(die_layer) if die_layer is not None else db.DBox()
    print("LEF outline %s, GDS die area %s, GDS extent %s" % (outline, die, top.dbbox()))
    if die.empty() or die.to_itype(grid) != outline.to_itype(grid):
        misses.append("GDS die area %s differs from the LEF outline %s" % (die, outline))
    if not top.bbox().inside(outline.to_itype(grid)):
        misses.append("GDS shapes reach outside the LEF outline")

    # Labels by name
    labels = {}
    for (name, purpose), (layer, datatype) in layers.items():
        if purpose != "LABEL":
            continue
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.setdefault(shape.text_string, []).append((name, shape.dtext.x, shape.dtext.y))

    # Every LEF pin shape on its pin layer, and its label inside it
    for pin in abstract.pins.values():
        labelled = False
        for layer_name, rect in pin.shapes:
            box = db.DBox(*rect).to_itype(grid)
            pin_layer = layers.get((layer_name, "PIN"))
            index = layout.find_layer(*pin_layer) if pin_layer else None
            matched = False
            if index is not None:
                for shape in top.shapes(index).each_touching(box):
                    if box.inside(shape.bbox()):
                        matched = True
                        break
            if not matched:
                misses.append("pin %s: no %s pin shape over %s" % (pin.name, layer_name, box.to_dtype(grid)))
            for label_layer, x, y in labels.get(pin.name, []):
                if label_layer == layer_name and box.contains(db.DPoint(x, y).to_itype(grid)):
                    labelled = True
        if not labelled:
            places = ", ".join("%s (%.3f, %.3f)" % label for label in labels.get(pin.name, [])) or "none"
            misses.append("pin %s: no label inside its LEF shapes, GDS labels at %s" % (pin.name, places))

    extra = sorted(name for name in labels if name not in abstract.pins)
    if extra:
        misses.append("GDS labels without a LEF pin: %s" % " ".join(extra[:10]))

    print("%d LEF pins, %d label names in the GDS" % (len(abstract.pins), len(labels)))
    for miss in misses[:40]:
        print("miss: %s" % miss)
    if misses:
        print("GDS READBACK FAIL: %d misses in %s" % (len(misses), args.gds))
        return 1
    print("GDS READBACK PASS: %s" % args.gds)
    return 0


if __name__ == "__main__":
    sys.exit(main())
