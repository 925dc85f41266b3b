#!/usr/bin/env python3
"""Takes the change's routed nets into the edited DEF, whose other nets keep their wires."""

import argparse
import sys


def net_entries(path):
    """The NETS section's entries by net name, each as its lines; and the file's lines."""
    entries = {}
    with open(path) as handle:
        lines = handle.readlines()
    inside = False
    current = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if line.lstrip().startswith("- "):
            current = line.split()[1].replace("\\", "")
            entries[current] = [index, index]
        if current is not None:
            entries[current][1] = index
            if line.rstrip().endswith(";"):
                current = None
    return entries, lines


def supply_pins_last(lines):
    """The DEF lists the supply pins first, but the flow's database made
    them after the signal pins. A database read from the DEF keeps the file's
    order, which the abstract's pin order follows, so they move to the end."""
    start = next(i for i, line in enumerate(lines) if line.startswith("PINS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END PINS"))
    entries = []
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- "):
            entries.append([])
        entries[-1].append(line)
    supply = [entry for entry in entries if "+ SPECIAL" in entry[0] or "USE POWER" in "".join(entry)
              or "USE GROUND" in "".join(entry)]
    signal = [entry for entry in entries if entry not in supply]
    return lines[:start + 1] + [line for entry in signal + supply for line in entry] + lines[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        fix_nets = [line.strip() for line in handle if line.strip()]
    edited, edited_lines = net_entries(args.edited)
    routed, routed_lines = net_entries(args.routed)
    missing = [net for net in fix_nets if net not in edited or net not in routed]
    if missing:
        sys.exit(f"splice: nets missing from a DEF: {' '.join(missing[:10])}")

    replace = {}
    for net in fix_nets:
        first, last = routed[net]
        replace[edited[net][0]] = (edited[net][1], routed_lines[first:last + 1])
    out = []
    index = 0
    while index < len(edited_lines):
        if index in replace:
            last, lines = replace[index]
            out += lines
            index = last + 1
        else:
            out.append(edited_lines[index])
            index += 1
    out = supply_pins_last(out)
    with open(args.output, "w") as handle:
        handle.writelines(out)
    print(f"splice: {len(fix_nets)} nets taken from the routed DEF")


if __name__ == "__main__":
    main()
