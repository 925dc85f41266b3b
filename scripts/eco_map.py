#!/usr/bin/env python3
"""Map of a functional ECO: start cells grey, new cells red, moved start cells blue, SRAMs outlined."""
import argparse
import re
import subprocess
import sys

COMPONENT = re.compile(r"^\s+- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED|LOCKED) \( (\d+) (\d+) \) \S+", re.M)
FILL = ("FILL", "DECAP", "TAPCELL")


def components(path):
    text = open(path).read()
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    if not die:
        sys.exit(f"{path}: no DIEAREA")
    cells = {match.group(1): (match.group(2), int(match.group(3)), int(match.group(4)))
             for match in COMPONENT.finditer(text) if not match.group(2).startswith(FILL)}
    if not cells:
        sys.exit(f"{path}: no placed components")
    return (int(die.group(1)), int(die.group(2))), cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the SRAM macros")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    (die_x, die_y), start = components(args.start)
    _, eco = components(args.eco)
    scale = args.width / die_x
    height = round(die_y * scale)

    def box(x, y, size_x, size_y):
        left, top = x * scale, height - (y + size_y) * scale
        return f"{left:.1f},{top:.1f} {left + max(size_x * scale, 1):.1f},{top + max(size_y * scale, 1):.1f}"

    macro_size = {}
    for path in args.lef:
        for name, size_x, size_y in re.findall(r"^MACRO (\S+)\s*\n.*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S | re.M):
            macro_size[name] = (round(float(size_x) * 1000), round(float(size_y) * 1000))

    # Cells are drawn 0.27 um tall and two sites wide, so that a new one shows.
    draw = ["viewbox 0 0 %d %d" % (args.width, height), "fill white", f"rectangle 0,0 {args.width},{height}"]
    grey, red, blue, macros = [], [], [], []
    for name, (master, x, y) in eco.items():
        if master in macro_size:
            macros.append(box(x, y, *macro_size[master]))
        elif name not in start:
            red.append(box(x, y, 540, 270))
        elif start[name][1:] != (x, y):
            blue.append(box(x, y, 540, 270))
        else:
            grey.append(box(x, y, 216, 270))
    if not macros:
        sys.exit("no SRAM macro found")
    draw.append("fill #c8c8c8")
    draw += [f"rectangle {item}" for item in grey]
    draw += ["fill none", "stroke black", "stroke-width 1"]
    draw += [f"rectangle {item}" for item in macros]
    draw.append("stroke none")
    draw.append("fill blue")
    draw += [f"rectangle {item}" for item in blue]
    draw.append("fill red")
    draw += [f"rectangle {item}" for item in red]
    removed = len([name for name in start if name not in eco])
    print(f"new cells {len(red)}, moved start cells {len(blue)}, removed start cells {removed}")
    mvg = args.out + ".mvg"
    open(mvg, "w").write("\n".join(draw) + "\n")
    subprocess.run(["convert", "-size", f"{args.width}x{height}", f"mvg:{mvg}", "-colors", "8", f"PNG8:{args.out}"], check=True)


if __name__ == "__main__":
    main()
