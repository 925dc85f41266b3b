#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one.

The registers, clock gates, macros and ports of both netlists are matched by
name, and every net is given a signature by bit-parallel random simulation with
the same values on those matched points (scan_en and scan_mode held low). A
data pin whose signature differs between the two netlists has a changed
function. Its new fan-in cone is taken from the resynthesized netlist, but
every net of that cone whose function the routed netlist already has (or has
inverted) is taken from the routed netlist, so only the logic that is really
new is added. The old cone's cells that are left without loads are removed.

The result is a Tcl file of OpenROAD database commands, and a report. The
register-by-register equivalence of the patched layout with the resynthesized
netlist is proved afterwards by sign-off; a signature match only chooses
candidates.
"""
import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
HELD_LOW = {"scan_en", "scan_mode"}
RARE = 64


# Liberty

def read_liberty(paths):
    """Returns {cell: {"outputs": {pin: code or None}, "inputs": [pins], "kind": comb|state|macro}}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            cells[name] = parse_cell(name, body)
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced Liberty group")


def parse_cell(name, body):
    stateful = re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[\(:]", body) is not None
    outputs = {}
    inputs = []
    for match in re.finditer(r"\n\s*(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
        pin = match.group(1)
        pin_body = block_at(body, match.end() - 1)
        direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
        direction = direction.group(1) if direction else ""
        function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
        if direction == "output":
            outputs[pin] = function.group(1) if function else None
        elif direction == "input":
            inputs.append(pin)
    kind = "state" if stateful else "comb"
    if not stateful and any(function is None for function in outputs.values()):
        kind = "macro"
    compiled = {}
    for pin, function in outputs.items():
        compiled[pin] = compile_function(function) if kind == "comb" else None
    return {"outputs": compiled, "inputs": inputs, "kind": kind}


def compile_function(function):
    text = function.strip()
    if text in ("0", "1"):
        value = MASK if text == "1" else 0
        return (lambda values: value), []
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    code = compile(expression, function, "eval")
    return (lambda values: eval(code, {}, values) & MASK), names


# Verilog

def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {}
    instances = {}
    for statement in split_statements(body):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            rest = statement[len(head):].strip()
            bits = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            if bits:
                high, low, names = int(bits.group(1)), int(bits.group(2)), bits.group(3)
                for name in names.split(","):
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{plain(name)}[{bit}]"] = head
            else:
                for name in rest.split(","):
                    ports[plain(name)] = head
            continue
        if head in ("wire", "assign", "reg"):
            if head == "assign":
                raise SystemExit(f"{path}: assign statements are not handled: {statement[:80]}")
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"{path}: unparsed statement: {statement[:120]}")
        cell, instance, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections):
            net = net.strip()
            if net.startswith("{"):
                bits = [plain(bit) for bit in split_nets(net[1:-1])]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = plain(net)
        instances[plain(instance)] = (cell, pins)
    return ports, instances


def drop_physical(instances, library, path):
    """Fill, decap and tap cells have no Liberty model and no signal pin."""
    for instance in [name for name, (cell, pins) in instances.items() if cell not in library]:
        cell, pins = instances[instance]
        if pins:
            raise SystemExit(f"{path}: cell {cell} of {instance} is in no Liberty file read")
        del instances[instance]


def split_nets(text):
    return [name + " " if name.startswith("\\") else name
            for name in re.findall(r"\\\S+|[^,\s]+", text)]


def split_statements(body):
    statement = []
    escaped = False
    for char in body:
        if escaped:
            statement.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            statement.append(char)
            continue
        if char == ";":
            yield "".join(statement)
            statement = []
            continue
        statement.append(char)
    yield "".join(statement)


class Netlist:
    def __init__(self, path, library, parsed=None):
        if parsed is None:
            self.ports, self.instances = read_verilog(path)
            drop_physical(self.instances, library, path)
        else:
            self.ports, self.instances = parsed
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for instance, (cell, pins) in self.instances.items():
            if cell not in library:
                raise SystemExit(f"{path}: cell {cell} of {instance} is in no Liberty file read")
            for pin, net in pins.items():
                direction = pin_direction(library[cell], pin)
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                elif direction == "input":
                    self.loads[net].append((instance, pin))
        for net in list(self.loads):
            if re.fullmatch(r"1'b[01]", net):
                self.driver[net] = ("", net)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
            else:
                self.loads[port].append(("", port))

    def kind(self, instance):
        return self.library[self.instances[instance][0]]["kind"]


def pin_direction(cell, pin):
    base = pin.split("[")[0]
    if pin in cell["outputs"] or base in cell["outputs"]:
        return "output"
    if pin in cell["inputs"] or base in cell["inputs"]:
        return "input"
    return ""


def activity(value):
    ones = bin(value).count("1")
    return min(ones, WIDTH - ones)


def free_value(key, salt):
    """Uniform values, or mostly zeros or mostly ones for a salt that says so,
    so that wide AND and OR terms also switch. For a group salt, all bits of
    one register or port bus are zero together in a third of the patterns and
    one together in another third, which reaches the all-zero and all-one
    words of buses of any width (a full staging map, say)."""
    if salt.startswith("group"):
        group = re.sub(r"\[\d+\]", "", key)
        shared = random.Random(salt + group)
        zeros = shared.getrandbits(WIDTH)
        ones = shared.getrandbits(WIDTH) & ~zeros
        zeros &= shared.getrandbits(WIDTH) | shared.getrandbits(WIDTH)
        ones &= shared.getrandbits(WIDTH) | shared.getrandbits(WIDTH)
        return (random.Random(salt + key).getrandbits(WIDTH) & ~zeros) | ones
    generator = random.Random(salt + key)
    words = [generator.getrandbits(WIDTH) for _ in range(6)]
    if salt.startswith("verylow"):
        return words[0] & words[1] & words[2] & words[3] & words[4] & words[5]
    if salt.startswith("veryhigh"):
        return words[0] | words[1] | words[2] | words[3] | words[4] | words[5]
    if salt.startswith("low"):
        return words[0] & words[1] & words[2]
    if salt.startswith("high"):
        return words[0] | words[1] | words[2]
    return words[0]


def simulate(netlist, salt=""):
    """Signature of every driven net."""
    values = {}
    for net, (instance, pin) in netlist.driver.items():
        if instance == "":
            if re.fullmatch(r"1'b[01]", net):
                values[net] = MASK if net.endswith("1") else 0
            else:
                values[net] = 0 if net in HELD_LOW else free_value("port:" + net, salt)
        elif netlist.kind(instance) != "comb":
            values[net] = free_value(f"cell:{instance}/{pin}", salt)
    for net in list(netlist.driver):
        evaluate(netlist, net, values)
    return values


def logic_levels(netlist):
    """Gates between each net and the nearest register or port, as a stand-in
    for its arrival time."""
    levels = {}
    for net in netlist.driver:
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in levels:
                continue
            instance, pin = netlist.driver.get(current, ("", ""))
            if instance == "" or netlist.kind(instance) != "comb":
                levels[current] = 0
                continue
            cell, pins = netlist.instances[instance]
            inputs = [pins[name] for name in netlist.library[cell]["inputs"] if name in pins]
            if expanded:
                levels[current] = 1 + max((levels[name] for name in inputs), default=0)
                continue
            stack.append((current, True))
            stack.extend((name, False) for name in inputs if name not in levels)
    return levels


def evaluate(netlist, net, values):
    if net in values:
        return values[net]
    on_path = set()
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        if current in values:
            continue
        if current not in netlist.driver:
            raise SystemExit(f"net {current} has no driver")
        instance, pin = netlist.driver[current]
        cell, pins = netlist.instances[instance]
        function, names = netlist.library[cell]["outputs"][pin]
        if expanded:
            on_path.discard(current)
            values[current] = function({name: values[pins[name]] for name in names})
            continue
        if current in on_path:
            raise SystemExit(f"combinational loop through {current}")
        on_path.add(current)
        stack.append((current, True))
        for name in names:
            if name not in pins:
                raise SystemExit(f"{instance}: input pin {name} left open")
            if pins[name] not in values:
                if pins[name] in on_path:
                    raise SystemExit(f"combinational loop through {pins[name]}")
                stack.append((pins[name], False))
    return values[net]


# Comparison

def sink_points(netlist):
    """Data pins of registers, clock gates and macros, and output ports, as (instance, pin) -> net."""
    points = {}
    for instance, (cell, pins) in netlist.instances.items():
        if netlist.library[cell]["kind"] == "comb":
            continue
        for pin, net in pins.items():
            if pin in ("CLK", "clk", "SE", "SI") or pin_direction(netlist.library[cell], pin) != "input":
                continue
            points[(instance, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[("", port)] = port
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    parser.add_argument("--and-cell", default="AND2x2_ASAP7_75t_L")
    parser.add_argument("--nand-cell", default="NAND2x1_ASAP7_75t_L")
    parser.add_argument("--or-cell", default="OR2x2_ASAP7_75t_L")
    parser.add_argument("--nor-cell", default="NOR2x1_ASAP7_75t_L")
    parser.add_argument("--leave-out-rewire", action="store_true",
                        help="self-test: leave the first changed pin on its old net, which the check must catch")
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="output ports that the layout added or rewired (scan outputs), not compared")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    start = Netlist(args.start, library)
    new = Netlist(args.new, library)
    start_values = simulate(start)
    new_values = simulate(new)
    more_salts = ("second:", "low:", "high:", "low2:", "high2:", "verylow:", "veryhigh:", "verylow2:", "veryhigh2:",
                  "group1:", "group2:", "group3:")
    start_more = [simulate(start, salt) for salt in more_salts]
    new_more = [simulate(new, salt) for salt in more_salts]

    # changed points
    start_points = sink_points(start)
    new_points = sink_points(new)
    # Registers that the new netlist adds. Each goes beside the first changed
    # register that reads it (its anchor), on the anchor's clock and scan
    # enable nets and just ahead of it in its scan chain.
    new_registers = sorted(instance for instance in new.instances
                           if new.kind(instance) == "state" and instance not in start.instances)
    unmatched = sorted(point for point in set(new_points) - set(start_points) if point[0] not in new_registers)
    if unmatched:
        raise SystemExit(f"{len(unmatched)} data pins of the new netlist have no twin in the layout, "
                         f"first {unmatched[:5]}")
    changed = sorted(point for point in new_points
                     if point[0] not in new_registers
                     and not (point[0] == "" and any(fnmatch.fnmatchcase(point[1], pattern) for pattern in args.inserted))
                     and new_values[new_points[point]] != start_values[start_points[point]])
    if not changed and not new_registers:
        raise SystemExit("no data pin changed its function")

    # nets of the layout by signature
    # Of nets with one signature, a register or port output comes first, then
    # a gate, a buffer and a hold cell, and then the net fewest gates deep,
    # which is likely to arrive first. Ties go by name, so that every run
    # takes the same net.
    levels = logic_levels(start)
    by_signature = {}
    for net, value in start_values.items():
        instance = start.driver[net][0]
        rank = 0 if instance == "" or start.kind(instance) != "comb" else 1
        if instance and start.instances[instance][0].startswith(("BUF", "HB", "INV")):
            rank = 2
        if instance.startswith("hold"):
            rank = 3
        key = (rank, levels.get(net, 0), net)
        if value not in by_signature or key < by_signature[value][0]:
            by_signature[value] = (key, net)

    # the old cone of each changed pin, for the sweep
    def cone(netlist, net, seen):
        stack = [net]
        while stack:
            current = stack.pop()
            instance, _ = netlist.driver.get(current, ("", ""))
            if instance == "" or netlist.kind(instance) != "comb" or instance in seen:
                continue
            seen.add(instance)
            cell, pins = netlist.instances[instance]
            stack.extend(pins[pin] for pin in netlist.library[cell]["inputs"] if pin in pins)
        return seen

    old_cone = set()
    for instance, pin in changed:
        if instance == "":
            raise SystemExit(f"output port {pin} changed its function; not handled")
        cone(start, start_points[(instance, pin)], old_cone)

    # Nets of the old cones and their inputs, which a new net may be built
    # from with one gate, so that a late signal that the old logic already
    # has (the table's answer, say) is used as it is. Each entry holds the
    # net's values in every simulation.
    def vectors(values, more, net):
        return [values[net]] + [extra[net] for extra in more]

    # The pool is searched fewest gates deep first.
    candidates = {net for instance in old_cone for net in start.instances[instance][1].values()}
    pool = {}
    for net in sorted(candidates, key=lambda net: (levels.get(net, 0), net)):
        if net in start_values and max(map(activity, vectors(start_values, start_more, net))) >= RARE:
            pool[net] = vectors(start_values, start_more, net)

    def find_pair(target, union):
        """Two pool nets whose AND (or OR) equals the target in every simulation."""
        if union:
            fitting = [net for net, values in pool.items()
                       if all(value & ~goal == 0 for value, goal in zip(values, target))]
        else:
            fitting = [net for net, values in pool.items()
                       if all(goal & ~value == 0 for value, goal in zip(values, target))]
        for index, first in enumerate(fitting):
            for second in fitting[index + 1:]:
                combined = [(a | b) if union else (a & b) for a, b in zip(pool[first], pool[second])]
                if combined == target:
                    return first, second
        return None

    def resubstitute(net):
        target = vectors(new_values, new_more, net)
        inverse = [~value & MASK for value in target]
        for goal, union, cell in ((target, False, args.and_cell), (inverse, False, args.nand_cell),
                                  (target, True, args.or_cell), (inverse, True, args.nor_cell)):
            pair = find_pair(goal, union)
            if pair:
                return cell, pair
        return None

    added_cells = []
    added_nets = []
    realized = {}
    cell_of = {}

    def new_net():
        name = f"{args.prefix}_net_{len(added_nets)}"
        added_nets.append(name)
        return name

    # A net that is nearly constant in every simulation, the biased ones too,
    # says little about its function, so it is never matched, and its cone is
    # copied instead.
    def matched(net, value, inverted):
        if value not in by_signature:
            return None
        if max(activity(value), *(activity(values[net]) for values in new_more)) < RARE:
            return None
        candidate = by_signature[value][1]
        for start_values_more, new_values_more in zip(start_more, new_more):
            if start_values_more[candidate] != new_values_more[net] ^ (MASK if inverted else 0):
                return None
        return candidate

    def realize(net):
        if net in realized:
            return realized[net]
        value = new_values[net]
        candidate = matched(net, value, False)
        if candidate is not None:
            realized[net] = candidate
            return candidate
        candidate = matched(net, ~value & MASK, True)
        if candidate is not None:
            output = new_net()
            added_cells.append((f"{args.prefix}_cell_{len(added_cells)}", args.inverter,
                                {"A": candidate, "Y": output}))
            realized[net] = output
            return output
        if max(map(activity, vectors(new_values, new_more, net))) >= RARE:
            found = resubstitute(net)
            if found:
                cell, (first, second) = found
                output = new_net()
                added_cells.append((f"{args.prefix}_cell_{len(added_cells)}", cell,
                                    {"A": first, "B": second, "Y": output}))
                realized[net] = output
                pool[output] = vectors(new_values, new_more, net)
                return output
        instance, pin = new.driver[net]
        if instance == "" or new.kind(instance) != "comb":
            raise SystemExit(f"net {net} of a new cone comes from {instance or 'port'} {pin}, "
                             "which the layout has with another function")
        cell, pins = new.instances[instance]
        if instance not in cell_of:
            name = f"{args.prefix}_cell_{len(added_cells)}"
            connections = {}
            entry = (name, cell, connections)
            added_cells.append(entry)
            cell_of[instance] = entry
            for output_pin, output_net in pins.items():
                if output_pin in library[cell]["outputs"]:
                    connections[output_pin] = new_net()
                    realized[output_net] = connections[output_pin]
            for input_pin in library[cell]["inputs"]:
                connections[input_pin] = realize(pins[input_pin])
        return realized[net]

    def reads(net, register, seen):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            instance, pin = new.driver.get(current, ("", ""))
            if instance == register:
                return True
            if instance and new.kind(instance) == "comb":
                cell, pins = new.instances[instance]
                stack.extend(pins[name] for name in library[cell]["inputs"] if name in pins)
        return False

    anchors = {}
    for register in new_registers:
        readers = [instance for instance, pin in changed
                   if instance and reads(new_points[(instance, pin)], register, set())]
        if not readers:
            raise SystemExit(f"new register {register} is read by no changed register")
        anchor = readers[0]
        anchor_cell, anchor_pins = start.instances[anchor]
        if not anchor_cell.startswith("SDFH"):
            raise SystemExit(f"anchor {anchor} of {register} is no scan flop")
        anchors[register] = anchor
        output_pin = next(pin for pin in library[new.instances[register][0]]["outputs"])
        if output_pin not in library[anchor_cell]["outputs"]:
            raise SystemExit(f"new register {register} drives {output_pin}, which {anchor_cell} lacks")
        output = new_net()
        connections = {output_pin: output, "CLK": anchor_pins["CLK"], "SE": anchor_pins["SE"],
                       "SI": anchor_pins["SI"]}
        entry = (register, anchor_cell, connections)
        added_cells.append(entry)
        cell_of[register] = entry
        realized[new.instances[register][1][output_pin]] = output
        pool[output] = vectors(new_values, new_more, new.instances[register][1][output_pin])

    rewires = []
    for instance, pin in changed:
        old_net = start_points[(instance, pin)]
        rewires.append((instance, pin, old_net, realize(new_points[(instance, pin)])))

    for register in new_registers:
        name, cell, connections = cell_of[register]
        for pin in library[new.instances[register][0]]["inputs"]:
            if (register, pin) in new_points:
                connections[pin] = realize(new_points[(register, pin)])

    if args.leave_out_rewire:
        rewires = rewires[1:]

    chain_rewires = []
    for register, anchor in anchors.items():
        output = cell_of[register][2][next(pin for pin in library[new.instances[register][0]]["outputs"])]
        chain_rewires.append((anchor, "SI", start.instances[anchor][1]["SI"], output))

    # sweep: cells of the old cones that drive no load once the pins are rewired
    loads = defaultdict(int)
    for net, sinks in start.loads.items():
        loads[net] = len(sinks)
    for instance, pin, old_net, _ in rewires:
        loads[old_net] -= 1
    for _, cell, connections in added_cells:
        for pin, net in connections.items():
            if pin in library[cell]["inputs"]:
                loads[net] += 1
    for _, _, _, net in rewires:
        loads[net] += 1
    removed = []
    removed_set = set()
    changed_any = True
    while changed_any:
        changed_any = False
        for instance in sorted(old_cone - removed_set):
            cell, pins = start.instances[instance]
            outputs = [pins[pin] for pin in library[cell]["outputs"] if pin in pins]
            if all(loads[net] <= 0 and net not in start.ports for net in outputs):
                removed.append(instance)
                removed_set.add(instance)
                changed_any = True
                for pin in library[cell]["inputs"]:
                    if pin in pins:
                        loads[pins[pin]] -= 1
    removed_nets = sorted({net for instance in removed for pin, net in start.instances[instance][1].items()
                           if pin in library[start.instances[instance][0]]["outputs"]})

    # The patched layout netlist, simulated afresh with other values, must
    # match the new netlist at every data pin that the layout has.
    instances = dict(start.instances)
    for instance in removed:
        del instances[instance]
    for name, cell, connections in added_cells:
        instances[name] = (cell, dict(connections))
    for instance, pin, _, net in rewires + chain_rewires:
        cell, pins = instances[instance]
        pins = dict(pins)
        pins[pin] = net
        instances[instance] = (cell, pins)
    patched = Netlist(args.start, library, (start.ports, instances))
    for salt in ("check1:", "check2:", "lowcheck:", "highcheck:", "verylowcheck:", "veryhighcheck:",
                 "groupcheck1:", "groupcheck2:"):
        patched_values = simulate(patched, salt)
        new_check = simulate(new, salt)
        patched_points = sink_points(patched)
        wrong = [point for point in new_points
                 if not (point[0] == "" and any(fnmatch.fnmatchcase(point[1], pattern) for pattern in args.inserted))
                 and new_check[new_points[point]] != patched_values[patched_points[point]]]
        if wrong:
            for net, target in realized.items():
                if patched_values.get(target) != new_check[net]:
                    print(f"  new net {net} taken as {target}: differs", file=sys.stderr)
            raise SystemExit(f"the patched netlist differs from the new one at {len(wrong)} data pins, "
                             f"first {wrong[:5]}")
    print(f"patched netlist matches the new one at {len(new_points)} data pins, in eight more simulations")

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by eco/cone_transplant.py from the routed and the resynthesized netlists\n")
        handle.write(f"# {len(changed)} data pins changed, {len(added_cells)} cells added, "
                     f"{len(removed)} cells removed\n\n")
        for name in added_nets:
            handle.write(f"eco_net {{{name}}}\n")
        for name, cell, connections in added_cells:
            handle.write(f"eco_cell {{{database_name(name)}}} {cell}\n")
            for pin, net in sorted(connections.items()):
                handle.write(f"eco_connect {{{database_name(name)}}} {pin} {{{database_name(net)}}}\n")
        for instance, pin, old_net, net in rewires + chain_rewires:
            handle.write(f"eco_connect {{{database_name(instance)}}} {pin} {{{database_name(net)}}}\n")
        for instance in removed:
            handle.write(f"eco_remove_cell {{{database_name(instance)}}}\n")
        for net in removed_nets:
            handle.write(f"eco_remove_net {{{database_name(net)}}}\n")

    with open(args.report, "w") as handle:
        handle.write("kind\tname\tdetail\n")
        for instance, pin in changed:
            handle.write(f"changed_pin\t{instance}/{pin}\t{start_points[(instance, pin)]}\n")
        for name, cell, connections in added_cells:
            handle.write(f"added_cell\t{name}\t{cell}\n")
        for register, anchor in anchors.items():
            handle.write(f"added_register\t{register}\tahead of {anchor} in its scan chain\n")
        for instance in removed:
            handle.write(f"removed_cell\t{instance}\t{start.instances[instance][0]}\n")
        for net in removed_nets:
            handle.write(f"removed_net\t{net}\t\n")
    print(f"changed data pins: {len(changed)}")
    for instance, pin in changed:
        print(f"  {instance}/{pin}")
    for register, anchor in anchors.items():
        print(f"new register {register}, ahead of {anchor} in its scan chain")
    print(f"cells added: {len(added_cells)}, removed: {len(removed)}, nets removed: {len(removed_nets)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
