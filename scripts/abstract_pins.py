#!/usr/bin/env python3
"""Outline and pins of a block's abstract against a released abstract's digest."""

import argparse
import hashlib
import sys

from abstract_lef import read_abstract


# One line a pin shape, sorted, in 1 nm units, so that the digest does not
# depend on the writer's order or number format
def pin_lines(abstract):
    lines = ["SIZE %d %d ORIGIN %d %d" % tuple(round(value * 1000) for value in abstract.size + abstract.origin)]
    for name in sorted(abstract.pins):
        pin = abstract.pins[name]
        for layer, rect in sorted(pin.shapes):
            lines.append("%s %s %s %s %d %d %d %d" % (
                name, pin.direction, pin.use, layer, *(round(value * 1000) for value in rect)))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("macro")
    parser.add_argument("--released", help="file holding the released abstract's digest")
    parser.add_argument("--write", help="write this abstract's digest to this file")
    parser.add_argument("--release", default="", help="the release named in the written file")
    args = parser.parse_args()

    abstract = read_abstract(args.lef, args.macro)
    lines = pin_lines(abstract)
    shapes = len(lines) - 1
    if not abstract.pins or shapes < len(abstract.pins):
        print("ABSTRACT PINS FAIL %s: %d pins with %d shapes" % (args.lef, len(abstract.pins), shapes))
        return 1
    digest = hashlib.sha256("\n".join(lines).encode()).hexdigest()
    summary = "%s: %.3f x %.3f um, %d pins, %d shapes, digest %s" % (
        args.macro, abstract.size[0], abstract.size[1], len(abstract.pins), shapes, digest)
    if args.write:
        with open(args.write, "w") as handle:
            handle.write("%s  outline and pins of %s release %s, written by scripts/abstract_pins.py from its LEF\n"
                         % (digest, args.macro, args.release))
        print("wrote %s" % summary)
        return 0
    if not args.released:
        print(summary)
        return 0
    with open(args.released) as handle:
        words = handle.read().split()
    if not words or len(words[0]) != 64:
        print("ABSTRACT PINS FAIL %s holds no digest" % args.released)
        return 1
    if words[0] != digest:
        print("ABSTRACT PINS FAIL %s differs from the released abstract (%s)" % (summary, words[0]))
        return 1
    print("ABSTRACT PINS PASS %s, equal to the released abstract" % summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
