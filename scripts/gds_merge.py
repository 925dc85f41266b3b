"""Streams the final DEF to GDS with the layouts of the kit's cells."""

import argparse
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def lefdef_options(platform, lef_files):
    """Reader options from the platform's technology file, with our LEF list.

    The technology file names its LEF files relative to the folder of the DEF
    that it reads, which loses the vias of a DEF written elsewhere, so the
    files are given here with full paths.
    """
    lyt = os.path.join(platform, "KLayout", "asap7.lyt")
    technology = db.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    # The cells' own layouts come from their GDS, so each is an empty
    # placeholder until then.
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    return options


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--allow-empty", default="",
                        help="regular expression of cells that may have no layout")
    parser.add_argument("--output", required=True)
    parser.add_argument("--cell-prefix", default="",
                        help="prefix for the cells that the DEF reader makes (the vias), so that two blocks' "
                             "layouts share no cell name but the kit's")
    args = parser.parse_args()

    platform = args.platform
    lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lef_files += [os.path.join(platform, "lef", name + ".lef")
                  for name in ("fakeram_256x128", "fakeregfile_128x64")]
    gds_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
    for path in lef_files + gds_files + [args.def_file]:
        if not os.path.isfile(path):
            sys.exit("missing input: %s" % path)

    layout = db.Layout()
    layout.read(args.def_file, lefdef_options(platform, lef_files))
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("the DEF gave %d top cells" % len(tops))
    top = tops[0]

    # Cells used by the design that are still empty; the vias already have
    # their shapes from the DEF.
    used = {}
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or cell.is_empty():
            used[cell.name] = cell
    print("design %s: %d cell masters" % (top.name, len(used)))

    # The vias are the cells that the DEF itself gave shapes. A second block
    # of the same kit names its own, so that both can be read into one chip.
    if args.cell_prefix:
        renamed = 0
        for index in top.each_child_cell():
            cell = layout.cell(index)
            if not (cell.is_ghost_cell() or cell.is_empty()):
                cell.name = args.cell_prefix + cell.name
                renamed += 1
        print("cells made by the DEF reader, renamed with prefix %s: %d" % (args.cell_prefix, renamed))

    # Cell layouts
    # Each library is read into a layout of its own, and only the masters that
    # the design uses are copied over, with everything below them.
    filled = set()
    for path in gds_files:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            if cell.name in used and cell.name not in filled:
                target = used[cell.name]
                target.copy_tree(cell)
                filled.add(cell.name)
        print("%s: %d masters so far" % (os.path.basename(path), len(filled)))

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = sorted(name for name in used if name not in filled)
    empty_allowed = [name for name in missing if allowed and allowed.fullmatch(name)]
    refused = [name for name in missing if name not in empty_allowed]
    if empty_allowed:
        print("left without layout: %s" % " ".join(empty_allowed))
    if refused:
        sys.exit("no layout for: %s" % " ".join(refused))

    layout.write(args.output)
    print("wrote %s" % args.output)


if __name__ == "__main__":
    main()
