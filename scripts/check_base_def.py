#!/usr/bin/env python3
"""The DEF that a metal-only fix starts from against the released layout's hash."""

import argparse
import hashlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--hash", required=True)
    args = parser.parse_args()

    try:
        with open(args.hash) as hash_file:
            lines = [line.strip() for line in hash_file if line.strip()]
        if len(lines) != 1 or not re.fullmatch(r"[0-9a-f]{64}", lines[0]):
            print("BASE DEF HASH FAIL: %s does not hold exactly one sha256 line" % args.hash)
            return 1
        expected = lines[0]
        digest = hashlib.sha256()
        with open(args.layout, "rb") as layout:
            for block in iter(lambda: layout.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        print("BASE DEF HASH FAIL: cannot read: %s" % error)
        return 1

    found = digest.hexdigest()
    if found != expected:
        print("BASE DEF HASH FAIL: %s has sha256 %s, %s expects %s" % (args.layout, found, args.hash, expected))
        return 1
    print("BASE DEF HASH PASS: %s has sha256 %s as %s expects" % (args.layout, found, args.hash))
    return 0


if __name__ == "__main__":
    sys.exit(main())
