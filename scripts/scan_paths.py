#!/usr/bin/env python3
"""Scan enable walk, scan cell proofs and whole-netlist miter behind the scan hold exceptions of both modes."""

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
FAMILIES = ("SEQ", "INVBUF", "SIMPLE", "AO", "OA")
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
REFUTED = 1
UNRUN = 2


class Unrunnable(Exception):
    pass


# Liberty

class LibertyCell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.pins = {}
        self.functions = {}
        self.test_pins = set()
        self.state = None
        self.latch = False
        self.gating = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction in ("output", "inout")]

    def kind(self):
        outputs = self.outputs()
        inputs = self.inputs()
        if self.state or self.latch or self.gating or len(outputs) != 1:
            return None
        function = re.sub(r"[\s()]", "", self.functions.get(outputs[0], ""))
        if not inputs and function in ("0", "1"):
            return "tie"
        if len(inputs) != 1:
            return None
        if function == inputs[0]:
            return "buffer"
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return "inverter"
        return None

    def is_scan_flop(self):
        return self.state is not None and self.pins.get("SE") == "input" and self.pins.get("SI") == "input"


LIBERTY_GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
LIBERTY_ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?(.*?)"?\s*;')


def open_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    try:
        return opener(path, "rt")
    except OSError as error:
        raise Unrunnable(f"cannot read {path}: {error}")


def read_liberty(path):
    cells = {}
    stack = []
    in_string = False
    cell = None
    try:
        with open_text(path) as handle:
            for line in handle:
                started_in_string = in_string
                parts = line.split('"')
                outside = [part for index, part in enumerate(parts) if (index % 2 == 1) == in_string]
                if (len(parts) - 1) % 2:
                    in_string = not in_string
                bare = " ".join(outside)
                opens = bare.count("{")
                closes = bare.count("}")
                if not started_in_string:
                    group = LIBERTY_GROUP.match(line)
                    if group and opens:
                        stack.append((group.group(1), group.group(2).strip()))
                        opens -= 1
                        if group.group(1) == "cell":
                            cell = LibertyCell(group.group(2).strip(), str(path))
                            cells[cell.name] = cell
                    else:
                        attribute = LIBERTY_ATTRIBUTE.match(line)
                        if attribute and cell is not None and stack:
                            record_attribute(cell, stack, attribute.group(1), attribute.group(2))
                stack.extend([("", "")] * opens)
                for _ in range(closes):
                    if not stack:
                        raise Unrunnable(f"{path}: unbalanced braces")
                    if stack.pop()[0] == "cell":
                        cell = None
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise Unrunnable(f"cannot read {path}: {error}")
    if stack or in_string:
        raise Unrunnable(f"{path}: file ends inside a group or string")
    if not cells:
        raise Unrunnable(f"{path}: no cell")
    return cells


def record_attribute(cell, stack, name, value):
    group, group_name = stack[-1]
    depth = len(stack)
    cell_depth = max(index for index, entry in enumerate(stack) if entry[0] == "cell") + 1
    if depth == cell_depth and name == "clock_gating_integrated_cell":
        cell.gating = True
    elif depth == cell_depth + 1 and group in ("pin", "bus"):
        if name == "direction":
            cell.pins[group_name] = value
        elif name == "function":
            cell.functions[group_name] = value
        elif name == "clock_gate_test_pin" and value == "true":
            cell.test_pins.add(group_name)
    elif depth == cell_depth + 1 and group == "ff":
        if cell.state is None:
            cell.state = {"variables": group_name}
        cell.state[name] = value
    elif depth == cell_depth + 1 and group == "latch":
        cell.latch = True


class CellLibrary:
    def __init__(self, platform, overrides):
        self.platform = Path(platform)
        self.cells = {}
        self.read_files = []
        self.flavors_read = set()
        for path in overrides:
            self.add(path)

    def add(self, path):
        for name, cell in read_liberty(path).items():
            self.cells.setdefault(name, cell)
        self.read_files.append(str(path))

    def lookup(self, name):
        if name in self.cells:
            return self.cells[name]
        match = CELL_NAME.match(name)
        if match and match.group(1) not in self.flavors_read:
            self.flavors_read.add(match.group(1))
            flavor = FLAVORS[match.group(1)]
            for family in FAMILIES:
                found = sorted(self.platform.glob(f"lib/NLDM/asap7sc7p5t_{family}_{flavor}_SS_*.lib*"))
                if len(found) != 1:
                    raise Unrunnable(f"expected one {family} {flavor} SS Liberty file, found {len(found)}")
                self.add(found[0])
        elif not match:
            macro = self.platform / "lib" / "NLDM" / f"{name}.lib"
            if macro.exists() and str(macro) not in self.read_files:
                self.add(macro)
        return self.cells.get(name)


# gate netlist

NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.X | re.S)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class Instance:
    def __init__(self, cell, name, line):
        self.cell = cell
        self.name = name
        self.line = line
        self.pins = {}


class Netlist:
    def __init__(self, path):
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise Unrunnable(f"cannot read {path}: {error}")
        self.path = path
        self.tokens = []
        line = 1
        position = 0
        while position < len(text):
            match = NETLIST_TOKEN.match(text, position)
            if not match:
                raise Unrunnable(f"{path}:{line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
            kind = match.lastgroup
            if kind in ("name", "escaped", "number", "symbol"):
                self.tokens.append((kind, match.group(), line))
            line += match.group().count("\n")
            position = match.end()
        self.index = 0
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []
        self.module = None
        self.parse()

    # token stream
    def peek(self, offset=0):
        index = self.index + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "", -1)

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end" or (expected is not None and token[1] != expected):
            self.fail(f"expected '{expected}'" if expected else "unexpected end")
        self.index += 1
        return token

    def fail(self, message):
        token = self.peek()
        raise Unrunnable(f"{self.path}:{token[2]}: {message} at '{token[1]}'")

    def identifier(self):
        kind, value, _ = self.peek()
        if kind == "name":
            self.index += 1
            return value
        if kind == "escaped":
            self.index += 1
            bare = value[1:]
            return bare if SIMPLE_NAME.match(bare) else value
        self.fail("expected a name")

    # statements
    def parse(self):
        self.take("module")
        self.module = self.identifier()
        self.take("(")
        while self.peek()[1] != ")":
            self.identifier()
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.assign()
            elif self.peek()[0] in ("name", "escaped"):
                self.instance()
            else:
                self.fail("unexpected statement")
        if self.peek()[0] != "end":
            self.fail("only one module is read")

    def declaration(self):
        direction = self.take()[1]
        if direction != "wire" and self.peek()[1] == "wire":
            self.take()
        bits = self.range()
        while True:
            name = self.identifier()
            if bits is not None:
                self.vectors[name] = bits
            if direction != "wire":
                for bit in self.expand(name):
                    self.ports[bit] = direction
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        first = int(self.take()[1])
        self.take(":")
        last = int(self.take()[1])
        self.take("]")
        step = -1 if first > last else 1
        return list(range(first, last + step, step))

    def expand(self, name):
        if name in self.vectors:
            return [f"{name}[{bit}]" for bit in self.vectors[name]]
        return [name]

    def reference(self):
        kind, value, _ = self.peek()
        if kind == "number":
            self.take()
            return [f"constant {value}"]
        if value == "{":
            self.take("{")
            items = self.reference()
            while self.peek()[1] == ",":
                self.take(",")
                items += self.reference()
            self.take("}")
            return items
        name = self.identifier()
        if self.peek()[1] != "[":
            return self.expand(name)
        self.take("[")
        first = int(self.take()[1])
        if self.peek()[1] == ":":
            self.take(":")
            last = int(self.take()[1])
            self.take("]")
            step = -1 if first > last else 1
            return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        self.take("]")
        return [f"{name}[{first}]"]

    def assign(self):
        self.take("assign")
        target = self.reference()
        self.take("=")
        source = self.reference()
        self.take(";")
        if len(target) != len(source):
            self.fail("assign of unequal widths")
        self.assigns.extend(zip(target, source))

    def instance(self):
        line = self.peek()[2]
        cell = self.identifier()
        name = self.identifier()
        instance = Instance(cell, name, line)
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            instance.pins[pin] = self.reference() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append(instance)


# scan enable walk

class EnableWalk:
    def __init__(self, netlist, library, port):
        self.netlist = netlist
        self.library = library
        self.port = port
        self.drivers = defaultdict(list)
        self.memo = {}
        self.path_cells = Counter()
        for bit, direction in netlist.ports.items():
            if direction in ("input", "inout"):
                self.drivers[bit].append(("port", bit))
        for target, source in netlist.assigns:
            self.drivers[target].append(("assign", source))
        self.unknown_cells = Counter()
        for instance in netlist.instances:
            cell = library.lookup(instance.cell)
            if cell is None and instance.pins:
                self.unknown_cells[instance.cell] += 1
            for pin, nets in instance.pins.items():
                direction = cell.pins.get(pin) if cell else None
                if direction in ("output", "inout"):
                    kind = "pin"
                elif direction == "input":
                    continue
                else:
                    kind = "unknown"
                for net in nets:
                    self.drivers[net].append((kind, instance, pin))

    def resolve(self, net):
        chain = []
        parities = []
        parity = 0
        seen = set()
        verdict = None
        while verdict is None:
            if net in self.memo:
                ok, reason, rest, depth = self.memo[net]
                verdict = (ok, reason, parity ^ rest, depth + len(chain))
                break
            if net in seen:
                verdict = (False, f"loop through net {net}", parity, len(chain))
                break
            seen.add(net)
            chain.append(net)
            parities.append(parity)
            if net.startswith("constant "):
                verdict = (False, f"tied to {net}", parity, len(chain))
                break
            drivers = self.drivers.get(net, [])
            if not drivers:
                verdict = (False, f"net {net} has no driver", parity, len(chain))
                break
            if len(drivers) > 1:
                verdict = (False, f"net {net} has {len(drivers)} drivers", parity, len(chain))
                break
            driver = drivers[0]
            if driver[0] == "port":
                if driver[1] == self.port:
                    verdict = (True, "", parity, len(chain))
                else:
                    verdict = (False, f"reaches port {driver[1]}", parity, len(chain))
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance, pin = driver[1], driver[2]
            if driver[0] == "unknown":
                verdict = (False, f"net {net} meets {instance.cell} {instance.name} pin {pin} of unknown direction",
                           parity, len(chain))
                break
            cell = self.library.lookup(instance.cell)
            kind = cell.kind()
            if kind == "tie":
                verdict = (False, f"tie cell {instance.cell} {instance.name}", parity, len(chain))
                break
            if kind not in ("buffer", "inverter"):
                verdict = (False, f"net {net} is driven by {instance.cell} {instance.name}", parity, len(chain))
                break
            source = instance.pins.get(cell.inputs()[0], [])
            if len(source) != 1:
                verdict = (False, f"{instance.cell} {instance.name} input unconnected", parity, len(chain))
                break
            self.path_cells[instance.cell] += 1
            if kind == "inverter":
                parity ^= 1
            net = source[0]
        ok, reason, total, depth = verdict
        for index, chained in enumerate(chain):
            self.memo[chained] = (ok, reason, total ^ parities[index], depth - index)
        return ok, reason, total, depth

    def check_pin(self, instance, pin):
        nets = instance.pins.get(pin)
        if not nets:
            return False, "unconnected", 0
        if len(nets) != 1:
            return False, f"{len(nets)} nets on one pin", 0
        ok, reason, parity, depth = self.resolve(nets[0])
        if ok and parity:
            return False, f"reaches {self.port} through an odd number of inverters", depth
        return ok, reason, depth


def run_walk(arguments):
    started = time.time()
    library = CellLibrary(arguments.platform, arguments.liberty)
    netlist = Netlist(arguments.netlist)
    if netlist.ports.get(arguments.port) != "input":
        raise Unrunnable(f"{arguments.netlist}: no input port {arguments.port}")
    walk = EnableWalk(netlist, library, arguments.port)

    # SRAM port gates tie their test pin low on purpose (Specification, Scan):
    # one is accepted only where its gated clock drives a single SRAM clock pin.
    loads = defaultdict(list)
    for instance in netlist.instances:
        for pin, nets in instance.pins.items():
            for net in nets:
                loads[net].append((instance, pin))
    sram_cells = set(arguments.sram_cells.split(","))

    def drives_one_sram_clock(instance, cell):
        outputs = [pin for pin in cell.outputs() if pin in instance.pins]
        if len(outputs) != 1 or len(instance.pins[outputs[0]]) != 1:
            return False
        sinks = [(other, pin) for other, pin in loads[instance.pins[outputs[0]][0]] if other is not instance]
        return len(sinks) == 1 and sinks[0][0].cell in sram_cells and sinks[0][1] in ("clk", "wclk", "rclk")

    flops = Counter()
    gates = Counter()
    sram_gates = []
    failures = []
    depths = []
    for instance in netlist.instances:
        cell = library.lookup(instance.cell)
        if cell is None:
            if "SE" in instance.pins or "SI" in instance.pins:
                failures.append(("cell", instance, "SE", "SE or SI pins but no Liberty model"))
            continue
        if cell.is_scan_flop():
            role = "scan flop"
            pins = ["SE"]
            flops[instance.cell] += 1
        elif cell.gating:
            role = "clock gate"
            pins = sorted(cell.test_pins)
            gates[instance.cell] += 1
            if not pins:
                failures.append((role, instance, "-", "no test pin in the Liberty model"))
        elif "SE" in cell.pins or "SI" in cell.pins:
            failures.append(("cell", instance, "SE", "SE or SI pins on neither a scan flop nor a clock gate"))
            continue
        else:
            continue
        for pin in pins:
            ok, reason, depth = walk.check_pin(instance, pin)
            if ok:
                depths.append(depth)
            elif role == "clock gate" and reason.startswith(("tie cell", "tied to")) \
                    and drives_one_sram_clock(instance, cell):
                sram_gates.append(instance)
            else:
                failures.append((role, instance, pin, reason))

    lines = [f"netlist {arguments.netlist} (module {netlist.module}, {len(netlist.instances)} instances)",
             f"Liberty read: {len(library.read_files)} files"]
    lines += [f"  {path}" for path in library.read_files]
    lines.append("scan flops by cell:")
    lines += [f"  {cell:28s} {count:6d}" for cell, count in sorted(flops.items())]
    lines.append("clock gates by cell:")
    lines += [f"  {cell:28s} {count:6d}" for cell, count in sorted(gates.items())]
    lines.append("cells in the enable tree:")
    lines += [f"  {cell:28s} {count:6d}" for cell, count in sorted(walk.path_cells.items())]
    if walk.unknown_cells:
        lines.append("cells without a Liberty model (their pins count as drivers):")
        lines += [f"  {cell:28s} {count:6d}" for cell, count in sorted(walk.unknown_cells.items())]
    lines.append(f"SRAM port gates with a tied test pin, each driving one SRAM clock pin: {len(sram_gates)}")
    lines += [f"  {instance.name}" for instance in sram_gates]
    # Lockup latches: the functional mode's hold exception from them stands
    # only while every path out of a latch ends on scan inputs, which the
    # functional mode deselects. Each latch's output is followed through
    # buffers, inverters and assigns (repair puts inverter pairs on chain
    # links); any other load fails.
    latch_sinks = []
    latch_count = 0
    sources = defaultdict(list)
    for target, source in netlist.assigns:
        sources[source].append(target)
    for instance in netlist.instances:
        if not instance.name.startswith(arguments.lockup_prefix):
            continue
        latch_count += 1
        cell = library.lookup(instance.cell)
        if cell is None or not cell.latch or cell.gating:
            failures.append(("lockup latch", instance, "-", "not a latch cell"))
            continue
        pending = [net for pin in cell.outputs() for net in instance.pins.get(pin, [])]
        if not pending:
            failures.append(("lockup latch", instance, "-", "output unconnected"))
            continue
        seen = set()
        scan_inputs = 0
        while pending:
            net = pending.pop()
            if net in seen:
                failures.append(("lockup latch", instance, "-", f"loop through net {net}"))
                break
            seen.add(net)
            if netlist.ports.get(net) in ("output", "inout"):
                failures.append(("lockup latch", instance, "-", f"reaches port {net}"))
            pending.extend(sources.get(net, []))
            for other, pin in loads[net]:
                if other is instance:
                    continue
                other_cell = library.lookup(other.cell)
                if other_cell is not None and pin in other_cell.outputs():
                    continue
                if other_cell is None:
                    failures.append(("lockup latch", instance, "-",
                                     f"reaches {other.cell} {other.name} pin {pin}, which has no Liberty model"))
                elif other_cell.is_scan_flop() and pin == "SI":
                    scan_inputs += 1
                elif other_cell.kind() in ("buffer", "inverter") and pin in other_cell.inputs():
                    pending.extend(net for out in other_cell.outputs() for net in other.pins.get(out, []))
                else:
                    failures.append(("lockup latch", instance, "-",
                                     f"reaches {other.cell} {other.name} pin {pin}, not a scan input"))
        if scan_inputs == 0:
            failures.append(("lockup latch", instance, "-", "reaches no scan input"))
        latch_sinks.append(scan_inputs)

    flop_total = sum(flops.values())
    gate_total = sum(gates.values()) - len(sram_gates)
    by_reason = Counter(reason for _, _, _, reason in failures)
    lines.append(f"enable pins checked: {flop_total} scan flop SE, {gate_total} clock gate test pins; "
                 f"{len(depths)} reach {arguments.port} through buffers and an even number of inverters, "
                 f"{len(failures)} do not")
    if depths:
        lines.append(f"cells between {arguments.port} and a pin: {min(depths) - 1} to {max(depths) - 1}")
    latch_failures = sum(1 for role, _, _, _ in failures if role == "lockup latch")
    lines.append(f"lockup latches ({arguments.lockup_prefix}*): {latch_count}, "
                 f"{sum(latch_sinks)} scan inputs reached through buffers and inverters, "
                 f"{latch_failures} failures")
    for role, instance, pin, reason in failures[:50]:
        lines.append(f"FAIL {role} {instance.cell} {instance.name} pin {pin} (line {instance.line}): {reason}")
    if len(failures) > 50:
        lines.append(f"... and {len(failures) - 50} more; by reason:")
        lines += [f"  {count:6d}  {reason}" for reason, count in by_reason.most_common(20)]
    if flop_total == 0:
        lines.append("FAIL no scan flop found")
    verdict = "pass" if not failures and flop_total else "FAIL"
    lines.append(f"enable walk: {verdict} ({time.time() - started:.1f} s)")
    return (0 if verdict == "pass" else REFUTED), lines


# scan cell proofs

def run_cells(arguments):
    started = time.time()
    library = CellLibrary(arguments.platform, arguments.liberty)
    netlist = Netlist(arguments.netlist)
    harness = Path(arguments.harness).resolve()
    if not harness.exists():
        raise Unrunnable(f"missing {harness}")
    if shutil.which("sby") is None:
        raise Unrunnable("sby not found")

    used = Counter()
    for instance in netlist.instances:
        cell = library.lookup(instance.cell)
        if cell is None:
            if "SE" in instance.pins or "SI" in instance.pins:
                raise Unrunnable(f"cell {instance.cell} has SE or SI pins but no Liberty model")
            continue
        if cell.is_scan_flop():
            used[instance.cell] += 1
    if not used:
        raise Unrunnable("no scan flop in the netlist")

    output = Path(arguments.out)
    output.mkdir(parents=True, exist_ok=True)
    lines = []
    refuted = False
    for name in sorted(used):
        cell = library.lookup(name)
        state = cell.state
        variable = state["variables"].split(",")[0].strip()
        output_pins = cell.outputs()
        if len(output_pins) != 1 or cell.functions.get(output_pins[0], "").strip() != variable:
            raise Unrunnable(f"{name}: the output is not the stored state {variable}")
        lines.append(f"{name} ({used[name]} in the netlist), {cell.source}")
        lines.append(f"  {variable} on {state.get('clocked_on')}: next_state {state.get('next_state')}, "
                     f"{output_pins[0]} = {variable}")
        for mode, enable in (("func", 0), ("shift", 1)):
            job = f"{name}_{mode}"
            (output / f"{job}.sby").write_text(sby_job(cell, output_pins[0], enable, harness, arguments.timeout))
            verdict = run_sby(output, job, arguments.timeout)
            ignored = "SI" if enable == 0 else "D"
            lines.append(f"  {mode} (SE = {enable}): next state ignores {ignored}: {verdict}")
            if verdict == "FAIL":
                refuted = True
            elif verdict != "PASS":
                raise Unrunnable(f"{job}: SymbiYosys ended {verdict}")
    lines.append(f"scan cell proofs: {'FAIL' if refuted else 'pass'} ({time.time() - started:.1f} s)")
    return (REFUTED if refuted else 0), lines


def sby_job(cell, output_pin, enable, harness, timeout):
    return "\n".join([
        "[options]",
        "mode prove",
        f"timeout {timeout}",
        "",
        "[engines]",
        "abc pdr",
        "",
        "[script]",
        f"read_liberty -ignore_miss_func {Path(cell.source).resolve()}",
        f"verilog_defines -DSCAN_CELL={cell.name} -DSCAN_OUTPUT={output_pin}",
        f"read -formal {harness.name}",
        f"chparam -set SCAN_ENABLE {enable} scan_cell_select",
        "prep -top scan_cell_select",
        "",
        "[files]",
        str(harness),
        "",
    ])


def run_sby(directory, job, timeout):
    log = directory / f"{job}.out"
    try:
        with open(log, "w") as handle:
            subprocess.run(["sby", "-f", "-d", str(directory / job), str(directory / f"{job}.sby")],
                           stdout=handle, stderr=subprocess.STDOUT, timeout=timeout + 60, check=False)
    except subprocess.TimeoutExpired:
        return "TIMEOUT"
    done = re.findall(r"DONE \((\w+)", log.read_text())
    return done[-1] if done else "without a verdict"


# whole-netlist miter

def emit_name(net):
    if net.startswith("constant "):
        return net.split(" ", 1)[1]
    return "\\" + net.lstrip("\\") + " "


LIBERTY_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


class LibertyExpression:
    """Boolean expression of a Liberty function, written out in Verilog."""

    def __init__(self, text, signals):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = LIBERTY_TOKEN.match(text, position)
            if not match:
                raise Unrunnable(f"cannot read the Liberty function '{text}'")
            self.tokens.append(match.group(1))
            position = match.end()
        self.signals = signals
        self.index = 0
        self.verilog = self.either()
        if self.index != len(self.tokens):
            raise Unrunnable(f"cannot read the Liberty function '{text}'")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def either(self):
        terms = [self.both()]
        while self.peek() in ("+", "|"):
            self.index += 1
            terms.append(self.both())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def both(self):
        factors = [self.differ()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.index += 1
            factors.append(self.differ())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def differ(self):
        factors = [self.negated()]
        while self.peek() == "^":
            self.index += 1
            factors.append(self.negated())
        return factors[0] if len(factors) == 1 else "(" + " ^ ".join(factors) + ")"

    def negated(self):
        if self.peek() == "!":
            self.index += 1
            return f"(~{self.negated()})"
        value = self.primary()
        while self.peek() == "'":
            self.index += 1
            value = f"(~{value})"
        return value

    def primary(self):
        token = self.peek()
        self.index += 1
        if token == "(":
            value = self.either()
            if self.peek() != ")":
                raise Unrunnable("unbalanced parentheses in a Liberty function")
            self.index += 1
            return value
        if token in ("0", "1"):
            return f"1'b{token}"
        if token in self.signals:
            return self.signals[token]
        raise Unrunnable(f"Liberty function names unknown signal {token}")


def modelled(cell):
    if cell is None or cell.gating or cell.latch:
        return False
    return all(cell.functions.get(pin) for pin in cell.outputs())


class MiterCopy:
    """One copy of the netlist, with every flop cut into a state input and a next-state output."""

    def __init__(self, netlist, library, mode, freed, port):
        self.inputs = []
        self.outputs = []
        self.wires = {}
        self.body = []
        self.driven = set()
        self.read = []
        self.cuts = 0
        self.frees = 0
        enable = "1'b0" if mode == "func" else "1'b1"
        free_pin = "SI" if mode == "func" else "D"

        for net, direction in sorted(netlist.ports.items()):
            if direction == "inout":
                raise Unrunnable(f"inout port {net}")
            if net == port:
                self.body.append(f"  assign {self.drive(net)} = {enable};")
            elif direction == "input":
                self.body.append(f"  assign {self.drive(net)} = {self.add_input(net)};")
            else:
                self.body.append(f"  assign {self.add_output(net)} = {self.use(net)};")
        for target, source in netlist.assigns:
            self.body.append(f"  assign {self.drive(target)} = {self.use(source)};")

        for instance in netlist.instances:
            if not instance.pins:
                continue
            cell = library.lookup(instance.cell)
            if cell is None:
                raise Unrunnable(f"{instance.cell} {instance.name} has no Liberty model")
            if not modelled(cell):
                self.cut(instance, cell)
            elif cell.state is not None:
                self.flop(instance, cell, free_pin, freed)
            else:
                self.gate(instance, cell)

        # Nets that nothing drives are left free, like the outputs of unmodelled cells.
        self.undriven = 0
        for net in dict.fromkeys(self.read):
            if net not in self.driven and not net.startswith("constant "):
                self.body.append(f"  assign {self.drive(net)} = {self.add_input('undriven:' + net)};")
                self.undriven += 1

    # outputs of cells without a function model become inputs
    def cut(self, instance, cell):
        for pin, nets in instance.pins.items():
            direction = cell.pins.get(pin)
            if direction is None:
                raise Unrunnable(f"{instance.cell} pin {pin} has no direction")
            if direction in ("output", "inout"):
                for net in nets:
                    if not net.startswith("constant "):
                        self.body.append(f"  assign {self.drive(net)} = {self.add_input('cut:' + net)};")
                        self.cuts += 1

    def gate(self, instance, cell):
        connections = []
        for pin in cell.inputs() + cell.outputs():
            nets = instance.pins.get(pin, [])
            if len(nets) > 1 or (not nets and pin in cell.inputs()):
                raise Unrunnable(f"{instance.cell} {instance.name} pin {pin} cannot be connected")
            if nets:
                net = self.use(nets[0]) if pin in cell.inputs() else self.drive(nets[0])
                connections.append(f".{pin}({net})")
        if set(instance.pins) - set(cell.pins):
            raise Unrunnable(f"{instance.cell} {instance.name} connects pins the Liberty model lacks")
        self.body.append(f"  {instance.cell} {emit_name(instance.name)}({', '.join(connections)});")

    # The next state is the flop's own Liberty function of the nets at its pins.
    def flop(self, instance, cell, free_pin, freed):
        state = cell.state
        variables = [name.strip() for name in state["variables"].split(",")]
        outputs = cell.outputs()
        if set(state) - {"variables", "clocked_on", "next_state", "power_down_function"}:
            raise Unrunnable(f"{instance.cell}: flop with {', '.join(sorted(set(state) - {'variables'}))}")
        if len(outputs) != 1 or cell.functions[outputs[0]].strip() != variables[0]:
            raise Unrunnable(f"{instance.cell}: the output is not the stored state {variables[0]}")
        output_nets = instance.pins.get(outputs[0], []) or ["state:" + instance.name]
        present = self.drive(output_nets[0])
        self.body.append(f"  assign {present} = {self.add_input('state:' + instance.name)};")
        signals = {variables[0]: present}
        if len(variables) > 1:
            signals[variables[1]] = f"(~{present})"
        for pin in cell.inputs():
            nets = instance.pins.get(pin)
            if not nets or len(nets) != 1:
                raise Unrunnable(f"{instance.cell} {instance.name} pin {pin} unconnected")
            signals[pin] = self.use(nets[0])
            if pin == free_pin and cell.is_scan_flop():
                free = self.add_input("free:" + instance.name)
                self.frees += 1
                if freed:
                    signals[pin] = free
        next_state = LibertyExpression(state.get("next_state", ""), signals).verilog
        self.body.append(f"  assign {self.add_output('next:' + instance.name)} = {next_state};")

    def drive(self, net):
        if net.startswith("constant "):
            raise Unrunnable(f"a cell output drives {net}")
        if net in self.driven:
            raise Unrunnable(f"net {net} has more than one driver")
        self.driven.add(net)
        return self.wire(net)

    def use(self, net):
        self.read.append(net)
        return self.wire(net)

    def wire(self, net):
        if net.startswith("constant "):
            return emit_name(net)
        name = emit_name(net)
        if self.wires.setdefault(name, net) != net:
            raise Unrunnable(f"nets {self.wires[name]} and {net} share one name")
        return name

    def add_input(self, name):
        self.inputs.append(name)
        return f"inputs[{len(self.inputs) - 1}]"

    def add_output(self, name):
        self.outputs.append(name)
        return f"outputs[{len(self.outputs) - 1}]"

    def verilog(self, module):
        lines = [f"module {module} (",
                 f"    input [{len(self.inputs) - 1}:0] inputs,",
                 f"    output [{len(self.outputs) - 1}:0] outputs",
                 ");"]
        lines += [f"  wire {name};" for name in self.wires]
        return "\n".join(lines + self.body + ["endmodule", ""])


def run_direct(arguments):
    started = time.time()
    library = CellLibrary(arguments.platform, arguments.liberty)
    netlist = Netlist(arguments.netlist)
    if netlist.ports.get(arguments.port) != "input":
        raise Unrunnable(f"{arguments.netlist}: no input port {arguments.port}")
    for tool in ("yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            raise Unrunnable(f"{tool} not found")
    output = Path(arguments.out)
    output.mkdir(parents=True, exist_ok=True)
    lines = []
    refuted = False
    for mode in arguments.modes.split(","):
        if mode not in ("func", "shift"):
            raise Unrunnable(f"unknown mode {mode}")
        step = time.time()
        copies = {"reference": MiterCopy(netlist, library, mode, False, arguments.port),
                  "freed": MiterCopy(netlist, library, mode, True, arguments.port)}
        reference = copies["reference"]
        if any(copy.inputs != reference.inputs or copy.outputs != reference.outputs for copy in copies.values()):
            raise Unrunnable("the two copies differ in their ports")
        gate_files = sorted({library.lookup(instance.cell).source for instance in netlist.instances
                             if instance.pins and modelled(library.lookup(instance.cell))
                             and library.lookup(instance.cell).state is None})

        # each copy as an AIG with the same inputs and outputs, then a combinational equivalence check
        jobs = []
        for name, copy in copies.items():
            source = output / f"{mode}_{name}.v"
            source.write_text(copy.verilog(f"scan_{name}"))
            script = [f"read_liberty -ignore_miss_func {Path(path).resolve()}" for path in gate_files]
            script += [f"read_verilog {source.resolve()}", f"hierarchy -top scan_{name}", "flatten", "aigmap",
                       f"write_aiger -map {(output / f'{mode}_{name}.map').resolve()} "
                       f"{(output / f'{mode}_{name}.aig').resolve()}"]
            (output / f"{mode}_{name}.ys").write_text("\n".join(script) + "\n")
            jobs.append((["yosys", "-q", "-l", str(output / f"{mode}_{name}_yosys.log"),
                          "-s", str(output / f"{mode}_{name}.ys")], output / f"{mode}_{name}_yosys.out"))
        (output / f"{mode}_outputs.txt").write_text("".join(f"{index} {name}\n"
                                                           for index, name in enumerate(reference.outputs)))
        run_tools(jobs, arguments.timeout)
        check_map(output / f"{mode}_reference.map", output / f"{mode}_freed.map")
        run_tool(["yosys-abc", "-c", f"cec {output / f'{mode}_reference.aig'} {output / f'{mode}_freed.aig'}"],
                 output / f"{mode}_cec.log", arguments.timeout)
        verdict, detail = cec_verdict(output / f"{mode}_cec.log", reference.outputs)
        ignored = "SI" if mode == "func" else "D"
        lines.append(f"{mode} ({arguments.port} = {0 if mode == 'func' else 1}): {len(reference.outputs)} next states "
                     f"and outputs against free {ignored} pins on {reference.frees} scan flops, "
                     f"{reference.cuts} outputs of cells without a function model and {reference.undriven} "
                     f"undriven nets left free: {verdict}{detail} ({time.time() - step:.0f} s)")
        if verdict == "FAIL":
            refuted = True
    lines.append(f"whole-netlist miter: {'FAIL' if refuted else 'pass'} ({time.time() - started:.1f} s)")
    return (REFUTED if refuted else 0), lines


def check_map(first, second):
    if first.read_text() != second.read_text():
        raise Unrunnable(f"{first} and {second} order their ports differently")


def cec_verdict(log, outputs):
    text = log.read_text()
    if "Networks are equivalent" in text:
        return "PASS", ""
    if "Networks are NOT EQUIVALENT" in text:
        failing = re.findall(r"Output po(\d+)", text)
        names = [outputs[int(index)] for index in failing if int(index) < len(outputs)]
        return "FAIL", (f", {names[0]} differs" if names else "")
    raise Unrunnable(f"no verdict from the equivalence check, see {log}")


def run_tool(command, log, timeout):
    run_tools([(command, log)], timeout)


# Jobs run side by side, each in its own share of the thread budget.
def run_tools(jobs, timeout):
    running = []
    for command, log in jobs:
        handle = open(log, "w")
        running.append((command, log, handle, subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT)))
    deadline = time.time() + timeout
    failures = []
    for command, log, handle, process in running:
        try:
            status = process.wait(timeout=max(1, deadline - time.time()))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            status = None
        handle.close()
        if status is None:
            failures.append(f"{command[0]} timed out after {timeout} s, see {log}")
        elif status != 0:
            failures.append(f"{command[0]} ended with status {status}, see {log}")
    if failures:
        raise Unrunnable("; ".join(failures))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=("walk", "cells", "direct"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty file read ahead of the platform's (repeatable)")
    parser.add_argument("--port", default="scan_en")
    parser.add_argument("--sram-cells", default="fakeregfile_128x64,fakeram_256x128",
                        help="macros whose clock pin may take a gate with a tied test pin")
    parser.add_argument("--lockup-prefix", default="scan_lockup_",
                        help="instance names of the lockup latches that the functional constraints except")
    parser.add_argument("--harness", default="tests/formal/scan_cell_select.sv")
    parser.add_argument("--out", default=".")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    # Yosys sizes its thread pool to the machine unless told, and counts its main thread apart.
    # The miter runs two of them at once.
    os.environ["YOSYS_MAX_THREADS"] = str(max(1, arguments.threads // 2 - 1))
    try:
        status, lines = {"walk": run_walk, "cells": run_cells, "direct": run_direct}[arguments.check](arguments)
    except Unrunnable as error:
        print(f"{arguments.check}: cannot run: {error}")
        print(f"{arguments.check}: FAIL")
        return UNRUN
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
