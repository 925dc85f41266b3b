#!/usr/bin/env python3
"""Copies of a released DEF or GDS with one change each, for the self-tests of the metal-only fix checks."""

import argparse
import re
import sys


def read(path):
    with open(path) as def_file:
        return def_file.read()


def write(path, text):
    with open(path, "w") as def_file:
        def_file.write(text)


def net_span(text, prefix):
    start = text.index("\nNETS ")
    match = re.compile(r"\n    - (%s\S*) " % re.escape(prefix)).search(text, start)
    if not match:
        sys.exit("no net named %s* in the NETS section" % prefix)
    end = text.index(";\n", match.start())
    return match.group(1), match.start(), end


# DEF copies
def byte(args):
    with open(args.input, "rb") as def_file:
        data = def_file.read()
    offset = data.find(b"VERSION 5.8 ;")
    if offset < 0:
        sys.exit("no VERSION 5.8 line in %s" % args.input)
    offset += len("VERSION 5.")
    with open(args.output, "wb") as def_file:
        def_file.write(data[:offset] + b"9" + data[offset + 1:])
    print("changed byte %d of %s (VERSION 5.8 to 5.9)" % (offset, args.input))


# Moves one horizontal wire of the first net with the prefix 36 nm north
def net(args):
    text = read(args.input)
    name, start, end = net_span(text, args.prefix)
    wire = re.compile(r"NEW (M[2-7]) \( (\d+) (\d+) \) \( (\d+) \* \)").search(text, start, end)
    if not wire:
        sys.exit("net %s has no horizontal wire" % name)
    moved = "NEW %s ( %s %d ) ( %s * )" % (wire.group(1), wire.group(2), int(wire.group(3)) + 36, wire.group(4))
    write(args.output, text[:wire.start()] + moved + text[wire.end():])
    for path, names in ((args.fix_nets, args.list), (args.fix_nets_with, args.list + [name])):
        if path:
            with open(path, "w") as fix_nets:
                fix_nets.write("".join(item + "\n" for item in names))
    print("net %s: %s moved to %s" % (name, wire.group(0), moved))


def component(args):
    text = read(args.input)
    pattern = re.compile(r"(\n    - %s \S+ .*?\( )(\d+) (\d+)( \))" % re.escape(args.name))
    match = pattern.search(text)
    if not match:
        sys.exit("no component %s" % args.name)
    moved = "%s%d %s%s" % (match.group(1), int(match.group(2)) + 54, match.group(3), match.group(4))
    write(args.output, text[:match.start()] + moved + text[match.end():])
    print("component %s moved one site (54 nm) east" % args.name)


def supply(args):
    text = read(args.input)
    start = text.index("\nSPECIALNETS ")
    match = re.compile(r"\+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)").search(text, start)
    if not match:
        sys.exit("no supply stripe")
    shortened = "+ SHAPE STRIPE ( %s %s ) ( %s %d )" % (match.group(1), match.group(2), match.group(3),
                                                          int(match.group(4)) - 1080)
    write(args.output, text[:match.start()] + shortened + text[match.end():])
    print("supply stripe %s shortened to %s" % (match.group(0), shortened))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    def command(name, function):
        copy = commands.add_parser(name)
        copy.set_defaults(function=function)
        copy.add_argument("input")
        copy.add_argument("output")
        return copy

    command("byte", byte)
    moved = command("net", net)
    moved.add_argument("--prefix", required=True)
    moved.add_argument("--list", nargs="*", default=[], help="other nets for the fix lists")
    moved.add_argument("--fix-nets", help="fix list of the other nets")
    moved.add_argument("--fix-nets-with", help="fix list of the other nets and the moved one")
    command("component", component).add_argument("--name", required=True)
    command("supply", supply)

    args = parser.parse_args()
    args.function(args)


if __name__ == "__main__":
    main()
