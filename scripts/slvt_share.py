#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist or DEF."""

import argparse
import gzip
import re
import sys
from collections import Counter

FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter", "localparam"}


class Unreadable(Exception):
    pass


def open_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")


def masters_from_def(text):
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable("no COMPONENTS section")
    declared = int(section.group(1))
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != declared:
        raise Unreadable(f"COMPONENTS declares {declared} instances, {len(masters)} read")
    return Counter(masters)


def masters_from_verilog(text):
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        cells = Counter()
        for statement in body.split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] in KEYWORDS or "(" not in statement:
                continue
            master = words[0]
            if re.match(r"^(\\\S+|[A-Za-z_]\w*)$", master):
                cells[master] += 1
        modules[name] = cells
    if not modules:
        raise Unreadable("no module")
    used = {master for cells in modules.values() for master in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Unreadable(f"expected one top module, found {len(tops)}")

    def flatten(name, seen):
        if name in seen:
            raise Unreadable(f"module {name} instantiates itself")
        total = Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, leaf_count in flatten(master, seen | {name}).items():
                    total[leaf] += count * leaf_count
            else:
                total[master] += count
        return total

    return flatten(tops[0], frozenset())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="gate netlist (.v) or DEF (.def), plain or gzip")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        text = open_text(args.design)
        is_def = re.search(r"\.def(\.gz)?$", args.design) is not None
        masters = masters_from_def(text) if is_def else masters_from_verilog(text)
    except Unreadable as error:
        print(f"slvt_share: {error}", file=sys.stderr)
        return 2

    flavors = Counter()
    others = Counter()
    for master, count in masters.items():
        match = CELL_NAME.match(master)
        if master.startswith(PHYSICAL_ONLY):
            flavors["physical"] += count
        elif match:
            flavors[FLAVORS[match.group(1)]] += count
        else:
            others[master] += count

    logic_cells = sum(flavors[name] for name in FLAVORS.values())
    if logic_cells == 0:
        print(f"slvt_share: no ASAP7 standard cell in {args.design}", file=sys.stderr)
        return 2

    share = 100.0 * flavors["SLVT"] / logic_cells
    print(f"| Flavor | Cells |")
    print(f"|---|---|")
    for name in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"| {name} | {flavors[name]} |")
    print(f"| standard cells | {logic_cells} |")
    print(f"| macros and other cells (not counted) | {sum(others.values())} |")
    print(f"| taps, fill and decap (not counted) | {flavors['physical']} |")
    verdict = "pass" if share <= args.limit else "FAIL"
    print(f"slvt_share_pct {share:.2f} limit {args.limit:g} {verdict}")
    return 0 if share <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
