#!/usr/bin/env python3
"""Copies of a released DEF or GDS with one change each, for the self-tests of the metal-only fix checks."""

import argparse
import re
import sys


def read(path):
    with open(path) as def_file:
        return def_file.read()


def write(path, text):
    with open(path, "w") as def_file:
        def_file.write(text)


def net_span(text, prefix):
    start = text.index("\nNETS ")
    match = re.compile(r"\n    - (%s\S*) " % re.escape(prefix)).search(text, start)
    if not match:
        sys.exit("no net named %s* in the NETS section" % prefix)
    end = text.index(";\n", match.start())
    return match.group(1), match.start(), end


# DEF copies
def byte(args):
    with open(args.input, "rb") as def_file:
        data = def_file.read()
    offset = data.find(b"VERSION 5.8 ;")
    if offset < 0:
        sys.exit("no VERSION 5.8 line in %s" % args.input)
    offset += len("VERSION 5.")
    with open(args.output, "wb") as def_file:
        def_file.write(data[:offset] + b"9" + data[offset + 1:])
    print("changed byte %d of %s (VERSION 5.8 to 5.9)" % (offset, args.input))


# Moves one horizontal wire of the first net with the prefix 36 nm north
def net(args):
    text = read(args.input)
    name, start, end = net_span(text, args.prefix)
    wire = re.compile(r"NEW (M[2-7]) \( (\d+) (\d+) \) \( (\d+) \* \)").search(text, start, end)
    if not wire:
        sys.exit("net %s has no horizontal wire" % name)
    moved = "NEW %s ( %s %d ) ( %s * )" % (wire.group(1), wire.group(2), int(wire.group(3)) + 36, wire.group(4))
    write(args.output, text[:wire.start()] + moved + text[wire.end():])
    for path, names in ((args.fix_nets, args.list), (args.fix_nets_with, args.list + [name])):
        if path:
            with open(path, "w") as fix_nets:
                fix_nets.write("".join(item + "\n" for item in names))
    print("net %s: %s moved to %s" % (name, wire.group(0), moved))


def component(args):
    text = read(args.input)
    pattern = re.compile(r"(\n    - %s \S+ .*?\( )(\d+) (\d+)( \))" % re.escape(args.name))
    match = pattern.search(text)
    if not match:
        sys.exit("no component %s" % args.name)
    moved = "%s%d %s%s" % (match.group(1), int(match.group(2)) + 54, match.group(3), match.group(4))
    write(args.output, text[:match.start()] + moved + text[match.end():])
    print("component %s moved one site (54 nm) east" % args.name)


def supply(args):
    text = read(args.input)
    start = text.index("\nSPECIALNETS ")
    match = re.compile(r"\+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)").search(text, start)
    if not match:
        sys.exit("no supply stripe")
    shortened = "+ SHAPE STRIPE ( %s %s ) ( %s %d )" % (match.group(1), match.group(2), match.group(3),
                                                          int(match.group(4)) - 1080)
    write(args.output, text[:match.start()] + shortened + text[match.end():])
    print("supply stripe %s shortened to %s" % (match.group(0), shortened))


# Moves one spare input pin from its tie net to the first signal net
def spare_pin(args):
    text = read(args.input)
    terminal = "( %s %s )" % (args.cell, args.pin)
    at = text.index(terminal, text.index("\nNETS "))
    text = text[:at] + text[at + len(terminal) + 1:]
    name, start, _ = net_span(text, "_0")
    header_end = text.index(" + USE", start)
    text = text[:header_end] + " " + terminal + text[header_end:]
    write(args.output, text)
    print("%s moved from its tie net to net %s" % (terminal, name))


# GDS copies
def gds_layout(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    return db, layout


# Shapes of the flattened layer over a box, copied, since a region on a
# shape iterator reads the layout only when it is used
def local(db, layout, index, box):
    return db.Region(list(db.Region(db.RecursiveShapeIterator(layout, layout.top_cell(), index, box, True)).each()))


# The new shape must not lie under shapes already drawn, since the flattened
# layer would not change.
def gds_shape(args):
    db, layout = gds_layout(args.input)
    layer, datatype = (int(value) for value in args.layer.split("/"))
    index = layout.layer(layer, datatype)
    box = db.DBox(*args.box).to_itype(layout.dbu)
    if (db.Region(box) - local(db, layout, index, box)).is_empty():
        sys.exit("%s is covered on %s already" % (box.to_dtype(layout.dbu), args.layer))
    layout.top_cell().shapes(index).insert(box)
    layout.write(args.output)
    print("added %s on %d/%d" % (box.to_dtype(layout.dbu), layer, datatype))


# Narrows one shape of a master that the layout places once, so that exactly
# one placed shape changes
def gds_base(args):
    db, layout = gds_layout(args.input)
    layer, datatype = (int(value) for value in args.layer.split("/"))
    index = layout.layer(layer, datatype)
    counts = {}
    for instance in layout.top_cell().each_inst():
        counts[instance.cell_index] = counts.get(instance.cell_index, 0) + 1
    for cell_index, count in sorted(counts.items()):
        cell = layout.cell(cell_index)
        if count != 1 or cell.shapes(index).is_empty():
            continue
        instance = next(instance for instance in layout.top_cell().each_inst() if instance.cell_index == cell_index)
        before = local(db, layout, index, instance.bbox())
        shape = next(iter(cell.shapes(index).each()))
        old = shape.dbbox()
        shape.polygon = shape.polygon.sized(-4, 0)
        if (before ^ local(db, layout, index, instance.bbox())).is_empty():
            sys.exit("narrowing %s of %s leaves the flattened layer as it was" % (old, cell.name))
        layout.write(args.output)
        print("narrowed %s of %s on %d/%d by 1 nm west and east" % (old, cell.name, layer, datatype))
        return
    sys.exit("no master placed once with shapes on %s" % args.layer)


# A pin-access via moved, as a fix does it: the VIA12 on a spare input pin is
# taken out and another put at the pin's north end, where its M1 rectangle
# reaches 2 nm past the pin.
def gds_via(args):
    db, layout = gds_layout(args.input)
    top = layout.top_cell()
    m1, v1 = layout.find_layer(19, 0), layout.find_layer(21, 0)
    via = layout.cell("VIA_VIA12")
    spare = [instance for instance in top.each_inst() if instance.property(1) == args.cell]
    if len(spare) != 1 or via is None:
        sys.exit("no instance %s or no VIA_VIA12 cell" % args.cell)
    spare = spare[0]
    cell = spare.cell
    labels = [shape.text for index in layout.layer_indexes() for shape in cell.shapes(index).each(db.Shapes.STexts)
              if shape.text.string == args.pin]
    pins = [shape.polygon for shape in cell.shapes(m1).each() if labels and shape.polygon.inside(labels[0].position())]
    if len(pins) != 1:
        sys.exit("no M1 shape under the label of %s/%s" % (args.cell, args.pin))
    pin = pins[0].transformed(spare.cplx_trans)
    old = [instance for instance in top.each_overlapping_inst(pin.bbox())
           if instance.cell_index == via.cell_index() and pin.inside(instance.trans.disp)]
    if not old:
        sys.exit("no VIA12 on %s/%s" % (args.cell, args.pin))
    x = old[0].trans.disp.x
    for instance in old:
        top.erase(instance)
    cut = via.bbox_per_layer(v1)
    strip = (db.Region(pin) & db.Region(db.Box(x + cut.left, pin.bbox().bottom, x + cut.right, pin.bbox().top))).bbox()
    position = db.Point(x, strip.top - cut.top)
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(position)))
    layout.write(args.output)
    print("%s/%s: %d VIA12 taken out, one put at %s" % (args.cell, args.pin, len(old),
                                                         position.to_dtype(layout.dbu)))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    def command(name, function):
        copy = commands.add_parser(name)
        copy.set_defaults(function=function)
        copy.add_argument("input")
        copy.add_argument("output")
        return copy

    command("byte", byte)
    moved = command("net", net)
    moved.add_argument("--prefix", required=True)
    moved.add_argument("--list", nargs="*", default=[], help="other nets for the fix lists")
    moved.add_argument("--fix-nets", help="fix list of the other nets")
    moved.add_argument("--fix-nets-with", help="fix list of the other nets and the moved one")
    command("component", component).add_argument("--name", required=True)
    command("supply", supply)

    for name, function in (("gds-shape", gds_shape), ("gds-base", gds_base)):
        command(name, function).add_argument("--layer", required=True)
    commands.choices["gds-shape"].add_argument("--box", type=float, nargs=4, required=True)
    for name, function in (("gds-via", gds_via), ("spare-pin", spare_pin)):
        copy = command(name, function)
        copy.add_argument("--cell", required=True)
        copy.add_argument("--pin", required=True)

    args = parser.parse_args()
    args.function(args)


if __name__ == "__main__":
    main()
