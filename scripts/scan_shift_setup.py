#!/usr/bin/env python3
"""Chains, cell models and test wrapper for the scan shift simulation of a gate netlist."""

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 32
CHAIN_LIMIT = 500
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            raise SystemExit(f"{path}: no module {top}")
        self.path = path
        self.ports = []
        self.master = {}
        self.pins = {}
        self.loads = defaultdict(list)
        body = match.group(1).partition(";")[2]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output", "inout"):
                declared = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
                width = 1 if declared.group(2) is None else abs(int(declared.group(3)) - int(declared.group(4))) + 1
                for name in declared.group(5).split(","):
                    self.ports.append((declared.group(1), name.strip(), width))
                continue
            if word in KEYWORDS:
                if word == "assign":
                    raise SystemExit(f"{path}: assign statements are not supported ({statement[:60]})")
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise SystemExit(f"{path}: cannot read '{statement[:80]}'")
            master, name, connections = instance.groups()
            name = name.lstrip("\\")
            self.master[name] = master
            self.pins[name] = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)", connections):
                if net:
                    net = net.lstrip("\\")
                    self.pins[name][pin] = net
                    self.loads[net].append((name, pin))

    def count(self, prefix):
        return sum(1 for master in self.master.values() if master.startswith(prefix))


# The chain passes a scan flop from SI to QN (inverting), a lockup latch from
# D to Q, and repair buffers or inverters from A to Y.
def step(netlist, instance, pin):
    master = netlist.master[instance]
    if master.startswith("SDF") and pin == "SI":
        return "flop", "QN", 1
    if master.startswith("DLL") and pin == "D":
        return "latch", "Q", 0
    if re.match(r"(BUF|HB)", master) and pin == "A":
        return "buffer", "Y", 0
    if re.match(r"(INV|CKINV)", master) and pin == "A":
        return "buffer", "Y", 1
    return None


# Elements of the chain that a net reaches, through buffers that may also feed
# functional logic. Returns (instance, kind, output pin, inversions), where the
# inversions count the buffers on the way and the element itself.
def successors(netlist, net, end, depth=0):
    found = []
    if net == end:
        found.append((None, "end", None, 0))
    if depth > 12:
        return found
    for instance, pin in netlist.loads.get(net, []):
        taken = step(netlist, instance, pin)
        if taken is None:
            continue
        kind, output, inverts = taken
        if kind == "buffer":
            after = netlist.pins[instance].get(output)
            for reached in successors(netlist, after, end, depth + 1):
                found.append(reached[:3] + (reached[3] + inverts,))
        else:
            found.append((instance, kind, output, inverts))
    return found


def trace(netlist, chain):
    net = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    visited = set()
    while True:
        reached = successors(netlist, net, end)
        if len(reached) != 1:
            where = flops[-1] if flops else net
            names = ", ".join(item[0] or "scan_out" for item in reached) or "nothing"
            raise SystemExit(f"{netlist.path}: chain {chain} after {where} reaches {names}")
        instance, kind, output, inverts = reached[0]
        inversions += inverts
        if kind == "end":
            return flops, inversions % 2
        if instance in visited:
            raise SystemExit(f"{netlist.path}: chain {chain} loops at {instance}")
        visited.add(instance)
        if kind == "flop":
            flops.append(instance)
        net = netlist.pins[instance].get(output)


def icg_model(master):
    return f"""module {master} (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);

    logic enable_q;

    always_latch begin
        if (!CLK) begin
            enable_q = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_q;

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="gate netlist under test")
    parser.add_argument("--stitched", required=True, help="netlist written by the scan stitch")
    parser.add_argument("--chains", required=True, help="SystemVerilog include with the expected chains")
    parser.add_argument("--cells", required=True, help="models of the clock gates and physical cells")
    parser.add_argument("--wrapper", required=True, help="test wrapper around the netlist")
    parser.add_argument("--top", default="link_tracker", help="top module of both netlists")
    args = parser.parse_args()

    # Expected chains
    # They are traced in the netlist that the scan stitch wrote, so that a chain
    # broken later (by repair, the clock tree, routing or an ECO) shows up as a
    # mismatch in the netlist under test.
    stitched = Netlist(args.stitched, args.top)
    lengths = []
    inverts = []
    members = set()
    for chain in range(CHAINS):
        flops, parity = trace(stitched, chain)
        overlap = members.intersection(flops)
        if overlap:
            raise SystemExit(f"chain {chain} shares {len(overlap)} flops with another chain")
        members.update(flops)
        lengths.append(len(flops))
        inverts.append(parity)
    total = sum(lengths)
    if total != stitched.count("SDF"):
        raise SystemExit(f"the chains hold {total} of the {stitched.count('SDF')} scan flops of {args.stitched}")
    if max(lengths) > CHAIN_LIMIT:
        raise SystemExit(f"a chain holds {max(lengths)} flops, over {CHAIN_LIMIT}")

    # Netlist under test
    netlist = Netlist(args.netlist, args.top)
    if netlist.count("SDF") != total:
        raise SystemExit(f"{args.netlist} has {netlist.count('SDF')} scan flops, the stitched netlist {total}")

    with open(args.chains, "w") as out:
        out.write(f"localparam int CHAINS = {CHAINS};\n")
        out.write(f"localparam int MAX_LENGTH = {max(lengths)};\n")
        out.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        out.write("localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(map(str, inverts)) + "};\n")

    # Clock gate models, which the Liberty reader leaves out, and empty
    # physical cells
    with open(args.cells, "w") as out:
        empty = set()
        for instance, master in netlist.master.items():
            if not netlist.pins[instance]:
                empty.add(master)
        for master in sorted(empty):
            out.write(f"module {master};\nendmodule\n\n")
        for master in sorted({m for m in netlist.master.values() if m.startswith("ICG")}):
            out.write(icg_model(master) + "\n")

    # Wrapper in shift mode, every other input low
    connections = []
    for direction, name, width in netlist.ports:
        if name in ("scan_clk", "scan_in", "scan_out"):
            connections.append(f"        .{name}({name})")
        elif name in ("scan_mode", "scan_en"):
            connections.append(f"        .{name}(1'b1)")
        elif direction == "input":
            connections.append(f"        .{name}({width}'d0)")
        else:
            connections.append(f"        .{name}()")
    with open(args.wrapper, "w") as out:
        out.write(
            "module scan_shift_dut (\n"
            "    input  logic scan_clk,\n"
            f"    input  logic [{CHAINS - 1}:0] scan_in,\n"
            f"    output logic [{CHAINS - 1}:0] scan_out\n"
            ");\n\n"
            f"    {args.top} u_dut (\n" + ",\n".join(connections) + "\n    );\n\nendmodule\n"
        )

    print(f"{CHAINS} chains, {total} scan flops, {min(lengths)} to {max(lengths)} a chain")


if __name__ == "__main__":
    sys.exit(main())
