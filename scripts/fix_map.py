#!/usr/bin/env python3
"""Picture of a metal-only fix: the start layout's cells grey, SRAMs outlined,
the spares that the fix uses red and its routed nets over them (new nets blue,
existing nets that it reroutes orange)."""
import argparse
import re
import subprocess
import sys

COMPONENT = re.compile(r"^\s+- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED|LOCKED) \( (\d+) (\d+) \) \S+", re.M)
FILL = ("FILL", "DECAP", "TAPCELL")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_layout(path, nets):
    text = open(path).read()
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    if not die:
        sys.exit(f"{path}: no DIEAREA")
    cells = {match.group(1).replace("\\", ""): (match.group(2), int(match.group(3)), int(match.group(4)))
             for match in COMPONENT.finditer(text) if not match.group(2).startswith(FILL)}
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    wires = {}
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0].replace("\\", "")
        if name not in nets:
            continue
        segments = []
        for line in entry.split("\n"):
            line = line.strip()
            match = re.match(r"(?:\+ ROUTED|NEW) (M\d) (.*)", line)
            if not match:
                continue
            points = POINT.findall(match.group(2))
            if len(points) == 2:
                (x1, y1), (x2, y2) = points
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                segments.append((int(x1), int(y1), int(x2), int(y2)))
        wires[name] = segments
    return (int(die.group(1)), int(die.group(2))), cells, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--fix", required=True, help="DEF after the fix")
    parser.add_argument("--nets", required=True, help="the fix's nets, one a line")
    parser.add_argument("--cells", required=True, help="the spares that the fix uses, one a line")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the SRAM macros")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    nets = {line.strip() for line in open(args.nets) if line.strip()}
    used = {line.strip() for line in open(args.cells) if line.strip()}
    (die_x, die_y), start, old_wires = read_layout(args.start, nets)
    _, cells, wires = read_layout(args.fix, nets)
    if set(start) != set(cells):
        sys.exit("the fix DEF has other cells than the start DEF")
    missing = sorted(used - set(cells))
    if missing:
        sys.exit(f"used spares missing from the layout: {' '.join(missing[:5])}")
    scale = args.width / die_x
    height = round(die_y * scale)

    def box(x, y, size_x, size_y):
        left, top = x * scale, height - (y + size_y) * scale
        return f"{left:.1f},{top:.1f} {left + max(size_x * scale, 1):.1f},{top + max(size_y * scale, 1):.1f}"

    def line(x1, y1, x2, y2):
        return f"line {x1 * scale:.1f},{height - y1 * scale:.1f} {x2 * scale:.1f},{height - y2 * scale:.1f}"

    macro_size = {}
    for path in args.lef:
        for name, size_x, size_y in re.findall(r"^MACRO (\S+)\s*\n.*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(),
                                                re.S | re.M):
            macro_size[name] = (round(float(size_x) * 1000), round(float(size_y) * 1000))

    draw = [f"viewbox 0 0 {args.width} {height}", "fill white", f"rectangle 0,0 {args.width},{height}"]
    grey, spares, red, macros = [], [], [], []
    for name, (master, x, y) in cells.items():
        if master in macro_size:
            macros.append(box(x, y, *macro_size[master]))
        elif name in used:
            red.append(box(x - 500, y - 500, 1500, 1300))
        elif name.startswith("spare_"):
            spares.append(box(x, y, 216, 270))
        else:
            grey.append(box(x, y, 216, 270))
    draw += ["fill #d8d8d8"] + [f"rectangle {item}" for item in grey]
    draw += ["fill #9a9a9a"] + [f"rectangle {item}" for item in spares]
    draw += ["fill none", "stroke black", "stroke-width 1"] + [f"rectangle {item}" for item in macros]
    new_count = 0
    for name, segments in sorted(wires.items()):
        new = name not in old_wires
        colour = "#1f4fd0" if new else "#e07000"
        new_count += new
        draw += [f"stroke {colour}", "stroke-width 1.2"] + [line(*segment) for segment in segments]
    draw += ["stroke none", "fill red"] + [f"rectangle {item}" for item in red]
    print(f"used spares {len(red)}, new nets {new_count}, rerouted existing nets {len(wires) - new_count}")
    mvg = args.out + ".mvg"
    open(mvg, "w").write("\n".join(draw) + "\n")
    subprocess.run(["convert", "-size", f"{args.width}x{height}", f"mvg:{mvg}", "-colors", "16", f"PNG8:{args.out}"],
                   check=True)


if __name__ == "__main__":
    main()
