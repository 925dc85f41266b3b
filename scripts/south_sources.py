#!/usr/bin/env python3
"""Writes link_tracker_south's copies of the checkout's RTL, bench and design description.

Both blocks' views must read into one chip, so the copies differ from the
checkout in three places: the top module is renamed, the bench instantiates it
under its new name, and the design description names the new top. Every rtl/
and tb/ path of the description and of the file list is moved onto the copies,
so that nothing built from them reads the checkout's link_tracker. Each change
must match exactly once, or nothing is written.
"""

import argparse
import json
import os
import re
import shutil
import sys

BASE_TOP = "link_tracker"
COPIED = ("rtl", "tb")


def replace_once(path, pattern, replacement):
    with open(path) as handle:
        text = handle.read()
    new, count = re.subn(pattern, replacement, text, flags=re.M)
    if count != 1:
        raise SystemExit(f"{path}: expected one match of {pattern!r}, found {count}")
    with open(path, "w") as handle:
        handle.write(new)


def on_copies(path):
    return path.split("/", 1)[0] in COPIED and "/" in path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".", help="checkout that holds rtl/, tb/ and design.json")
    parser.add_argument("--sources", required=True, help="folder that the copies are named by, from the checkout root")
    parser.add_argument("--output", required=True, help="scratch folder to write the copies into")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    sources = os.path.normpath(args.sources)

    def moved(path):
        if not on_copies(path):
            return path
        return f"{sources}/{path}"

    if os.path.exists(args.output):
        shutil.rmtree(args.output)
    os.makedirs(args.output)
    for folder in COPIED:
        shutil.copytree(os.path.join(args.root, folder), os.path.join(args.output, folder))

    # the top module and the bench's instance of it
    replace_once(os.path.join(args.output, "rtl", f"{BASE_TOP}.sv"),
                 rf"^module {BASE_TOP}\b", f"module {args.top}")
    replace_once(os.path.join(args.output, "tb", f"{BASE_TOP}_tb.sv"),
                 rf"^(\s*){BASE_TOP} dut \(", rf"\g<1>{args.top} dut (")

    # File list
    # rtl/files.f names its files from the checkout root, and so does the copy,
    # on the copies. A line that names no file of rtl/ is refused, since it
    # would be read from the checkout.
    list_lines = []
    with open(os.path.join(args.root, "rtl", "files.f")) as handle:
        for number, line in enumerate(handle, 1):
            entry = re.sub(r"(//|#).*$", "", line).strip()
            if not entry:
                list_lines.append(line.rstrip("\n"))
                continue
            incdir = re.fullmatch(r"\+incdir\+(.+?)\+?", entry)
            path = incdir.group(1) if incdir else entry
            if not path.startswith("rtl/"):
                raise SystemExit(f"rtl/files.f line {number}: {path} is not a file of rtl/")
            if not os.path.exists(os.path.join(args.output, path)):
                raise SystemExit(f"rtl/files.f line {number}: {path} does not exist")
            list_lines.append(f"+incdir+{moved(path)}" if incdir else moved(path))
    with open(os.path.join(args.output, "rtl", "files.f"), "w") as handle:
        handle.write("\n".join(list_lines) + "\n")

    # Design description
    with open(os.path.join(args.root, "design.json")) as handle:
        design = json.load(handle)
    if design.get("top") != BASE_TOP:
        raise SystemExit(f"design.json names top {design.get('top')!r}, not {BASE_TOP}")
    design["top"] = args.top

    def rewrite(value):
        if isinstance(value, dict):
            return {key: rewrite(item) for key, item in value.items()}
        if isinstance(value, list):
            return [rewrite(item) for item in value]
        if isinstance(value, str) and on_copies(value):
            if not os.path.exists(os.path.join(args.output, value)):
                raise SystemExit(f"design.json names {value}, which does not exist")
            return moved(value)
        return value

    design = rewrite(design)
    with open(os.path.join(args.output, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"{args.top}: sources written to {args.output}")


if __name__ == "__main__":
    sys.exit(main())
