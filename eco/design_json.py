#!/usr/bin/env python3
"""Writes the release 1.4 design description: the base one with its RTL and bench on the patched copies."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--sources", required=True, help="folder of the patched copies, from the checkout root")
parser.add_argument("--output", required=True)
args = parser.parse_args()

with open(args.base) as handle:
    design = json.load(handle)


def moved(path):
    if path.startswith(("rtl/", "tb/")):
        return f"{args.sources}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])

with open(args.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
