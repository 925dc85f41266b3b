#!/usr/bin/env python3
"""Worked figures of the release 1.4 ID limit: read rate at a binding limit, the fix's spares and its wires."""

import argparse
import collections
import re
import sys
import tempfile

REACH = 25.0
PERIOD_NS = 1.25
INTAKE_DEPTH = 3
OUTPUTS = {"Y", "QN", "Q", "CON", "SN"}


def fail(message):
    raise SystemExit(f"id_limit_cases: {message}")


# read rate at a binding limit
def rate(life_ns, limit):
    life = life_ns / PERIOD_NS
    design = max(4.0, (life + 2) / limit)
    bench = max(4.0, life_ns / (limit * PERIOD_NS))
    tolerance = 0.02 * bench + 1
    # life counted from acceptance: the intake's three waiting reads share the round trip
    accepted = max(4.0, (life + 2) / (limit + INTAKE_DEPTH))
    return life, design, bench, tolerance, accepted


def read_components(path):
    cells = {}
    section = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if section:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    cells[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / 1000,
                                                               int(match.group(4)) / 1000)
    if not cells:
        fail(f"{path}: no COMPONENTS")
    return cells


def read_fix_table(path):
    """Rows of the fix's spare table: gate, function, spare, type, distance to its site."""
    rows = []
    with open(path) as handle:
        text = handle.read()
    tables = text.split(".. list-table::")
    if len(tables) < 2 or "Spare cells" not in tables[1]:
        fail(f"{path}: no table of spare cells")
    items = re.findall(r"\* - (.*)\n\s+- (.*)\n\s+- (.*)\n\s+- (.*)\n\s+- (.*)\n\s+- (.*)\n", tables[1])
    for gate, function, spare, kind, site, joined in items[1:]:
        try:
            rows.append((gate, function, spare, kind, float(site)))
        except ValueError:
            fail(f"{path}: row {gate} has no distance ({site})")
    if not rows:
        fail(f"{path}: the table of spare cells has no rows")
    return rows


def read_routes(path, prefix):
    """Routed length in um of every net whose name starts with prefix, and its pins."""
    lengths = {}
    pins = {}
    net = None
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.lstrip().startswith("- "):
                name = line.split()[1].replace("\\", "")
                net = name if name.startswith(prefix) else None
                if net:
                    lengths[net] = 0.0
                    pins[net] = []
                    header = True
            if net is None:
                continue
            if "+ ROUTED" in line or "+ USE" in line:
                pins[net] += re.findall(r"\(\s*([^\s*\d-]\S*)\s+(\S+)\s*\)", line.split("+")[0])
                header = False
            elif header:
                pins[net] += re.findall(r"\(\s*([^\s*\d-]\S*)\s+(\S+)\s*\)", line)
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+)?\s*\)", line.split("RECT")[0])
            if "RECT" not in line and len(points) == 2:
                (x0, y0), (x1, y1) = points
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                lengths[net] += (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / 1000
            if line.rstrip().endswith(";"):
                net = None
    if not lengths:
        fail(f"{path}: no net named {prefix}*")
    return lengths, pins


def group_of(cell):
    return cell.split("_")[1]


def spares(cells, rows):
    """Each gate's spare and group, the groups' stock of the fix's types, and the gates beyond the reach."""
    stock = collections.Counter()
    for name, (master, _, _) in cells.items():
        if name.startswith("spare_") and "TIE" not in master:
            stock[group_of(name), master.split("_ASAP7")[0]] += 1
    used = collections.Counter()
    for gate, _, spare, kind, _ in rows:
        if spare not in cells:
            fail(f"spare {spare} of gate {gate} is not in the layout")
        if not cells[spare][0].startswith(kind + "_"):
            fail(f"spare {spare} is a {cells[spare][0]}, the table says {kind}")
        used[group_of(spare), kind] += 1
    print("group  type       used of held")
    for (group, kind), count in sorted(used.items()):
        held = stock[group, kind]
        if count > held:
            fail(f"group {group} holds {held} {kind}, the fix takes {count}")
        print(f"{group:6} {kind:10} {count} of {held}{'  (all)' if count == held else ''}")
    print("gates beyond the reach:")
    for gate, function, spare, kind, site in rows:
        if site > REACH:
            print(f"  {gate:14} {kind:9} {spare:24} {site:5.1f} um  {function}")
    return used


def wires(cells, lengths, pins):
    """The hold decision's chain, hop by hop, with each net's routed length."""
    def place(cell):
        return cells[cell][1], cells[cell][2]

    chain = ["carry1", "carry2", "carry3", "carry4", "carry5", "carry6", "carry7", "hold_next_n", "hold_next",
             "limit0", "write", "write_inv", "credits_hold", "free"]
    print("net                 routed um  driver -> farthest load (x+y um)")
    for name in chain:
        net = "eco_id_limit_" + name
        if net not in lengths:
            fail(f"net {net} is not routed in the ECO layout")
        members = [(c, p) for c, p in pins[net] if c != "PIN" and c in cells]
        if len(members) < 2:
            fail(f"net {net} has {len(members)} pins")
        drivers = [member for member in members if member[1] in OUTPUTS]
        if len(drivers) != 1:
            fail(f"net {net} has {len(drivers)} drivers")
        driver = drivers[0]
        loads = [member for member in members if member != driver]
        x0, y0 = place(driver[0])
        far = max(abs(place(c)[0] - x0) + abs(place(c)[1] - y0) for c, _ in loads)
        print(f"{name:18} {lengths[net]:8.1f}  {driver[0]} -> {len(loads)} pins, {far:.1f}")


def self_test():
    """A table that names a spare the layout lacks must stop the script."""
    layout = "COMPONENTS 1 ;\n    - spare_c01_OR2x2_0 OR2x2_ASAP7_75t_L + FIXED ( 1000 2000 ) N ;\nEND COMPONENTS\n"
    table = (".. list-table:: Spare cells of the ID_LIMIT fix\n   :header-rows: 1\n\n"
             "   * - Gate\n     - Function\n     - Spare\n     - Type\n     - To its site (um)\n     - To the nearest\n"
             "   * - free\n     - flag\n     - spare_c01_AND2x2_0\n     - AND2x2\n     - 6.8\n     - 4.0\n")
    with tempfile.NamedTemporaryFile("w", suffix=".def") as def_file, \
            tempfile.NamedTemporaryFile("w", suffix=".rst") as rst_file:
        def_file.write(layout)
        def_file.flush()
        rst_file.write(table)
        rst_file.flush()
        try:
            spares(read_components(def_file.name), read_fix_table(rst_file.name))
        except SystemExit as stop:
            print(f"self-test: a spare missing from the layout stops the script ({stop})")
            return
    fail("self-test: a spare missing from the layout went through")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--life-ns", type=float, default=300.0)
    parser.add_argument("--limit", type=int, default=8)
    parser.add_argument("--def", dest="layout", help="release 1.3 final DEF")
    parser.add_argument("--fix", help="table of the fix's spare cells")
    parser.add_argument("--eco-def", help="the ECO's final DEF")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    if args.self_test:
        self_test()
        return

    life, design, bench, tolerance, accepted = rate(args.life_ns, args.limit)
    print(f"rate: L = {args.limit}, ID life {args.life_ns:.0f} ns = {life:.1f} cycles")
    print(f"  one read every {design:.2f} cycles by max(4, (T + 2) / L), {bench:.2f} by max(4, T / (L x 1.25 ns)),"
          f" tolerance {tolerance:.2f} cycles")
    print(f"  with the life counted from acceptance: {accepted:.2f} cycles, {100 * (accepted / bench - 1):+.1f}%")

    if args.layout and args.fix:
        cells = read_components(args.layout)
        spares(cells, read_fix_table(args.fix))
        if args.eco_def:
            lengths, pins = read_routes(args.eco_def, "eco_id_limit_")
            wires(read_components(args.eco_def), lengths, pins)


if __name__ == "__main__":
    sys.exit(main())
