#!/usr/bin/env python3
"""Map of the spare cells: placed cells grey, channels and strips pale blue, SRAMs outlined, spare groups by kind."""
import argparse
import re
import subprocess
import sys

COMPONENT = re.compile(r"^\s+- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED|LOCKED) \( (\d+) (\d+) \) \S+", re.M)
BLOCKAGE = re.compile(r"^\s+- PLACEMENT \+ SOFT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", re.M)
FILL = ("FILL", "DECAP", "TAPCELL")
COLOURS = {"c": "red", "t": "#ff8c00", "l": "#008000"}
REACH_COLOURS = {"c": "#f4a0a0", "t": "#f8c890", "l": "#90c890"}


def read(path):
    text = open(path).read()
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    if not die:
        sys.exit(f"{path}: no DIEAREA")
    cells = [(match.group(1), match.group(2), int(match.group(3)), int(match.group(4)))
             for match in COMPONENT.finditer(text) if not match.group(2).startswith(FILL)]
    if not cells:
        sys.exit(f"{path}: no placed components")
    blockages = [tuple(int(value) for value in match.groups()) for match in BLOCKAGE.finditer(text)]
    return (int(die.group(1)), int(die.group(2))), cells, blockages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="placed or final DEF")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the SRAM macros")
    parser.add_argument("--reach", type=float, default=25.0, help="reach drawn round each group, um")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    (die_x, die_y), cells, blockages = read(args.layout)
    scale = args.width / die_x
    height = round(die_y * scale)

    def box(x0, y0, x1, y1):
        return f"{x0 * scale:.1f},{height - y1 * scale:.1f} {max(x1 * scale, x0 * scale + 1):.1f},{max(height - y0 * scale, height - y1 * scale + 1):.1f}"

    macro_size = {}
    for path in args.lef:
        for name, size_x, size_y in re.findall(r"^MACRO (\S+)\s*\n.*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S | re.M):
            macro_size[name] = (round(float(size_x) * 1000), round(float(size_y) * 1000))

    # Groups by the id after the prefix: c (core), t (transmit), l (lane)
    groups = {}
    grey, macros = [], []
    for name, master, x, y in cells:
        group = re.match(r"spare_([ctl]\d+(?:_\d+)?)_", name)
        if group:
            x0, y0, x1, y1 = groups.get(group.group(1), (x, y, x, y))
            groups[group.group(1)] = (min(x0, x), min(y0, y), max(x1, x + 540), max(y1, y + 270))
        elif master in macro_size:
            macros.append(box(x, y, x + macro_size[master][0], y + macro_size[master][1]))
        else:
            grey.append(box(x, y, x + 216, y + 270))
    if not groups:
        sys.exit(f"{args.layout}: no spare group")
    if not macros:
        sys.exit("no SRAM macro found")

    draw = ["viewbox 0 0 %d %d" % (args.width, height), "fill white", f"rectangle 0,0 {args.width},{height}"]
    draw.append("fill #c8dcff")
    draw += [f"rectangle {box(*blockage)}" for blockage in blockages]
    draw.append("fill #c8c8c8")
    draw += [f"rectangle {item}" for item in grey]
    draw += ["fill none", "stroke black", "stroke-width 1"]
    draw += [f"rectangle {item}" for item in macros]

    # Each group's reach as a diamond round its box, then the group itself
    reach = args.reach * 1000
    for group, (x0, y0, x1, y1) in sorted(groups.items()):
        colour = REACH_COLOURS[group[0]]
        points = [(x0 - reach, (y0 + y1) / 2), ((x0 + x1) / 2, y1 + reach), (x1 + reach, (y0 + y1) / 2), ((x0 + x1) / 2, y0 - reach)]
        draw += [f"stroke {colour}", "stroke-width 1", "fill none",
                 "polygon " + " ".join(f"{px * scale:.1f},{height - py * scale:.1f}" for px, py in points)]
    draw.append("stroke none")
    for group, (x0, y0, x1, y1) in sorted(groups.items()):
        draw += [f"fill {COLOURS[group[0]]}", f"rectangle {box(x0 - 1000, y0 - 1000, x1 + 1000, y1 + 1000)}"]
    counts = {kind: len([group for group in groups if group[0] == kind]) for kind in COLOURS}
    print("spare groups: %d core, %d transmit, %d lane" % (counts["c"], counts["t"], counts["l"]))
    mvg = args.out + ".mvg"
    open(mvg, "w").write("\n".join(draw) + "\n")
    subprocess.run(["convert", "-size", f"{args.width}x{height}", f"mvg:{mvg}", "-colors", "16", f"PNG8:{args.out}"], check=True)


if __name__ == "__main__":
    main()
