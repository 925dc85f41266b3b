#!/usr/bin/env python3
"""Spacing of the core and transmit clock trees' routed wires against their
non-default rule, measured on a final DEF."""

import argparse
import math
import re
import sys
from collections import defaultdict

# Cells that a clock passes through on its way to the sinks
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|OA222)")
GATE_CELL = re.compile(r"^ICG")
BIN = 2000


class CheckError(Exception):
    pass


# LEF
def lef_tokens(path):
    """Tokens of a LEF file, with comments and quoted property strings left out."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", " ", text)
    text = re.sub(r'"[^"]*"', " ", text)
    return text.replace(";", " ; ").split()


BLOCKS = {"LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE"}
SECTIONS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}


def lef_blocks(tokens):
    """Top-level blocks of a LEF: (keyword, name, body tokens)."""
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in BLOCKS:
            name = tokens[index + 1]
            end = index + 2
            while not (tokens[end] == "END" and tokens[end + 1] == name):
                end += 1
            yield token, name, tokens[index + 2:end]
            index = end + 2
        elif token in SECTIONS:
            end = index + 1
            while not (tokens[end] == "END" and tokens[end + 1] == token):
                end += 1
            index = end + 2
        elif token == "END":
            index += 2
        else:
            while index < len(tokens) and tokens[index] != ";":
                index += 1
            index += 1


def read_lefs(paths):
    layers = {}
    order = []
    vias = {}
    macros = {}
    for path in paths:
        for keyword, name, body in lef_blocks(lef_tokens(path)):
            if keyword == "LAYER":
                layer = {"name": name, "type": None, "width": None, "spacing": None,
                         "pitch": None, "direction": None}
                statement_start = True
                for position, word in enumerate(body):
                    following = body[position + 1] if position + 1 < len(body) else None
                    key = word.lower()
                    if statement_start and key in layer and layer[key] is None and key != "name":
                        layer[key] = following if key in ("type", "direction") else float(following)
                    statement_start = word == ";"
                if name not in layers:
                    order.append(name)
                layers[name] = layer
            elif keyword == "VIA":
                rects = []
                layer = None
                position = 0
                while position < len(body):
                    if body[position] == "LAYER":
                        layer = body[position + 1]
                        position += 2
                    elif body[position] == "RECT":
                        x1, y1, x2, y2 = (float(value) for value in body[position + 1:position + 5])
                        rects.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                        position += 5
                    else:
                        position += 1
                vias[name] = ("microns", rects)
            elif keyword == "MACRO":
                macros[name] = parse_macro(body)
    return layers, order, vias, macros


def parse_macro(body):
    macro = {"size": (0.0, 0.0), "pins": {}, "obs": [], "block": False}
    position = 0
    while position < len(body):
        word = body[position]
        if word == "CLASS" and body[position + 1] == "BLOCK":
            macro["block"] = True
        if word == "SIZE":
            macro["size"] = (float(body[position + 1]), float(body[position + 3]))
            position += 4
            continue
        if word == "PIN":
            name = body[position + 1]
            end = position + 2
            while not (body[end] == "END" and body[end + 1] == name):
                end += 1
            pin = {"direction": None, "use": None, "rects": []}
            layer = None
            for offset in range(position + 2, end):
                if body[offset] == "DIRECTION":
                    pin["direction"] = body[offset + 1]
                elif body[offset] == "USE":
                    pin["use"] = body[offset + 1]
                elif body[offset] == "LAYER":
                    layer = body[offset + 1]
                elif body[offset] == "RECT":
                    pin["rects"].append((layer, *(float(value) for value in body[offset + 1:offset + 5])))
            macro["pins"][name] = pin
            position = end + 2
            continue
        if word == "OBS":
            end = position + 1
            while body[end] != "END":
                end += 1
            layer = None
            for offset in range(position + 1, end):
                if body[offset] == "LAYER":
                    layer = body[offset + 1]
                elif body[offset] == "RECT":
                    macro["obs"].append((layer, *(float(value) for value in body[offset + 1:offset + 5])))
            position = end + 1
            continue
        position += 1
    return macro


# DEF
def def_statements(path, section):
    """Statements of one DEF section, each a list of tokens without its ';'."""
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                return
            for token in line.split():
                if token == ";":
                    if statement:
                        yield statement
                    statement = []
                else:
                    statement.append(token)
    if not inside:
        raise CheckError(f"{path} has no {section} section")
    raise CheckError(f"{path}: {section} section is not closed")


def def_header(path):
    header = {"units": None, "die": None}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                header["units"] = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                header["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[:1] in (["COMPONENTS"], ["NETS"]):
                break
    if header["units"] is None or header["die"] is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA line")
    return header


def read_def_vias(path, units):
    vias = {}
    try:
        statements = list(def_statements(path, "VIAS"))
    except CheckError:
        return vias
    for statement in statements:
        name = statement[1]
        rects = []
        if "+ VIARULE" in " ".join(statement):
            field = {}
            position = 2
            while position < len(statement):
                if statement[position] == "+":
                    key = statement[position + 1]
                    values = []
                    position += 2
                    while position < len(statement) and statement[position] != "+":
                        values.append(statement[position])
                        position += 1
                    field[key] = values
                else:
                    position += 1
            cut_x, cut_y = (int(value) for value in field["CUTSIZE"])
            bottom, cut, top = field["LAYERS"]
            space_x, space_y = (int(value) for value in field["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in field["ENCLOSURE"])
            rows, columns = (int(value) for value in field.get("ROWCOL", ["1", "1"]))
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            rects.append((bottom, -width // 2 - bottom_x, -height // 2 - bottom_y,
                          width - width // 2 + bottom_x, height - height // 2 + bottom_y))
            rects.append((top, -width // 2 - top_x, -height // 2 - top_y,
                          width - width // 2 + top_x, height - height // 2 + top_y))
        else:
            position = 2
            while position < len(statement):
                if statement[position] == "RECT":
                    layer = statement[position + 1]
                    numbers = [int(value) for value in statement[position + 2:position + 10] if value not in "()"]
                    rects.append((layer, min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                  max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
                    position += 8
                else:
                    position += 1
        vias[name] = ("dbu", rects)
    return vias


def via_rects(vias, name, x, y, units):
    if name not in vias:
        raise CheckError(f"unknown via {name}")
    kind, rects = vias[name]
    for layer, x1, y1, x2, y2 in rects:
        if kind == "microns":
            x1, y1, x2, y2 = (round(value * units) for value in (x1, y1, x2, y2))
        yield layer, x + x1, y + y1, x + x2, y + y2


def routed_shapes(tokens, widths, vias, units, rule_widths=None):
    """Shapes of one net's routing: (layer, x1, y1, x2, y2, taper)."""
    position = 0
    while position < len(tokens):
        if tokens[position] in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") or \
                (tokens[position] == "+" and position + 1 < len(tokens) and tokens[position + 1] in ("ROUTED", "FIXED", "COVER")):
            if tokens[position] == "+":
                position += 1
            position += 1
            layer = tokens[position]
            position += 1
            width = widths[layer]
            if rule_widths and layer in rule_widths:
                width = rule_widths[layer]
            taper = False
            special_width = None
            if position < len(tokens) and re.fullmatch(r"\d+", tokens[position]):
                special_width = int(tokens[position])
                position += 1
            points = []
            last = None
            while position < len(tokens) and tokens[position] not in ("NEW", "+", ";"):
                word = tokens[position]
                if word in ("TAPER", "TAPERRULE"):
                    taper = True
                    width = widths[layer]
                    position += 2 if word == "TAPERRULE" else 1
                elif word == "SHAPE" or word == "STYLE" or word == "MASK":
                    position += 2
                elif word == "VIRTUAL":
                    position += 4
                elif word == "(":
                    end = tokens.index(")", position)
                    values = tokens[position + 1:end]
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) > 2 else None
                    last = (x, y)
                    points.append((x, y, extension))
                    position = end + 1
                elif word == "RECT":
                    numbers = [int(value) for value in tokens[position + 1:position + 7] if value not in "()"]
                    x, y = last
                    yield (layer, x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3], taper)
                    points.pop()
                    position += 7
                elif re.fullmatch(r"[A-Za-z_].*", word):
                    x, y = last
                    for via_layer, x1, y1, x2, y2 in via_rects(vias, word, x, y, units):
                        yield (via_layer, x1, y1, x2, y2, taper)
                    position += 1
                    if position < len(tokens) and tokens[position] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        position += 1
                else:
                    position += 1
            wire_width = special_width if special_width is not None else width
            half = wire_width // 2
            for first, second in zip(points, points[1:]):
                (x1, y1, e1), (x2, y2, e2) = first, second
                e1 = half if e1 is None else e1
                e2 = half if e2 is None else e2
                if (x1, y1) > (x2, y2):
                    (x1, y1, e1), (x2, y2, e2) = (x2, y2, e2), (x1, y1, e1)
                if y1 == y2:
                    yield (layer, x1 - e1, y1 - half, x2 + e2, y2 + half, taper)
                elif x1 == x2:
                    yield (layer, x1 - half, y1 - e1, x2 + half, y2 + e2, taper)
                else:
                    raise CheckError(f"diagonal wire on {layer} at ({x1} {y1})")
        else:
            position += 1


def orient_rect(rect, orient, width, height):
    x1, y1, x2, y2 = rect
    if orient == "N":
        points = [(x1, y1), (x2, y2)]
    elif orient == "S":
        points = [(width - x1, height - y1), (width - x2, height - y2)]
    elif orient == "FN":
        points = [(width - x1, y1), (width - x2, y2)]
    elif orient == "FS":
        points = [(x1, height - y1), (x2, height - y2)]
    elif orient == "W":
        points = [(height - y1, x1), (height - y2, x2)]
    elif orient == "E":
        points = [(y1, width - x1), (y2, width - x2)]
    elif orient == "FW":
        points = [(y1, x1), (y2, x2)]
    elif orient == "FE":
        points = [(height - y1, width - x1), (height - y2, width - x2)]
    else:
        raise CheckError(f"unknown orientation {orient}")
    (a, b), (c, d) = points
    return min(a, c), min(b, d), max(a, c), max(b, d)


def distance_squared(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return dx * dx + dy * dy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clock-ports", nargs="+", default=["core_clk", "pipe_tx_clk"])
    parser.add_argument("--factor", type=float, default=2.0, help="rule spacing over the layer's own")
    parser.add_argument("--layers", nargs="+", default=["M2", "M3", "M4", "M5", "M6", "M7"])
    parser.add_argument("--track-layers", nargs="+", default=["M5", "M6", "M7"])
    parser.add_argument("--pin-field-depth", type=float, default=10.0)
    parser.add_argument("--pin-reach", type=float, default=1.0, help="taper this near a cell or port pin of its net is pin access")
    parser.add_argument("--shown", type=int, default=25)
    args = parser.parse_args()

    misses = []
    try:
        run(args, misses)
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        misses.append(f"cannot check: {error}")
    print()
    if misses:
        for miss in misses:
            print(f"miss: {miss}")
        print(f"CLOCK RULE CHECK FAIL: {len(misses)} misses")
        sys.exit(1)
    print("CLOCK RULE CHECK PASS")


def run(args, misses):
    layers, layer_order, lef_vias, macros = read_lefs(args.lef)
    header = def_header(args.def_path)
    units = header["units"]
    widths = {name: round(layer["width"] * units) for name, layer in layers.items()
              if layer["type"] == "ROUTING" and layer["width"] is not None}
    vias = dict(lef_vias)
    vias.update(read_def_vias(args.def_path, units))

    # Rules
    rules = {}
    try:
        for statement in def_statements(args.def_path, "NONDEFAULTRULES"):
            name = statement[1]
            rule = {}
            for position, word in enumerate(statement):
                if word == "LAYER":
                    entry = {}
                    for key in ("WIDTH", "SPACING"):
                        if key in statement[position:position + 8]:
                            at = statement.index(key, position)
                            entry[key.lower()] = int(statement[at + 1])
                    rule[statement[position + 1]] = entry
            rules[name] = rule
    except CheckError:
        pass

    # Components and their masters
    components = {}
    for statement in def_statements(args.def_path, "COMPONENTS"):
        name, master = statement[1].replace("\\", ""), statement[2]
        placement = None
        for position, word in enumerate(statement):
            if word in ("PLACED", "FIXED", "COVER"):
                placement = (int(statement[position + 2]), int(statement[position + 3]), statement[position + 5])
        components[name] = (master, placement)

    # Nets
    nets = {}
    for statement in def_statements(args.def_path, "NETS"):
        name = statement[1].replace("\\", "")
        connections = []
        position = 2
        while position < len(statement) and statement[position] == "(":
            connections.append((statement[position + 1].replace("\\", ""), statement[position + 2]))
            position += 4
        rule = None
        use = None
        for offset in range(position, len(statement) - 1):
            if statement[offset] == "+" and statement[offset + 1] == "NONDEFAULTRULE":
                rule = statement[offset + 2]
            if statement[offset] == "+" and statement[offset + 1] == "USE":
                use = statement[offset + 2]
        nets[name] = {"connections": connections, "rule": rule, "use": use, "tokens": statement[position:]}

    # Trees from the clock ports through buffers, inverters, the clock muxes and
    # clock gates
    def pin_direction(instance, pin):
        master = components[instance][0]
        if master not in macros:
            raise CheckError(f"no LEF for {master} ({instance})")
        return macros[master]["pins"][pin]["direction"]

    net_of = defaultdict(dict)
    for name, net in nets.items():
        for instance, pin in net["connections"]:
            if instance != "PIN":
                net_of[instance][pin] = name

    tree_nets = {}
    sink_nets = set()
    for port in args.clock_ports:
        start = [name for name, net in nets.items() if ("PIN", port) in net["connections"]]
        if len(start) != 1:
            raise CheckError(f"clock port {port} is on {len(start)} nets")
        pending = list(start)
        while pending:
            name = pending.pop()
            if name in tree_nets:
                continue
            tree_nets[name] = port
            for instance, pin in nets[name]["connections"]:
                if instance == "PIN" or pin_direction(instance, pin) != "INPUT":
                    continue
                master = components[instance][0]
                if TREE_CELL.match(master) or (GATE_CELL.match(master) and pin == "CLK"):
                    for out_pin, out_net in net_of[instance].items():
                        if pin_direction(instance, out_pin) == "OUTPUT":
                            pending.append(out_net)
                else:
                    sink_nets.add(name)
    upper = {name: port for name, port in tree_nets.items() if name not in sink_nets}
    print(f"clock nets above the leaf level: " + ", ".join(
        f"{port} {sum(1 for value in upper.values() if value == port)}" for port in args.clock_ports))

    # Each must carry a rule of the layer's width at the factor's spacing
    checked_layers = [layer for layer in args.layers if layer in widths]
    rule_ok = {}
    for name, rule in rules.items():
        good = True
        for layer in checked_layers:
            entry = rule.get(layer, {})
            own_spacing = round(layers[layer]["spacing"] * units)
            if entry.get("width") != widths[layer] or entry.get("spacing", 0) < args.factor * own_spacing:
                good = False
        rule_ok[name] = good
        print(f"rule {name}: " + ", ".join(
            f"{layer} width {rule.get(layer, {}).get('width')} spacing {rule.get(layer, {}).get('spacing')}"
            for layer in checked_layers) + f" ({'double spacing at single width' if good else 'not the rule'})")
    unruled = sorted(name for name in upper if nets[name]["rule"] is None)
    wrong = sorted(name for name in upper if nets[name]["rule"] is not None and not rule_ok.get(nets[name]["rule"]))
    for name in unruled[:args.shown]:
        print(f"no rule: {name} ({upper[name]})")
    if unruled:
        misses.append(f"{len(unruled)} clock nets above the leaf level carry no rule")
    if wrong:
        misses.append(f"{len(wrong)} clock nets above the leaf level carry a rule other than double spacing, "
                      f"such as {wrong[0]}")

    # Shapes of the ruled nets, in bins
    rule_spacing = {}
    for layer in checked_layers:
        rule_spacing[layer] = round(args.factor * layers[layer]["spacing"] * units)
    reach = max(rule_spacing.values())
    ruled = []
    bins = defaultdict(list)
    tapered = defaultdict(int)
    taper_length = defaultdict(int)
    length = defaultdict(int)
    for name in sorted(upper):
        net = nets[name]
        rule = rules.get(net["rule"], {})
        rule_widths = {layer: entry["width"] for layer, entry in rule.items() if "width" in entry}
        shapes = list(routed_shapes(net["tokens"], widths, vias, units, rule_widths))
        if not shapes:
            misses.append(f"{name} has no routing")
            continue
        for layer, x1, y1, x2, y2, taper in shapes:
            if layer not in rule_spacing:
                continue
            index = len(ruled)
            ruled.append((name, layer, (x1, y1, x2, y2), taper))
            if taper:
                tapered[layer] += 1
                taper_length[layer] += max(x2 - x1, y2 - y1)
            else:
                length[layer] += max(x2 - x1, y2 - y1)
            for bx in range((x1 - reach) // BIN, (x2 + reach) // BIN + 1):
                for by in range((y1 - reach) // BIN, (y2 + reach) // BIN + 1):
                    bins[(layer, bx, by)].append(index)
    print("shapes held to the rule: " + ", ".join(
        f"{layer} {sum(1 for shape in ruled if shape[1] == layer and not shape[3])} ({length[layer] / units:.1f} um)"
        for layer in checked_layers))
    print("shapes written as taper, which the DEF holds to the layer's own spacing: " + ", ".join(
        f"{layer} {tapered[layer]} ({taper_length[layer] / units:.1f} um)" for layer in checked_layers))

    # Every other shape on those layers
    violations = []

    def probe(owner, layer, rect):
        if layer not in rule_spacing:
            return
        limit = rule_spacing[layer] ** 2
        seen = set()
        for bx in range(rect[0] // BIN, rect[2] // BIN + 1):
            for by in range(rect[1] // BIN, rect[3] // BIN + 1):
                for index in bins.get((layer, bx, by), ()):
                    if index in seen:
                        continue
                    seen.add(index)
                    name, _, shape, taper = ruled[index]
                    if name == owner:
                        continue
                    gap = distance_squared(shape, rect)
                    if gap < limit:
                        violations.append((name, layer, shape, owner, rect, math.sqrt(gap) / units, taper))

    for name, net in nets.items():
        rule = rules.get(net["rule"], {}) if net["rule"] else {}
        rule_widths = {layer: entry["width"] for layer, entry in rule.items() if "width" in entry}
        for layer, x1, y1, x2, y2, taper in routed_shapes(net["tokens"], widths, vias, units, rule_widths):
            probe(name, layer, (x1, y1, x2, y2))
    for statement in def_statements(args.def_path, "SPECIALNETS"):
        name = statement[1]
        for layer, x1, y1, x2, y2, taper in routed_shapes(statement[2:], widths, vias, units):
            probe(name, layer, (x1, y1, x2, y2))
    port_boxes = defaultdict(list)
    for statement in def_statements(args.def_path, "PINS"):
        net = statement[statement.index("NET") + 1].replace("\\", "") if "NET" in statement else statement[1]
        origin = None
        shapes = []
        for position, word in enumerate(statement):
            if word == "LAYER":
                numbers = [int(value) for value in statement[position + 2:position + 10] if value not in "()"]
                shapes.append((statement[position + 1], numbers))
            if word in ("PLACED", "FIXED", "COVER"):
                origin = (int(statement[position + 2]), int(statement[position + 3]), statement[position + 5])
        if origin is None:
            continue
        for layer, numbers in shapes:
            box = orient_rect(numbers, origin[2], 0, 0)
            absolute = (origin[0] + box[0], origin[1] + box[1], origin[0] + box[2], origin[1] + box[3])
            port_boxes[net].append(absolute)
            probe(net, layer, absolute)
    wanted = set(rule_spacing)
    for instance, (master, placement) in components.items():
        if placement is None or master not in macros:
            continue
        macro = macros[master]
        width = round(macro["size"][0] * units)
        height = round(macro["size"][1] * units)
        shapes = [(f"{instance}/OBS", rect) for rect in macro["obs"]]
        for pin_name, pin in macro["pins"].items():
            owner = net_of[instance].get(pin_name, f"{instance}/{pin_name}")
            shapes.extend((owner, rect) for rect in pin["rects"])
        for owner, (layer, x1, y1, x2, y2) in shapes:
            if layer not in wanted:
                continue
            box = orient_rect(tuple(round(value * units) for value in (x1, y1, x2, y2)), placement[2], width, height)
            probe(owner, layer, (placement[0] + box[0], placement[1] + box[1],
                                 placement[0] + box[2], placement[1] + box[3]))

    # Pairs of two ruled nets are found from both sides; each counts once.
    unique = {}
    for name, layer, shape, owner, rect, gap, taper in violations:
        key = (layer, min((name, shape), (owner, rect)), max((name, shape), (owner, rect)))
        if key not in unique or not taper:
            unique[key] = (name, layer, shape, owner, rect, gap, taper)
    # Taper is the router's pin access. Tapered shapes with a closer neighbour
    # that lie away from every cell and port pin of their own net are where the
    # router could not keep the rule, and they count as misses. At a port the
    # abstract sets the neighbouring pins, often one track apart.
    reach = round(args.pin_reach * units)
    cell_boxes = defaultdict(list)
    for name in upper:
        for instance, pin in nets[name]["connections"]:
            if instance == "PIN":
                cell_boxes[name].extend((box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach)
                                        for box in port_boxes.get(name, ()))
                continue
            if components[instance][1] is None:
                continue
            master, placement = components[instance]
            size = macros[master]["size"]
            width, height = round(size[0] * units), round(size[1] * units)
            if placement[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            cell_boxes[name].append((placement[0] - reach, placement[1] - reach,
                                     placement[0] + width + reach, placement[1] + height + reach))
    near_tapers = 0
    for key, entry in list(unique.items()):
        if not entry[6]:
            continue
        name = entry[0] if entry[0] in upper else entry[3]
        shape = entry[2] if entry[0] in upper else entry[4]
        if any(distance_squared(box, shape) == 0 for box in cell_boxes[name]):
            near_tapers += 1
        else:
            unique[key] = entry[:6] + (False,)
    violations = sorted((entry for entry in unique.values() if not entry[6]), key=lambda entry: (entry[5], entry[0]))
    by_layer = defaultdict(int)
    for entry in violations:
        by_layer[entry[1]] += 1
    print(f"neighbours closer than the rule to tapered shapes within {args.pin_reach:.1f} um of their net's cells "
          f"or port pins, "
          f"not counted: {near_tapers}")
    print(f"neighbours closer than the rule: {len(violations)}" +
          ("" if not violations else " (" + ", ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items())) + ")"))
    for name, layer, shape, owner, rect, gap, taper in violations[:args.shown]:
        print(f"  {layer} {name} ({shape[0] / units:.3f} {shape[1] / units:.3f}) ({shape[2] / units:.3f} "
              f"{shape[3] / units:.3f}): {owner} at {gap:.3f} um, rule {rule_spacing[layer] / units:.3f} um")
    if violations:
        misses.append(f"{len(violations)} neighbours stand closer than the rule's spacing")

    # Tracks that the rule takes over the lane bands and fabric pin fields
    report_tracks(args, header, layers, units, ruled, misses)


def report_tracks(args, header, layers, units, ruled, misses):
    regions = []
    try:
        for statement in def_statements(args.def_path, "REGIONS"):
            numbers = [int(value) for value in statement if re.fullmatch(r"-?\d+", value)]
            if statement[1].startswith("lane_band_"):
                regions.append((statement[1], tuple(numbers[:4])))
    except CheckError:
        pass
    if not regions:
        misses.append("no lane bands in the DEF's REGIONS")
    fields = defaultdict(list)
    lane_pins = []
    for statement in def_statements(args.def_path, "PINS"):
        name = statement[1].replace("\\", "")
        layer = statement[statement.index("LAYER") + 1] if "LAYER" in statement else None
        for position, word in enumerate(statement):
            if word in ("PLACED", "FIXED"):
                point = (int(statement[position + 2]), int(statement[position + 3]), layer)
                match = re.match(r"(fab_req|fab_cpl)_", name)
                if match:
                    fields[match.group(1)].append(point)
                elif name.startswith("pipe_rx"):
                    lane_pins.append(point)
    die = header["die"]
    depth = round(args.pin_field_depth * units)
    field_pins = {}
    # A band's pins lie on the die edge beyond the core margin, so the band is
    # taken out to that edge.
    margin = round(2.0 * units)
    for region, box in regions:
        x1 = die[0] if box[0] - die[0] <= margin else box[0]
        y1 = die[1] if box[1] - die[1] <= margin else box[1]
        x2 = die[2] if die[2] - box[2] <= margin else box[2]
        y2 = die[3] if die[3] - box[3] <= margin else box[3]
        field_pins[region] = defaultdict(int)
        for x, y, layer in lane_pins:
            if x1 <= x < x2 and y1 <= y < y2:
                field_pins[region][layer] += 1
    for field, points in sorted(fields.items()):
        sides = defaultdict(int)
        for x, y, layer in points:
            gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            sides[min(gaps, key=gaps.get)] += 1
        side = max(sides, key=sides.get)
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        box = {"west": (die[0], min(ys), die[0] + depth, max(ys)),
               "east": (die[2] - depth, min(ys), die[2], max(ys)),
               "south": (min(xs), die[1], max(xs), die[1] + depth),
               "north": (min(xs), die[3] - depth, max(xs), die[3])}[side]
        regions.append((f"{field} pins", box))
        field_pins[f"{field} pins"] = defaultdict(int)
        for x, y, layer in points:
            field_pins[f"{field} pins"][layer] += 1
    if len(fields) != 2:
        misses.append(f"fabric pin fields found: {sorted(fields)}")

    print()
    print(f"Tracks taken by the ruled wires, in the lane bands and in the fabric pin fields "
          f"({args.pin_field_depth:.1f} um deep)")
    print("A ruled wire blocks its own track and one on each side over its length, where a wire at the")
    print("layer's own spacing blocks one. Blocked length is the union over tracks, as a share of all")
    print("track length in the region.")
    print(f"{'region':<14} {'layer':<5} {'tracks':>6} {'pins':>5} {'touched':>7} {'own %':>6} {'ruled %':>7}")
    totals = defaultdict(lambda: [0, 0, 0, 0, 0, 0])
    for region, box in regions:
        for layer in args.track_layers:
            pitch = round(layers[layer]["pitch"] * units)
            vertical = layers[layer]["direction"] == "VERTICAL"
            low, high = (box[0], box[2]) if vertical else (box[1], box[3])
            start, end = (box[1], box[3]) if vertical else (box[0], box[2])
            tracks = (high - low) // pitch
            own = defaultdict(list)
            blocked = defaultdict(list)
            for name, wire_layer, shape, taper in ruled:
                if wire_layer != layer or taper:
                    continue
                x1, y1, x2, y2 = shape
                if x2 <= box[0] or x1 >= box[2] or y2 <= box[1] or y1 >= box[3]:
                    continue
                along = (y1, y2) if vertical else (x1, x2)
                across = (x2 - x1) if vertical else (y2 - y1)
                if along[1] - along[0] <= across:
                    continue
                interval = (max(along[0], start), min(along[1], end))
                track = round((((x1 + x2) // 2 if vertical else (y1 + y2) // 2) - low) / pitch)
                own[track].append(interval)
                for neighbour in (track - 1, track, track + 1):
                    blocked[neighbour].append(interval)
            own_length = sum(union_length(spans) for track, spans in own.items() if 0 <= track < tracks)
            blocked_length = sum(union_length(spans) for track, spans in blocked.items() if 0 <= track < tracks)
            touched = sum(1 for track in blocked if 0 <= track < tracks)
            kind = "lane bands" if region.startswith("lane_band") else region
            entry = totals[(kind, layer)]
            entry[0] += tracks
            entry[1] += field_pins.get(region, {}).get(layer, 0)
            entry[2] += touched
            entry[3] += own_length
            entry[4] += blocked_length
            entry[5] += tracks * (end - start)
    for (kind, layer), (tracks, pins, touched, own_length, blocked_length, total) in sorted(
            totals.items(), key=lambda item: (item[0][0] != "lane bands", item[0])):
        print(f"{kind:<14} {layer:<5} {tracks:>6} {pins:>5} {touched:>7} {100.0 * own_length / max(total, 1):>5.1f}% "
              f"{100.0 * blocked_length / max(total, 1):>6.1f}%")


def union_length(spans):
    length = 0
    reach = None
    for low, high in sorted(spans):
        if reach is None or low > reach:
            length += high - low
            reach = high
        elif high > reach:
            length += high - reach
            reach = high
    return length

if __name__ == "__main__":
    main()
