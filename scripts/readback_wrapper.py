#!/usr/bin/env python3
"""Writes a chip-side wrapper that instantiates the block with every pin of its abstract."""

import argparse
import re
import sys

from abstract_lef import read_abstract


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", default="link_tracker")
    parser.add_argument("--wrapper", default="link_tracker_chip")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    abstract = read_abstract(args.lef, args.top)

    # Bits of one bus are joined into one vector port
    ports = {}
    for pin in abstract.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin.name)
        name, bit = (match.group(1), int(match.group(2))) if match else (pin.name, None)
        direction = {"INPUT": "input", "OUTPUT": "output"}.get(pin.direction)
        if direction is None:
            sys.exit("pin %s has direction %s" % (pin.name, pin.direction))
        port = ports.setdefault(name, {"direction": direction, "bits": set()})
        if port["direction"] != direction:
            sys.exit("bus %s mixes directions" % name)
        if bit is not None:
            port["bits"].add(bit)
    if not ports:
        sys.exit("no signal pins in %s" % args.lef)

    declarations = []
    connections = []
    for name in sorted(ports):
        port = ports[name]
        width = ""
        if port["bits"]:
            high = max(port["bits"])
            if port["bits"] != set(range(high + 1)):
                sys.exit("bus %s has gaps" % name)
            width = "[%d:0] " % high
        declarations.append("    %s %s%s" % (port["direction"], width, name))
        connections.append("        .%s(%s)" % (name, name))

    with open(args.output, "w") as out:
        out.write("module %s (\n%s\n);\n\n" % (args.wrapper, ",\n".join(declarations)))
        out.write("    %s u_block (\n%s\n    );\n\nendmodule\n" % (args.top, ",\n".join(connections)))
    print("%s: %d ports" % (args.output, len(ports)))


if __name__ == "__main__":
    main()
