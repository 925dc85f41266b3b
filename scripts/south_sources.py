#!/usr/bin/env python3
"""Writes the copies of link_tracker_south's sources from the release 1.4 copies.

link_tracker_south is a second layout of the release 1.4 design. Its RTL and
bench are the release 1.4 copies (rtl/ and tb/ with the ID_LIMIT patch
applied), with three changes so that both blocks' views can be read into one
chip: the top module is renamed, the bench instantiates it under its new name,
and the design description names the new top and the copies. Each change must
match exactly once, or nothing is written.
"""

import argparse
import json
import os
import re
import shutil
import sys

BASE_TOP = "link_tracker"


def replace_once(path, pattern, replacement):
    with open(path) as handle:
        text = handle.read()
    new, count = re.subn(pattern, replacement, text, flags=re.M)
    if count != 1:
        raise SystemExit(f"{path}: expected one match of {pattern!r}, found {count}")
    with open(path, "w") as handle:
        handle.write(new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="folder of the release 1.4 copies (rtl/, tb/, design.json)")
    parser.add_argument("--sources", required=True, help="folder that the copies are named by, from the checkout root")
    parser.add_argument("--output", required=True, help="scratch folder to write the copies into")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    if os.path.exists(args.output):
        shutil.rmtree(args.output)
    os.makedirs(args.output)
    for folder in ("rtl", "tb"):
        shutil.copytree(os.path.join(args.release, folder), os.path.join(args.output, folder))
    shutil.copy(os.path.join(args.release, "files.f"), os.path.join(args.output, "files.f"))

    # the top module and the bench's instance of it
    replace_once(os.path.join(args.output, "rtl", f"{BASE_TOP}.sv"),
                 rf"^module {BASE_TOP}\b", f"module {args.top}")
    replace_once(os.path.join(args.output, "tb", f"{BASE_TOP}_tb.sv"),
                 rf"^(\s*){BASE_TOP} dut \(", rf"\g<1>{args.top} dut (")

    # the design description: the new top, and every path on these copies
    with open(os.path.join(args.release, "design.json")) as handle:
        design = json.load(handle)
    if design.get("top") != BASE_TOP:
        raise SystemExit(f"the release design description names top {design.get('top')!r}, not {BASE_TOP}")
    design["top"] = args.top
    prefix = os.path.normpath(args.release) + "/"

    def moved(path):
        if not path.startswith(prefix):
            return path
        return os.path.join(args.sources, path[len(prefix):])

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    design["model"] = moved(design["model"])
    left = [path for path in design["files"] + design["bench"]["files"] if path.startswith(prefix)]
    if left:
        raise SystemExit(f"paths still on the release copies: {left}")
    with open(os.path.join(args.output, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"{args.top}: sources written to {args.output}")


if __name__ == "__main__":
    sys.exit(main())
