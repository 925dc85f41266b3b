#!/usr/bin/env python3
"""Maps the ID_LIMIT change of release 1.4 onto the spare cells of the release 1.3 layout.

The nets that the fix joins are found by their function (netlist_query), the
fix's gates are given below as spare cell types with their pins, and each gate
takes the nearest free spare of its type to the pins it joins. The edits are
applied to the netlist in memory and simulated against the registers' wanted
next states before they are written out for the router.
"""

import argparse
import collections
import sys

import netlist_query as nq
from netlist_query import MASK

REACH = 25.0
PREFIX = "eco_id_limit_"
DECODER = "u_transaction_core.u_flit_decoder."
TABLE = "u_transaction_core.u_transaction_table."
ENTRIES = 124


def fail(message):
    raise SystemExit(f"id_limit_fix: {message}")


def one(found, what, sign="+"):
    nets = found[sign]
    if not nets:
        fail(f"no net computes {what} ({sign})")
    return nets


class Query:
    """The nets of release 1.3 that the fix joins."""

    def __init__(self, design):
        self.design = design
        self.base = nq.Simulation(design, seed=11)
        # most slots typed CONFIG, so that the decoder's terms are exercised
        generator = nq.random.Random(3)
        for slot in range(8):
            for bit in range(28, 32):
                wanted = (0x7 >> (bit - 28)) & 1
                value = 0
                for vector in range(nq.VECTORS):
                    value |= (wanted if generator.random() < 0.7 else generator.getrandbits(1)) << vector
                self.base.state[design.flop(f"u_deskew_framer.rx_flit_q[{32 * slot + bit}]")] = value
        for net in list(design.driver):
            self.base.value(net)
        self.all_nets = list(design.driver)

    def rerun(self, forced):
        state = dict(self.base.state)
        state.update(forced)
        return nq.Simulation(self.design, state=state)

    # free IDs: valid flops set below a random first free ID, random above
    def allocation(self):
        design = self.design
        generator = nq.random.Random(5)
        first = [ENTRIES if generator.random() < 0.3 else generator.randrange(ENTRIES) for _ in range(nq.VECTORS)]
        forced = {}
        for entry in range(ENTRIES):
            value = 0
            for vector, free in enumerate(first):
                bit = 1 if entry < free else 0 if entry == free else generator.getrandbits(1)
                value |= bit << vector
            forced[design.flop(f"{TABLE}g_entry[{entry}].valid_q")] = value
        simulation = self.rerun(forced)
        free_found = sum(1 << v for v, free in enumerate(first) if free < ENTRIES)
        self.free_found = one(nq.matches(simulation, self.all_nets, free_found), "free_found")[0]
        self.alloc_id = {}
        for bit in range(7):
            wanted = sum(1 << v for v, free in enumerate(first) if free < ENTRIES and (free >> bit) & 1)
            found = nq.matches(simulation, self.all_nets, wanted)
            self.alloc_id[bit] = (one(found, f"alloc_id[{bit}]")[0], one(found, f"alloc_id[{bit}]", "-")[0])

    # decoder: the register field of each slot, its DATA_CREDITS select and
    # the slot's CONFIG decode
    def decoder(self):
        design = self.design
        self.field = {k: [design.flop(f"u_deskew_framer.rx_flit_q[{32 * k + b}]") for b in (24, 25, 26, 27)]
                      for k in range(8)}

        def forced(values):
            out = {}
            for slot, register in values.items():
                for bit, flop in enumerate(self.field[slot]):
                    out[flop] = MASK if (register >> bit) & 1 else 0
            return out

        def field_is(slot, register):
            value = MASK
            for bit, flop in enumerate(self.field[slot]):
                state = self.base.flop_value(flop)
                value &= state if (register >> bit) & 1 else ~state & MASK
            return value

        # credits_write's next state before its reset gate is the OR of the slots' selects
        credits_write = design.flop(DECODER + "credits_write")
        gate = design.driver[design.pins[credits_write]["D"]][0]
        select_any = [net for pin, net in design.pins[gate].items()
                      if pin not in design.functions[design.master(gate)] and net not in self.nrst]
        if len(select_any) != 1:
            fail(f"credits_write's gate {gate} has {len(select_any)} inputs besides the reset")
        self.config = {}
        for slot in range(8):
            values = {other: (2 if other == slot else 0) for other in range(8)}
            self.config[slot] = self.rerun(forced(values)).value(select_any[0])
        select = {slot: self.config[slot] & field_is(slot, 2) for slot in range(8)}
        either = 0
        for slot in range(8):
            either |= select[slot]
        if self.base.value(select_any[0]) != either:
            fail(f"net {select_any[0]} is not the OR of the DATA_CREDITS selects")
        self.select_any = select_any[0]
        self.select = {}
        self.select_all = {}
        self.field_bit = {}
        self.field_copies = {}
        for slot in range(8):
            found = nq.matches(self.base, self.all_nets, select[slot])
            self.select_all[slot] = found
            self.select[slot] = ("+", found["+"][0]) if found["+"] else ("-", found["-"][0]) if found["-"] else None
            for bit, flop in ((24, self.field[slot][0]), (25, self.field[slot][1])):
                found = nq.matches(self.base, self.all_nets, self.base.flop_value(flop))
                self.field_bit[slot, bit] = (one(found, f"slot {slot} bit {bit}")[0],
                                             one(found, f"slot {slot} bit {bit}", "-")[0])
                self.field_copies[slot, bit] = found["+"] + found["-"]
        # slot 0's select is folded into the OR: its CONFIG decode with bits 27:26 clear
        upper = self.config[0] & field_is_upper_clear(self.base, self.field[0])
        self.slot0_config = one(nq.matches(self.base, self.all_nets, upper), "slot 0 CONFIG with bits 27:26 clear")[0]

    def resets(self):
        design = self.design
        stage = design.flop("u_core_reset_sync.stage2_q")
        state = self.base.flop_value(stage)
        found = nq.matches(self.base, self.all_nets, state)
        # only buffers and inverters of the reset tree, not logic that happens to match
        tree = lambda net: design.master(design.driver[net][0]).startswith(("INV", "BUF"))
        self.nrst = [net for net in found["+"] if tree(net)]
        self.rst = [net for net in found["-"] if tree(net)]

    def nearest(self, nets, x, y):
        best = None
        for net in nets:
            cells = [self.design.driver[net][0]] + [cell for cell, _ in self.design.loads[net]]
            distance = min(abs(self.design.where(c)[0] - x) + abs(self.design.where(c)[1] - y) for c in cells)
            if best is None or distance < best[0]:
                best = (distance, net)
        return best[1]

    def credits_enable(self):
        """The inverted credits_write that selects the DATA_CREDITS register's load."""
        design = self.design
        state = self.base.flop_value(design.flop(DECODER + "credits_write"))
        found = nq.matches(self.base, self.all_nets, ~state & MASK)["+"]
        users = [net for net in found
                 if design.loads[net] and all(not design.master(c).startswith(("INV", "BUF", "SDFH"))
                                              for c, _ in design.loads[net])]
        if len(users) != 1:
            fail(f"{len(users)} nets carry credits_write to the DATA_CREDITS register")
        self.credits_enable_n = users[0]


def field_is_upper_clear(simulation, flops):
    return (~simulation.flop_value(flops[2]) & ~simulation.flop_value(flops[3])) & MASK


class Spares:
    """Free spare cells by type, with their places."""

    def __init__(self, design):
        self.design = design
        self.free = collections.defaultdict(list)
        for cell, (master, x, y, _) in design.cells.items():
            if cell.startswith("spare_") and "TIELO" not in master:
                self.free[master.split("_ASAP7")[0]].append(cell)

    def take(self, kind, x, y):
        if not self.free[kind]:
            return None
        cell = min(self.free[kind], key=lambda c: (abs(self.design.where(c)[0] - x) + abs(self.design.where(c)[1] - y), c))
        return cell

    def nearest_cells(self, kind, x, y, count):
        where = self.design.where
        return sorted(self.free[kind], key=lambda c: (abs(where(c)[0] - x) + abs(where(c)[1] - y), c))[:count]

    def nearest_distance(self, kind, x, y):
        cell = self.take(kind, x, y)
        if cell is None:
            return None
        return abs(self.design.where(cell)[0] - x) + abs(self.design.where(cell)[1] - y)

    def use(self, kind, cell):
        self.free[kind].remove(cell)


class Fix:
    def __init__(self, design, query, spares):
        self.design = design
        self.query = query
        self.spares = spares
        self.gates = []       # (name, kind, {pin: net}, output pin, output net, function)
        self.moves = []       # (cell, pin, old net, new net, reason)
        self.placed = {}      # gate name -> spare cell

    def fix_nets(self):
        return {gate["net"] for gate in self.gates}

    def net_place(self, net):
        design = self.design
        cells = []
        if net in design.driver:
            cells.append(design.driver[net][0])
        cells += [c for c, _ in design.loads[net] if not c.startswith("spare_")]
        points = [design.where(c) for c in cells if c in design.cells]
        return points

    def gate(self, name, kinds, pins, output, function, anchor=None, stage=9, net=None):
        net = net or PREFIX + name
        self.gates.append({"name": name, "kinds": kinds, "pins": pins, "output": output,
                           "net": net, "function": function, "anchor": anchor, "stage": stage})
        return net

    def site(self, gate, known):
        if "between" in gate:
            # a repeater halfway between its driver and the cluster it feeds
            owner = self.by_name[gate["between"][0]].get("cell")
            if owner is None:
                return None
            x, y = self.design.where(owner)
            tx, ty = gate["between"][1]
            return (x + tx) / 2, (y + ty) / 2
        if gate["anchor"]:
            # the anchor, pulled towards the fix's gates that feed this one
            points = [self.anchor_point(gate["anchor"])]
            points += [self.design.where(known[net]) for net in gate["pins"].values() if net in known]
            return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)
        points = []
        for net in list(gate["pins"].values()) + [gate["net"]]:
            if net in self.fix_nets():
                owner = known.get(net)
                if owner:
                    points.append(self.design.where(owner))
            else:
                points += self.net_place(net)
        for cell, pin, old, new, _ in self.moves:
            if new == gate["net"]:
                points.append(self.design.where(cell))
        if not points:
            return None
        return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)

    def anchor_point(self, nets):
        points = [self.design.where(self.design.driver[net][0]) for net in nets]
        return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)

    def map(self):
        self.by_name = {g["name"]: g for g in self.gates}
        known = {}
        pending = sorted(self.gates, key=lambda g: g.get("stage", 9))
        rounds = 0
        while pending:
            rounds += 1
            if rounds > 20:
                fail("gates without a place: " + " ".join(g["name"] for g in pending))
            later = []
            for gate in pending:
                site = self.site(gate, known)
                if site is None:
                    later.append(gate)
                    continue
                gate["site"] = site
                if "pair_of" in gate:
                    gate["kinds"] = gate["pairs"][self.by_name[gate["pair_of"]]["kind"]]
                choice = None
                for kind in gate["kinds"]:
                    for cell in self.spares.nearest_cells(kind, *site, 6):
                        x, y = self.design.where(cell)
                        distance = abs(x - site[0]) + abs(y - site[1])
                        # a gate whose partner's type follows from its own also counts the partner's distance
                        partners = gate.get("partner_kinds", {}).get(kind)
                        cost = distance
                        if partners is not None:
                            near = [self.spares.nearest_distance(k, x, y) for k in partners]
                            near = [d for d in near if d is not None]
                            if not near:
                                continue
                            cost += min(near)
                        if choice is None or cost < choice[2] - 0.001:
                            choice = (kind, distance, cost, cell)
                if choice is None:
                    fail(f"no spare left for {gate['name']} ({' or '.join(gate['kinds'])})")
                kind, cell = choice[0], choice[3]
                self.spares.use(kind, cell)
                gate["kind"] = kind
                if kind in gate.get("variants", {}):
                    gate["pins"] = gate["variants"][kind]
                gate["cell"] = cell
                gate["distance"] = choice[1]
                known[gate["net"]] = cell
            pending = later

    def resolve_resets(self):
        for gate in self.gates:
            for pin, net in gate["pins"].items():
                if net in ("rst", "nrst"):
                    x, y = self.design.where(gate["cell"])
                    gate["pins"][pin] = self.query.nearest(getattr(self.query, net), x, y)


def build(design, query):
    spares = Spares(design)
    fix = Fix(design, query, spares)
    q = query

    # 1. Decoder: the DATA_CREDITS selects widen to register 2 or 3, and a
    # register 3 write strobe
    for slot in range(8):
        bits = q.field_copies[slot, 24]
        users = []
        for net in bits:
            for cell, pin in design.loads[net]:
                output = [n for p, n in design.pins[cell].items() if p in design.functions.get(design.master(cell), {})]
                if output and output[0] in q.credits_cone and output[0] not in q.other_cones:
                    users.append((cell, pin, net))
        if len(users) != 1:
            fail(f"slot {slot}: {len(users)} gates read bit 24 for DATA_CREDITS only")
        cell, pin, net = users[0]
        master = design.master(cell)
        partner = {"AO32": "A1"}.get(master.split("x")[0])
        inputs = [p for p in sorted(design.pins[cell]) if p not in design.functions[master] and p != pin]
        if partner is None:
            partner = inputs[0]
        fix.moves.append((cell, pin, net, design.pins[cell][partner],
                          f"slot {slot}: bit 24 no longer splits register 2 from 3 ({master} pin {pin} joins {partner})"))

    # each slot's select is taken after the gate that was widened, so that it
    # covers register 3 too
    widened = {}
    for cell, pin, old_net, new_net, why in fix.moves:
        slot = int(why.split()[1].rstrip(":"))
        output = [n for p, n in design.pins[cell].items() if p in design.functions[design.master(cell)]][0]
        after = set()
        stack = [output]
        while stack:
            net = stack.pop()
            if net in after or net not in q.credits_cone and net != output:
                continue
            after.add(net)
            for load, _ in design.loads[net]:
                stack += [n for p, n in design.pins[load].items()
                          if p in design.functions.get(design.master(load), {})]
        widened[slot] = after

    def select(slot):
        for sign in ("+", "-"):
            for net in q.select_all[slot][sign]:
                if net in widened[slot]:
                    return sign, net
        fail(f"slot {slot}: no DATA_CREDITS select after the widened gate")

    b24 = {slot: q.field_bit[slot, 24] for slot in range(8)}
    b25 = {slot: q.field_bit[slot, 25] for slot in range(8)}
    s1 = select(1)
    if s1[0] == "-":
        t1 = fix.gate("slot1", ["NOR2x1"], {"A": s1[1], "B": b24[1][1]}, "Y", "slot 1 writes register 3")
    else:
        t1 = fix.gate("slot1", ["AND2x2"], {"A": s1[1], "B": b24[1][0]}, "Y", "slot 1 writes register 3")
    for slot in (2, 3, 4, 5, 6, 7):
        if select(slot)[0] != "+":
            fail(f"slot {slot}: the DATA_CREDITS select is only found inverted")
    sel = {slot: select(slot)[1] for slot in range(2, 8)}
    x1 = fix.gate("slots023", ["AO332x1"],
                  {"A1": q.slot0_config, "A2": b25[0][0], "A3": b24[0][0],
                   "B1": sel[2], "B2": b24[2][0], "B3": sel[2], "C1": sel[3], "C2": b24[3][0]},
                  "Y", "slot 0, 2 or 3 writes register 3")
    x2 = fix.gate("slots45", ["AO332x1", "AO221x1"],
                  {"A1": sel[4], "A2": b24[4][0], "A3": sel[4], "B1": sel[5], "B2": b24[5][0], "B3": sel[5],
                   "C1": x1, "C2": x1},
                  "Y", "slot 0, 2, 3, 4 or 5 writes register 3")
    fix.gates[-1]["variants"] = {"AO221x1": {"A1": sel[4], "A2": b24[4][0], "B1": sel[5], "B2": b24[5][0], "C": x1}}
    x3 = fix.gate("slots67", ["AO332x1", "AO221x1"],
                  {"A1": sel[6], "A2": b24[6][0], "A3": sel[6], "B1": sel[7], "B2": b24[7][0], "B3": sel[7],
                   "C1": x2, "C2": x2},
                  "Y", "a slot other than 1 writes register 3")
    fix.gates[-1]["variants"] = {"AO221x1": {"A1": sel[6], "A2": b24[6][0], "B1": sel[7], "B2": b24[7][0], "C": x2}}
    write_next = fix.gate("write_next", ["OA21x2"], {"A1": x3, "A2": t1, "B": "nrst"}, "Y",
                          "register 3 written, out of reset")
    write_n = fix.gate("write", ["DFFHQNx1"], {"D": write_next}, "QN", "id_limit_write, inverted")
    write = fix.gate("write_inv", ["INVx1", "INVx2"], {"A": write_n}, "Y", "id_limit_write")

    # 2. DATA_CREDITS loads only when no ID_LIMIT write comes with it
    credits_hold = fix.gate("credits_hold", ["OR2x2"], {"A": q.credits_enable_n, "B": write}, "Y",
                            "DATA_CREDITS keeps its value")
    for cell, pin in design.loads[q.credits_enable_n]:
        fix.moves.append((cell, pin, q.credits_enable_n, credits_hold, "DATA_CREDITS load enable"))

    # 3. The register, reset to 0 (no limit), loaded from the shared value
    limit_n = {}
    register_anchor = [design.pins[design.flop(f"{DECODER}credits_value[{bit}]")]["QN"] for bit in range(7)]
    decision_anchor = [q.alloc_id[bit][0] for bit in range(7)] + [q.free_found]
    write_anchor = [design.pins[design.flop(f"{DECODER}credits_value[{bit}]")]["QN"] for bit in range(7)]
    for bit in range(7):
        value_n = design.pins[design.flop(f"{DECODER}credits_value[{bit}]")]["QN"]
        flop_net = PREFIX + f"limit{bit}"
        hold = fix.gate(f"limit{bit}_select", ["AO221x1", "AO32x1"],
                        {"A1": write, "A2": value_n, "B1": write_n, "B2": flop_net, "C": "rst"},
                        "Y", f"ID_LIMIT bit {bit} next state, inverted", anchor=register_anchor, stage=2)
        fix.gates[-1]["variants"] = {
            "AO32x1": {"A1": write, "A2": value_n, "A3": value_n, "B1": write_n, "B2": flop_net}}
        fix.gates[-1]["partner_kinds"] = {"AO221x1": ["INVx1", "INVx2"], "AO32x1": ["NOR2x1"]}
        fix.gates[-1]["stage"] = 2
        nxt = fix.gate(f"limit{bit}_next", ["INVx1", "INVx2", "NOR2x1"], {"A": hold}, "Y",
                       f"ID_LIMIT bit {bit} next state")
        fix.gates[-1]["variants"] = {"NOR2x1": {"A": hold, "B": "rst"}}
        fix.gates[-1]["pairs"] = {"AO221x1": ["INVx1", "INVx2"], "AO32x1": ["NOR2x1"]}
        fix.gates[-1]["pair_of"] = f"limit{bit}_select"
        fix.gates[-1]["stage"] = 2
        limit_n[bit] = fix.gate(f"limit{bit}", ["DFFHQNx1"], {"D": nxt}, "QN", f"ID_LIMIT bit {bit}, inverted")

    # The limit bits cross about 100 um to the hold decision, each through a
    # spare buffer halfway, since a spare flop alone drives that wire too
    # slowly for the slew limit.
    far = {}
    for bit in range(7):
        far[bit] = fix.gate(f"limit{bit}_far", ["BUFx4", "BUFx2"], {"A": limit_n[bit]}, "Y",
                            f"ID_LIMIT bit {bit}, inverted, towards the hold decision", stage=3)
        fix.gates[-1]["between"] = (f"limit{bit}", fix.anchor_point(decision_anchor))

    # 4. Hold decision: the lowest free ID against the limit, as the carry out
    # of alloc_id + ~limit + 1 in a carry-lookahead tree of four levels, so
    # that the free-ID select's late index has the fewest gates behind it
    a = {bit: q.alloc_id[bit][0] for bit in range(7)}
    n = far

    def majority(name, x, y, z, function):
        gate = fix.gate(name, ["AO332x1", "OA332x1"],
                        {"A1": x, "A2": y, "A3": y, "B1": x, "B2": z, "B3": z, "C1": y, "C2": z},
                        "Y", function, anchor=decision_anchor, stage=1)
        return gate

    def pair_generate(name, high, low):
        # g[high] | p[high] & g[low], from the bits themselves
        return fix.gate(name, ["AO332x1"],
                        {"A1": a[high], "A2": a[low], "A3": n[low], "B1": n[high], "B2": a[low], "B3": n[low],
                         "C1": a[high], "C2": n[high]},
                        "Y", f"bits {high}:{low} generate a carry", anchor=decision_anchor, stage=1)

    def pair_propagate(name, high, low):
        return fix.gate(name, ["OA332x1"],
                        {"A1": a[high], "A2": n[high], "A3": n[high], "B1": a[low], "B2": n[low], "B3": n[low],
                         "C1": a[high], "C2": n[high]},
                        "Y", f"bits {high}:{low} pass a carry", anchor=decision_anchor, stage=1)

    def generate_or(name, propagate, lower, generate, function):
        gate = fix.gate(name, ["AO21x1", "AO32x1", "AO221x1"], {"A1": propagate, "A2": lower, "B": generate},
                        "Y", function, anchor=decision_anchor, stage=1)
        fix.gates[-1]["variants"] = {
            "AO32x1": {"A1": propagate, "A2": lower, "A3": lower, "B1": generate, "B2": generate},
            "AO221x1": {"A1": propagate, "A2": lower, "B1": generate, "B2": generate, "C": generate}}
        return gate

    carry0 = fix.gate("carry0", ["OR2x2", "OR3x1"], {"A": a[0], "B": n[0]}, "Y", "alloc_id[0] >= limit[0]",
                      anchor=decision_anchor, stage=1)
    fix.gates[-1]["variants"] = {"OR3x1": {"A": a[0], "B": n[0], "C": n[0]}}
    carry1 = majority("carry1", a[1], n[1], carry0, "alloc_id[1:0] >= limit[1:0]")
    generate32 = pair_generate("generate32", 3, 2)
    propagate32 = pair_propagate("propagate32", 3, 2)
    generate54 = pair_generate("generate54", 5, 4)
    propagate54 = pair_propagate("propagate54", 5, 4)
    generate64 = majority("generate64", a[6], n[6], generate54, "bits 6:4 generate a carry")
    propagate64 = fix.gate("propagate64", ["OA21x2"], {"A1": a[6], "A2": n[6], "B": propagate54}, "Y",
                           "bits 6:4 pass a carry", anchor=decision_anchor, stage=1)
    carry3 = generate_or("carry3", propagate32, carry1, generate32, "alloc_id[3:0] >= limit[3:0]")
    carry6 = generate_or("carry6", propagate64, carry3, generate64, "alloc_id >= limit")

    low = fix.gate("limit_low", ["AND3x1"], {"A": n[0], "B": n[1], "C": n[2]}, "Y",
                   "limit bits 2:0 clear", anchor=decision_anchor, stage=1)
    high = fix.gate("limit_high", ["AND3x1"], {"A": n[3], "B": n[4], "C": n[5]}, "Y",
                    "limit bits 5:3 clear", anchor=decision_anchor, stage=1)
    off = fix.gate("limit_off", ["AND3x1", "AO32x1"], {"A": low, "B": high, "C": n[6]}, "Y",
                   "ID_LIMIT is 0", anchor=decision_anchor, stage=1)
    # an AO32 as an AND3: its B term stays on the tie
    fix.gates[-1]["variants"] = {"AO32x1": {"A1": low, "A2": high, "A3": n[6]}}
    if "limit_off_b_term" in query.planted:
        fix.gates[-1]["variants"]["AO32x1"].update({"B1": low, "B2": high})
    on = fix.gate("limit_on", ["INVx1", "INVx2"], {"A": off}, "Y", "ID_LIMIT is not 0",
                  anchor=decision_anchor, stage=1)
    full = fix.gate("ids_full", ["INVx1", "INVx2"], {"A": q.free_found}, "Y", "no ID is free",
                    anchor=decision_anchor, stage=1)
    hold_next = fix.gate("hold_next", ["OA211x2"], {"A1": full, "A2": carry6, "B": on, "C": "nrst"}, "Y",
                         "ID limit holds in the next cycle", anchor=decision_anchor, stage=1)
    hold_n = fix.gate("hold", ["DFFHQNx1"], {"D": hold_next}, "QN", "limit_hold_q, inverted")
    free = fix.gate("free", ["AND2x2"], {"A": q.free_found, "B": hold_n}, "Y", "a free ID that the limit allows")
    for cell, pin in design.loads[q.free_found]:
        fix.moves.append((cell, pin, q.free_found, free, "allocation enable and fab_req_ready"))
    return fix, spares


def cones(design, nets_out):
    """Nets in the fan-in of the given nets, up to flops."""
    seen = set()
    stack = list(nets_out)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.driver.get(net)
        if not driver:
            continue
        cell, pin = driver
        master = design.master(cell)
        if pin not in design.functions.get(master, {}):
            continue
        stack += [n for p, n in design.pins[cell].items() if p not in design.functions[master]]
    return seen


def register_inputs(design, names):
    return [design.pins[design.flop(DECODER + name)]["D"] for name in names]


def edit_list(design, fix):
    """New nets, and each pin with the net it moves to; every net that changes."""
    edits = []
    touched = set()
    for gate in fix.gates:
        edits.append(("net", gate["net"]))
        touched.add(gate["net"])
    for gate in fix.gates:
        cell = gate["cell"]
        for pin, net in sorted(gate["pins"].items()):
            if net.startswith(PREFIX) and net not in fix.fix_nets():
                fail(f"{gate['name']}: pin {pin} names the unknown net {net}")
            edits.append(("connect", cell, pin, net))
            touched.add(net)
            old = design.pins[cell].get(pin)
            if old:
                touched.add(old)
        edits.append(("connect", cell, gate["output"], gate["net"]))
        # the spare's own inputs that the fix leaves stay on their tie net
    for cell, pin, old, new, _ in fix.moves:
        edits.append(("connect", cell, pin, new))
        touched.update((old, new))
    return edits, touched


def apply_edits(design, edits):
    pins = {cell: dict(p) for cell, p in design.pins.items()}
    for edit in edits:
        if edit[0] == "connect":
            _, cell, pin, net = edit
            pins[cell][pin] = net
    patched = nq.Design.__new__(nq.Design)
    patched.cells = design.cells
    patched.functions = design.functions
    patched.compiled = design.compiled
    patched.pins = pins
    patched.driver = {}
    for cell, members in pins.items():
        master = design.master(cell)
        function = design.functions.get(master, {})
        for pin, net in members.items():
            if pin in function or (master.startswith(nq.SOURCES) and pin in ("QN", "Q", "GCLK")) \
                    or (master.startswith("fake") and pin.startswith("rd_out")):
                if net in patched.driver and patched.driver[net] != (cell, pin):
                    fail(f"net {net} has two drivers: {patched.driver[net]} and {(cell, pin)}")
                patched.driver[net] = (cell, pin)
    return patched


def check(design, query, fix, edits):
    """The patched netlist's new and changed registers against their wanted next states."""
    patched = apply_edits(design, edits)
    gates = {g["name"]: g for g in fix.gates}
    # The hold decision matters where the lowest free ID lies near the
    # limit, so half of the vectors are drawn so: IDs below a random first
    # free one in use, and the limit within two of it.
    biased = dict(query.base.state)
    generator = nq.random.Random(17)
    first = [ENTRIES if generator.random() < 0.2 else generator.randrange(ENTRIES) for _ in range(nq.VECTORS)]
    near = [0 if generator.random() < 0.1 else max(0, min(127, first[v] + generator.randint(-2, 2)))
            for v in range(nq.VECTORS)]
    pick = generator.getrandbits(nq.VECTORS)
    for entry in range(ENTRIES):
        flop = design.flop(f"{TABLE}g_entry[{entry}].valid_q")
        value = 0
        for vector, free in enumerate(first):
            value |= (1 if entry < free else 0 if entry == free else generator.getrandbits(1)) << vector
        biased[flop] = (value & pick) | (query.base.flop_value(flop) & ~pick & MASK)
    for bit in range(7):
        flop = gates[f"limit{bit}"]["cell"]
        value = sum(((near[v] >> bit) & 1) << v for v in range(nq.VECTORS))
        biased[flop] = (value & pick) | (nq.random.Random(bit).getrandbits(nq.VECTORS) & ~pick & MASK)
    simulation = nq.Simulation(patched, state=biased)
    state = simulation.flop_value
    nrst = state(design.flop("u_core_reset_sync.stage2_q"))

    def field_in(slot, registers):
        value = 0
        for register in registers:
            match = MASK
            for bit, flop in enumerate(query.field[slot]):
                match &= state(flop) if (register >> bit) & 1 else ~state(flop) & MASK
            value |= match
        return value

    def next_state(cell):
        return simulation.value(patched.pins[cell]["D"])

    misses = []
    write3 = 0
    write23 = 0
    for slot in range(8):
        write3 |= query.config[slot] & field_in(slot, [3])
        write23 |= query.config[slot] & field_in(slot, [2, 3])
    expected = {
        gates["write"]["cell"]: nrst & write3,
        design.flop(DECODER + "credits_write"): nrst & write23,
    }
    write = state(gates["write"]["cell"])
    limit = [state(gates[f"limit{bit}"]["cell"]) for bit in range(7)]
    for bit in range(7):
        value = state(design.flop(f"{DECODER}credits_value[{bit}]"))
        expected[gates[f"limit{bit}"]["cell"]] = nrst & ((write & value) | (~write & limit[bit]))
    free_found = simulation.value(query.free_found)
    alloc_id = [simulation.value(query.alloc_id[bit][0]) for bit in range(7)]
    hold = 0
    for vector in range(nq.VECTORS):
        mask = 1 << vector
        wanted = sum(1 << b for b in range(7) if limit[b] & mask)
        lowest = sum(1 << b for b in range(7) if alloc_id[b] & mask)
        if (nrst & mask) and wanted != 0 and (not free_found & mask or lowest >= wanted):
            hold |= mask
    expected[gates["hold"]["cell"]] = hold
    for cell, value in expected.items():
        got = next_state(cell)
        if got != value:
            misses.append(f"{cell}: next state differs in {bin(got ^ value).count('1')} of {nq.VECTORS} vectors")
    credits_write = state(design.flop(DECODER + "credits_write"))
    if simulation.value(gates["credits_hold"]["net"]) != (~credits_write | write) & MASK:
        misses.append("DATA_CREDITS load enable")
    if simulation.value(gates["free"]["net"]) != free_found & ~state(gates["hold"]["cell"]) & MASK:
        misses.append("free ID flag")
    for line in misses:
        print("MISS", line)
    if misses:
        fail(f"the patched netlist misses {len(misses)} wanted functions")
    print(f"patched netlist: {len(expected) + 2} functions as wanted on {nq.VECTORS} random vectors")


def write_outputs(args, design, fix, edits, touched):
    with open(args.edits, "w") as handle:
        for edit in edits:
            handle.write("\t".join(edit) + "\n")
    with open(args.nets, "w") as handle:
        for net in sorted(touched):
            handle.write(net + "\n")
    with open(args.cells, "w") as handle:
        for gate in sorted(fix.gates, key=lambda g: g["cell"]):
            handle.write(gate["cell"] + "\n")
    joined = {}
    for gate in fix.gates:
        points = []
        for net in gate["pins"].values():
            if net not in fix.fix_nets():
                points += fix.net_place(net)
        x, y = design.where(gate["cell"])
        joined[gate["name"]] = min((abs(px - x) + abs(py - y) for px, py in points), default=None)
    with open(args.report, "w") as handle:
        handle.write(".. Generated by eco/id_limit_fix.py from the release 1.3 final DEF; do not edit.\n\n")
        handle.write(".. list-table:: Spare cells of the ID_LIMIT fix\n   :header-rows: 1\n\n")
        handle.write("   * - Gate\n     - Function\n     - Spare\n     - Type\n     - To its site (um)\n"
                     "     - To the nearest existing cell it joins (um)\n")
        for gate in fix.gates:
            near = joined[gate["name"]]
            handle.write(f"   * - {gate['name']}\n     - {gate['function']}\n     - {gate['cell']}\n"
                         f"     - {gate['kind']}\n     - {gate['distance']:.1f}\n"
                         f"     - {'only fix nets' if near is None else f'{near:.1f}'}\n")
        handle.write("\n.. list-table:: Pins of existing cells that move\n   :header-rows: 1\n\n")
        handle.write("   * - Cell\n     - Pin\n     - From\n     - To\n     - Why\n")
        for cell, pin, old, new, why in fix.moves:
            handle.write(f"   * - {cell}\n     - {pin}\n     - {old}\n     - {new}\n     - {why}\n")
    print(f"{len(fix.gates)} spare cells, {len(fix.moves)} pins of existing cells moved, {len(touched)} nets touched")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--edits", required=True, help="edit list for the layout script")
    parser.add_argument("--nets", required=True, help="nets that the fix touches, one a line")
    parser.add_argument("--report", required=True, help="reStructuredText table of the mapped fix")
    parser.add_argument("--cells", required=True, help="spare cells that the fix uses, one a line")
    parser.add_argument("--avoid", help="spare cells to leave aside, one a line (from the routing check)")
    parser.add_argument("--plant", action="append", default=[],
                        help="for the self-test: limit_off_b_term wires an AO32 used as an AND3 with its B term on")
    args = parser.parse_args()

    design = nq.Design(args.layout, args.platform)
    query = Query(design)
    query.planted = set(args.plant)
    query.allocation()
    query.credits_cone = cones(design, register_inputs(design, ["credits_write"] +
                                                        [f"credits_value[{b}]" for b in range(7)]))
    query.other_cones = cones(design, register_inputs(design, ["order_write", "limit_write"] +
                                                       [f"order_value[{b}]" for b in range(16)] +
                                                       [f"limit_value[{b}]" for b in range(4)]))
    query.resets()
    query.decoder()
    query.credits_enable()
    print(f"free_found {query.free_found}; alloc_id " +
          " ".join(f"{b}:{p}/{n}" for b, (p, n) in query.alloc_id.items()))
    print("DATA_CREDITS selects " + " ".join(f"{k}:{v[0]}{v[1]}" if v else f"{k}:none" for k, v in query.select.items()))

    avoid = set()
    if args.avoid:
        with open(args.avoid) as handle:
            avoid = {line.strip() for line in handle if line.strip()}
    fix, spares = build(design, query)
    for cell in sorted(avoid):
        kind = design.master(cell).split("_ASAP7")[0]
        if cell not in spares.free.get(kind, []):
            fail(f"cannot leave aside {cell}: no such free spare")
        spares.use(kind, cell)
    if avoid:
        print(f"left aside: {' '.join(sorted(avoid))}")
    fix.map()
    fix.resolve_resets()
    edits, touched = edit_list(design, fix)
    check(design, query, fix, edits)
    write_outputs(args, design, fix, edits, touched)
    return fix, design, query, args


if __name__ == "__main__":
    main()
