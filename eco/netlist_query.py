"""Read a routed DEF's cells and connections, and find nets by their logic function.

The layout's nets have generated names, so the ECO finds the nets it joins by
what they compute. Every flop output, macro output and input port is a random
source (as many vectors as bits of a Python integer), the combinational cells
are evaluated from their Liberty functions, and a net matches a query when its
value equals the wanted function, or its inverse, on every vector.
"""

import collections
import glob
import gzip
import os
import random
import re

VECTORS = 4096
MASK = (1 << VECTORS) - 1
SOURCES = ("SDFH", "DFFHQN", "DLL", "ICG", "fake")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Cells (name -> master, x, y in um, status) and nets (name -> [(cell, pin)])."""
    cells = {}
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS", "NETS", "SPECIALNETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    cells[unescape(match.group(1))] = (match.group(2), int(match.group(4)) / 1000,
                                                       int(match.group(5)) / 1000, match.group(3))
            elif section == "NETS":
                if line.lstrip().startswith("- "):
                    net = unescape(line.split()[1])
                    nets[net] = []
                if net is not None and not line.lstrip().startswith(("+ ROUTED", "NEW", "+ USE")):
                    for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                        if cell != "PIN" and not re.fullmatch(r"-?\d+|\*", cell):
                            nets[net].append((unescape(cell), pin))
                        elif cell == "PIN":
                            nets[net].append(("PIN", pin))
                if "+ ROUTED" in line or line.rstrip().endswith(";"):
                    net = None
    return cells, nets


def read_functions(platform_dir, corner="SS"):
    """Output pin functions of every combinational cell, from the Liberty files."""
    functions = {}
    for path in sorted(glob.glob(f"{platform_dir}/lib/NLDM/asap7sc7p5t_*_{corner}_nldm_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                block = body[pin.end():pin.end() + 3000]
                block = block[:block.find("timing")] if "timing" in block else block
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block)
                if direction and function and direction.group(1) == "output":
                    pins[pin.group(1)] = function.group(1)
            # sequential cells read internal state (IQ, IQN) and are sources here
            if pins and not any(re.search(r"\bI\w+", f) for f in pins.values()):
                functions[cell.group(1)] = pins
    if not functions:
        raise SystemExit(f"no Liberty functions under {platform_dir}/lib/NLDM")
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Z]\w*)\b", r'v["\1"]', expression)
    return eval("lambda v: " + expression)


class Design:
    def __init__(self, def_path, platform_dir):
        self.cells, self.nets = read_def(def_path)
        self.functions = read_functions(platform_dir)
        self.compiled = {}
        self.driver = {}
        self.pins = collections.defaultdict(dict)
        for net, members in self.nets.items():
            for cell, pin in members:
                if cell == "PIN":
                    continue
                self.pins[cell][pin] = net
                master = self.cells[cell][0]
                function = self.functions.get(master, {})
                if pin in function or (master.startswith(SOURCES) and pin in ("QN", "Q", "GCLK")) \
                        or (master.startswith("fake") and pin.startswith("rd_out")):
                    self.driver[net] = (cell, pin)
        self.loads = collections.defaultdict(list)
        for net, members in self.nets.items():
            for cell, pin in members:
                if cell != "PIN" and self.driver.get(net) != (cell, pin):
                    self.loads[net].append((cell, pin))

    def master(self, cell):
        return self.cells[cell][0]

    def flop(self, prefix):
        """The one flop whose name starts with the register's name."""
        found = [cell for cell in self.cells if cell.startswith(prefix + "$")]
        if len(found) != 1:
            raise SystemExit(f"register {prefix}: {len(found)} cells match")
        return found[0]

    def where(self, cell):
        return self.cells[cell][1], self.cells[cell][2]


class Simulation:
    """Random values on every source, combinational cells evaluated on demand."""

    def __init__(self, design, seed=1, fixed=None, state=None):
        self.design = design
        self.random = random.Random(seed)
        self.state = dict(state or {})
        self.fixed = fixed or {}
        self.values = {}

    def source(self, key):
        if key not in self.state:
            self.state[key] = self.random.getrandbits(VECTORS)
        return self.state[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        design = self.design
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.fixed:
                self.values[current] = self.fixed[current]
                stack.pop()
                continue
            driver = design.driver.get(current)
            if driver is None:
                self.values[current] = self.source("net:" + current)
                stack.pop()
                continue
            cell, pin = driver
            master = design.master(cell)
            function = design.functions.get(master, {})
            if pin not in function:
                state = self.source(cell)
                self.values[current] = (~state & MASK) if pin == "QN" else state
                stack.pop()
                continue
            inputs = {p: n for p, n in design.pins[cell].items() if p not in function}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in design.compiled:
                design.compiled[key] = compile_function(function[pin])
            self.values[current] = design.compiled[key]({p: self.values[n] for p, n in inputs.items()}) & MASK
            stack.pop()
        return self.values[net]

    def flop_value(self, cell):
        return self.source(cell)


def matches(simulation, nets, wanted):
    """Nets among those given whose value is the wanted one (+) or its inverse (-)."""
    found = {"+": [], "-": []}
    inverse = ~wanted & MASK
    for net in nets:
        value = simulation.value(net)
        if value == wanted:
            found["+"].append(net)
        elif value == inverse:
            found["-"].append(net)
    return found
