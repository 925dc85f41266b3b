#!/usr/bin/env python3
"""Copies of a released DEF or GDS with one change each, for the self-tests of the metal-only fix checks."""

import argparse
import sys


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

    args = parser.parse_args()
    args.function(args)


if __name__ == "__main__":
    main()
