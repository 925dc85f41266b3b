#!/usr/bin/env python3
"""Metal-only fix: the DEF of the fix against the DEF it started from.

Every net whose connections or routed wiring differ, or that is new or gone,
must be named in the fix's net list, and no clock net may differ at all. A
clock net is one with USE CLOCK in either DEF, a clock tree net (clknet_*) or
a net on the output of a clock tree buffer (clkbuf_*). Wiring is compared as
the set of its segments and vias, with every "*" resolved, so the order in
which the router writes them does not count. Components (master, placement
status, location, orientation), I/O pins and supply nets must not change.
"""

import argparse
import sys
from collections import Counter


class Unreadable(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def sections(path):
    with open(path) as def_file:
        text = def_file.read()
    found = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        start = text.find("\n%s " % name)
        end = text.find("\nEND %s\n" % name, start)
        if start < 0 or end < 0:
            raise Unreadable("no %s section in %s" % (name, path))
        header, _, body = text[start + 1:end].partition("\n")
        words = header.split()
        if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
            raise Unreadable("%s header %r in %s" % (name, header, path))
        found[name] = (int(words[1]), body)
    return found


def statements(body, section):
    lines = []
    for line in body.split("\n"):
        if not line.strip():
            continue
        if not lines and not line.lstrip().startswith("- "):
            raise Unreadable("%s: unexpected line %r" % (section, line[:80]))
        lines.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(lines).split()
            lines = []
    if lines:
        raise Unreadable("%s: statement without an end: %r" % (section, " ".join(lines)[:80]))


# Components
def read_components(count, body):
    components = {}
    for words in statements(body, "COMPONENTS"):
        place = None
        for status in ("PLACED", "FIXED", "COVER", "UNPLACED"):
            if status in words:
                i = words.index(status)
                if status == "UNPLACED":
                    place = (status,)
                elif words[i + 1] != "(" or words[i + 4] != ")":
                    raise Unreadable("component %s: placement %s" % (words[1], " ".join(words[i:i + 6])))
                else:
                    place = (status, int(words[i + 2]), int(words[i + 3]), words[i + 5])
        components[unescape(words[1])] = (words[2],) + (place or ("no placement",))
    if len(components) != count:
        raise Unreadable("COMPONENTS: %d read, header says %d" % (len(components), count))
    return components


# Pins and supply nets are compared as the sets of their statements' parts
# between NEW, so that the order of the parts does not count.
def read_parts(count, body, section):
    parts = {}
    for words in statements(body, section):
        parts[unescape(words[1])] = Counter(" ".join(words[2:]).split(" NEW "))
    if len(parts) != count:
        raise Unreadable("%s: %d read, header says %d" % (section, len(parts), count))
    return parts


# Nets
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def wiring_pieces(net, words):
    pieces = []
    for piece in " ".join(words).split(" NEW "):
        tokens = piece.split()
        items = [tokens[0]]
        last = None
        i = 1
        while i < len(tokens):
            if tokens[i] != "(":
                items.append(tokens[i])
                i += 1
                continue
            end = tokens.index(")", i)
            values = tokens[i + 1:end]
            if items[-1] == "RECT":
                if len(values) != 4:
                    raise Unreadable("net %s: RECT %s" % (net, " ".join(values)))
                items.append(tuple(values))
            elif len(values) in (2, 3):
                if "*" in values[:2] and last is None:
                    raise Unreadable("net %s: '*' with no point before it" % net)
                point = tuple(last[k] if values[k] == "*" else int(values[k]) for k in (0, 1)) + tuple(values[2:])
                last = point
                items.append(point)
            else:
                raise Unreadable("net %s: point %s" % (net, " ".join(values)))
            i = end + 1
        if len(items) == 3 and isinstance(items[1], tuple) and isinstance(items[2], tuple):
            items[1:] = sorted(items[1:])
        pieces.append(repr(items))
    return pieces


def read_nets(count, body):
    nets = {}
    for words in statements(body, "NETS"):
        name = unescape(words[1])
        words[-1] = words[-1][:-1] if words[-1] != ";" else ""
        terminals = []
        i = 2
        while i < len(words) and words[i] == "(":
            if i + 3 >= len(words) or words[i + 3] != ")":
                raise Unreadable("net %s: terminal %s" % (name, " ".join(words[i:i + 4])))
            terminals.append((unescape(words[i + 1]), words[i + 2]))
            i += 4
        options = []
        wiring = []
        rest = " ".join(word for word in words[i:] if word)
        if rest and not rest.startswith("+ "):
            raise Unreadable("net %s: unexpected %r" % (name, rest[:60]))
        for part in rest.split("+ ")[1:]:
            tokens = part.split()
            if tokens and tokens[0] in WIRING:
                if len(tokens) < 2:
                    raise Unreadable("net %s: empty %s" % (name, tokens[0]))
                wiring += [tokens[0] + " " + piece for piece in wiring_pieces(name, tokens[1:])]
            elif tokens:
                options.append(" ".join(tokens))
        nets[name] = {"terminals": sorted(terminals), "options": options, "wiring": Counter(wiring)}
    if len(nets) != count:
        raise Unreadable("NETS: %d read, header says %d" % (len(nets), count))
    return nets


def is_clock(name, net):
    return ("USE CLOCK" in net["options"] or name.startswith("clknet_")
            or any(inst.startswith("clkbuf_") and pin == "Y" for inst, pin in net["terminals"]))


def read_fix_nets(path):
    names = set()
    with open(path) as fix_file:
        for number, line in enumerate(fix_file, 1):
            words = line.split()
            if len(words) > 1:
                raise Unreadable("%s line %d: %r is not one net name" % (path, number, line.strip()))
            if words:
                names.add(unescape(words[0]))
    return names


def read_design(path):
    found = sections(path)
    return {"components": read_components(*found["COMPONENTS"]),
            "pins": read_parts(*found["PINS"], "PINS"),
            "special": read_parts(*found["SPECIALNETS"], "SPECIALNETS"),
            "nets": read_nets(*found["NETS"])}


def differences(start, fix, label):
    found = []
    for name in sorted(set(start) | set(fix)):
        if name not in fix:
            found.append("%s %s removed" % (label, name))
        elif name not in start:
            found.append("%s %s added" % (label, name))
        elif start[name] != fix[name]:
            if isinstance(start[name], Counter):
                dropped, added = start[name] - fix[name], fix[name] - start[name]
                change = "parts dropped %d, added %d, first ...%s" % (
                    sum(dropped.values()), sum(added.values()), min(dropped or added)[-70:])
            else:
                change = "%s to %s" % (" ".join(map(str, start[name])), " ".join(map(str, fix[name])))
            found.append("%s %s changed: %s" % (label, name, change))
    return found


def net_change(before, after):
    if before is None:
        return "new"
    if after is None:
        return "removed"
    changes = []
    if before["terminals"] != after["terminals"]:
        changes.append("connections")
    if before["wiring"] != after["wiring"]:
        changes.append("wiring (segments and vias dropped %d, added %d)"
                       % (sum((before["wiring"] - after["wiring"]).values()),
                          sum((after["wiring"] - before["wiring"]).values())))
    if before["options"] != after["options"]:
        changes.append("options %s to %s" % (" + ".join(before["options"]), " + ".join(after["options"])))
    return ", ".join(changes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--fix", required=True)
    parser.add_argument("--fix-nets", required=True)
    parser.add_argument("--list", help="file for the list of nets that differ")
    args = parser.parse_args()

    try:
        listed = read_fix_nets(args.fix_nets)
        start = read_design(args.start)
        fix = read_design(args.fix)
    except (OSError, Unreadable, ValueError, IndexError) as error:
        print("DEF COMPARE FAIL: cannot compare: %s: %s" % (type(error).__name__, error))
        return 1

    misses = []

    # Cells, pins and supply
    placement = differences(start["components"], fix["components"], "component")
    pins = differences(start["pins"], fix["pins"], "pin")
    supply = differences(start["special"], fix["special"], "supply net")
    for line in placement + pins + supply:
        print("FAIL " + line)
    misses += placement + pins + supply

    # Signal nets
    changed = []
    for name in sorted(set(start["nets"]) | set(fix["nets"])):
        before, after = start["nets"].get(name), fix["nets"].get(name)
        change = net_change(before, after)
        if not change:
            continue
        clock = any(is_clock(name, net) for net in (before, after) if net)
        changed.append(name)
        if clock:
            misses.append("clock net %s: %s" % (name, change))
            print("FAIL clock net %s differs: %s" % (name, change))
        elif name not in listed:
            misses.append("net %s: %s" % (name, change))
            print("FAIL net %s differs and is not in the fix list: %s" % (name, change))
        else:
            print("net %s: %s" % (name, change))
    unchanged = sorted(listed - set(changed))
    if unchanged:
        print("nets listed but unchanged: %d (%s)" % (len(unchanged), ", ".join(unchanged[:8])))
    if args.list:
        with open(args.list, "w") as list_file:
            list_file.write("".join(name + "\n" for name in changed))

    summary = ("%d of %d nets differ, %d of them in the fix list of %d; %d components, %d pins and %d supply nets "
               "compared" % (len(changed), len(fix["nets"]), len(set(changed) & listed), len(listed),
                             len(start["components"]), len(start["pins"]), len(start["special"])))
    if misses:
        print("DEF COMPARE FAIL: %s; %d misses" % (summary, len(misses)))
        return 1
    print("DEF COMPARE PASS: %s, none differs outside the fix list, no clock net differs" % summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
