#!/usr/bin/env python3
"""Labels the SRAMs and lane bands on a picture of a layout.

The picture must show the die and nothing else (scripts/layout_image.tcl draws
it so), so that a DEF coordinate maps linearly onto it. Each SRAM gets a short
name (replay, header or staging with its bank) at its centre and each lane band
its lane (rx0 to rx7), drawn by ImageMagick.
"""

import argparse
import re
import subprocess
import sys

KINDS = (("u_replay_store", "replay"), ("u_header_store", "header"), ("u_staging_store", "staging"))


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise SystemExit("%s: no UNITS or DIEAREA" % path)
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]
    labels = []
    for match in re.finditer(r"- (lane_band_(\d+)) \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text):
        x0, y0, x1, y1 = (int(value) / scale for value in match.groups()[2:])
        labels.append(("rx%s" % match.group(2), (x0 + x1) / 2, (y0 + y1) / 2))
    sizes = {"fakeram_256x128": (16.72, 84.0), "fakeregfile_128x64": (8.36, 33.6)}
    for match in re.finditer(r"- (\S+) (fakeram_256x128|fakeregfile_128x64) .*?\+ (?:FIXED|FIRM|PLACED) "
                             r"\( (-?\d+) (-?\d+) \) (\w+)", text):
        name, master = match.group(1), match.group(2)
        x, y = int(match.group(3)) / scale, int(match.group(4)) / scale
        width, height = sizes[master]
        kind = next((short for long, short in KINDS if long in name), None)
        bank = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
        if kind is None or bank is None:
            raise SystemExit("SRAM %s is of no known store" % name)
        labels.append(("%s %s" % (kind, bank.group(1)), x + width / 2, y + height / 2))
    if not any(label.startswith("rx") for label, _, _ in labels):
        raise SystemExit("%s: no lane band regions" % path)
    if sum(1 for label, _, _ in labels if not label.startswith("rx")) != 8:
        raise SystemExit("%s: expected 8 SRAMs" % path)
    return die_box, labels


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    (x0, y0, x1, y1), labels = read_def(args.def_path)
    size = subprocess.run(["identify", "-format", "%w %h", args.image], check=True,
                          capture_output=True, text=True).stdout.split()
    width, height = int(size[0]), int(size[1])
    sx, sy = width / (x1 - x0), height / (y1 - y0)
    command = ["convert", args.image, "-gravity", "NorthWest", "-font", "DejaVu-Sans-Bold"]
    for text, x, y in labels:
        point = 22 if text.startswith("rx") else 26
        text_width = point * 0.65 * len(text)
        px = min(max((x - x0) * sx - text_width / 2, 2), width - text_width - 2)
        py = (y1 - y) * sy - point / 2
        command += ["-pointsize", str(point), "-stroke", "black", "-strokewidth", "4",
                    "-annotate", "+%d+%d" % (px, py), text,
                    "-stroke", "none", "-fill", "yellow", "-annotate", "+%d+%d" % (px, py), text]
    command.append(args.output)
    subprocess.run(command, check=True)
    print("%d labels on %s" % (len(labels), args.output))


if __name__ == "__main__":
    sys.exit(main())
