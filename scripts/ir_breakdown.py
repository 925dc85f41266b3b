#!/usr/bin/env python3
"""Static IR drop of the supply grid split by metal layer and via level, a diagnosis aid beside the sign-off IR check."""

import argparse
import csv
import os
import re
import subprocess
import sys
import time
import tomllib

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "4")
os.environ.setdefault("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")

import numpy as np
import scipy.sparse as sparse
import scipy.sparse.csgraph as csgraph
import scipy.sparse.linalg as linalg

HERE = os.path.dirname(os.path.abspath(__file__))
NODE = re.compile(r"^(Node|ITermNode|BPinNode)_(\w+?)_(-?\d+)_(-?\d+)$")
QUOTED = re.compile(r'"((?:[^"\\]|\\.)*)"')
BOX = re.compile(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]')
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
WORST_NODE_LIMIT = 0.2e-3


# Sign-off set-up

def tcl_words(text):
    return [re.sub(r"\\(.)", r"\1", word) for word in QUOTED.findall(text)]


def read_setup(path):
    setup = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("set ::so::"):
                continue
            key, _, value = line[len("set ::so::"):].partition(" ")
            if key == "watts":
                words = tcl_words(value)
                setup["watts"] = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
            elif key == "ohms":
                setup["ohms"] = tcl_words(value)
            elif key == "sources":
                setup["sources"] = [(m[0], *(int(v) for v in m[1:])) for m in BOX.findall(value)]
            elif key in ("net", "volts", "odb"):
                setup[key] = tcl_words(value)[0]
    missing = {"watts", "ohms", "sources", "net", "volts", "odb"} - set(setup)
    if missing:
        raise SystemExit("%s: no %s in the set-up" % (path, ", ".join(sorted(missing))))
    setup["volts"] = float(setup["volts"])
    return setup


def read_source_points(path, net, half_nm):
    with open(path, "rb") as handle:
        points = tomllib.load(handle)["power"]["sources"][net]
    return [(layer, round(x * 1000) - half_nm, round(y * 1000) - half_nm,
             round(x * 1000) + half_nm, round(y * 1000) + half_nm) for layer, x, y in points]


# Network from the database

def export_network(odb, net, setup, work, threads):
    work = os.path.abspath(work)
    spice = os.path.join(work, net + ".sp")
    pins = os.path.join(work, net + ".pins")
    log = os.path.join(work, net + ".export.log")
    for stale in (spice, pins):
        if os.path.exists(stale):
            os.remove(stale)
    env = dict(os.environ, IR_DB=os.path.abspath(odb), IR_NET=net, IR_VOLTS=str(setup["volts"]),
               IR_OHMS=" ".join(setup["ohms"]), IR_PINS=pins, IR_SPICE=spice)
    command = ["openroad", "-no_splash", "-no_init", "-threads", str(threads), "-exit",
               os.path.join(HERE, "ir_breakdown.tcl")]
    with open(log, "w") as out:
        status = subprocess.run(command, env=env, stdout=out, stderr=subprocess.STDOUT, cwd=work).returncode
    if status != 0 or not os.path.exists(spice) or not os.path.exists(pins):
        raise SystemExit("network export of %s failed (exit %d), see %s" % (net, status, log))
    return spice, pins


def read_spice(path):
    index = {}
    names = []
    first, second, ohms = [], [], []

    def node(name):
        if name not in index:
            index[name] = len(names)
            names.append(name)
        return index[name]

    with open(path) as handle:
        for line in handle:
            if line.startswith("R"):
                fields = line.split()
                if len(fields) != 4 or not fields[3].startswith("R="):
                    raise SystemExit("%s: cannot read %r" % (path, line.strip()))
                first.append(node(fields[1]))
                second.append(node(fields[2]))
                ohms.append(float(fields[3][2:]))
    if not ohms:
        raise SystemExit("%s: no resistors" % path)

    kinds, layers, xs, ys = [], [], [], []
    for name in names:
        match = NODE.match(name)
        if not match:
            raise SystemExit("%s: cannot read node name %s" % (path, name))
        kinds.append(match.group(1))
        layers.append(match.group(2))
        xs.append(int(match.group(3)))
        ys.append(int(match.group(4)))
    return {
        "names": names, "kind": kinds, "layer": layers,
        "x": np.array(xs), "y": np.array(ys),
        "a": np.array(first), "b": np.array(second), "ohms": np.array(ohms),
    }


def read_pins(path):
    die = None
    pins = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("die "):
                die = [int(v) for v in line.split()[1:]]
                continue
            fields = tcl_list(line.strip())
            pins.append({"name": fields[1], "kind": fields[2], "master": fields[3],
                         "x": int(fields[4]), "y": int(fields[5]),
                         "box": [int(v) for v in fields[6:10]]})
    if die is None:
        raise SystemExit("%s: no die area" % path)
    return die, pins


def tcl_list(text):
    words = []
    for match in re.finditer(r"\{([^}]*)\}|(\S+)", text):
        words.append(match.group(1) if match.group(1) is not None else match.group(2))
    return words


# Sources, sinks and solve

def attach(network, pins, setup):
    spots = {}
    for number, kind in enumerate(network["kind"]):
        if kind == "ITermNode":
            spots[(network["x"][number], network["y"][number])] = number

    per_instance = {}
    for pin in pins:
        per_instance[pin["name"]] = per_instance.get(pin["name"], 0) + 1

    current = np.zeros(len(network["names"]))
    matched_watts = 0.0
    unplaced = 0
    for pin in pins:
        node = None
        for dx, dy in ((0, 0), (1, 0), (0, 1), (1, 1), (-1, 0), (0, -1), (-1, -1)):
            node = spots.get((pin["x"] + dx, pin["y"] + dy))
            if node is not None:
                break
        pin["node"] = node
        if node is None:
            unplaced += 1
            continue
        watts = setup["watts"].get(pin["name"], 0.0) / per_instance[pin["name"]]
        matched_watts += watts
        current[node] += watts / setup["volts"]

    return current, {
        "watts": sum(setup["watts"].values()), "matched": matched_watts,
        "instances": len(per_instance), "known": sum(1 for name in per_instance if name in setup["watts"]),
        "no_node": unplaced,
    }


def source_nodes(network, boxes):
    found = np.zeros(len(network["names"]), dtype=bool)
    layers = np.array(network["layer"])
    plain = np.array([kind == "Node" for kind in network["kind"]])
    for layer, x0, y0, x1, y1 in boxes:
        found |= plain & (layers == layer) & (network["x"] >= x0) & (network["x"] <= x1) \
            & (network["y"] >= y0) & (network["y"] <= y1)
    return found


def solve(network, current, sources):
    count = len(network["names"])
    conductance = 1.0 / np.maximum(network["ohms"], 1e-9)
    a, b = network["a"], network["b"]
    graph = sparse.coo_matrix((conductance, (a, b)), shape=(count, count)).tocsr()
    graph = graph + graph.T

    # Islands without a source have no defined voltage, so they are left out.
    _, labels = csgraph.connected_components(graph, directed=False)
    fed = np.zeros(labels.max() + 1, dtype=bool)
    fed[labels[sources]] = True
    live = fed[labels]
    free = live & ~sources

    laplacian = sparse.diags(np.asarray(graph.sum(axis=1)).ravel()) - graph
    order = np.flatnonzero(free)
    system = laplacian[order][:, order].tocsc()
    drop = np.full(count, np.nan)
    drop[sources] = 0.0
    drop[order] = linalg.spsolve(system, current[order], permc_spec="MMD_AT_PLUS_A")
    return drop, graph, {"islands": int((~live).sum()), "island_current": float(current[~live].sum())}


# Checks against the sign-off run

def compare(network, drop, setup, csv_path, ground):
    spots = {}
    for number, kind in enumerate(network["kind"]):
        if kind == "ITermNode":
            spots[(network["x"][number], network["y"][number])] = number
    worst_diff = 0.0
    missing = 0
    rows = 0
    reference_worst = None
    with open(csv_path) as handle:
        for row in csv.DictReader(handle):
            rows += 1
            key = (round(float(row["X location"]) * 1000), round(float(row["Y location"]) * 1000))
            volts = float(row["Voltage"])
            node = spots.get(key)
            if node is None or np.isnan(drop[node]):
                missing += 1
                continue
            ours = drop[node] if ground else setup["volts"] - drop[node]
            worst_diff = max(worst_diff, abs(ours - volts))
            reference_drop = volts if ground else setup["volts"] - volts
            if reference_worst is None or reference_drop > reference_worst[0]:
                reference_worst = (reference_drop, row["Instance"].replace("\\", ""), node, ours)
    if rows == 0 or reference_worst is None:
        raise SystemExit("%s: no terminal voltages" % csv_path)
    return {"rows": rows, "missing": missing, "max_diff": worst_diff, "worst": reference_worst}


# Path from the pin back to the bump

def feeding_path(graph, drop, start):
    path = [start]
    seen = {start}
    node = start
    while drop[node] > 0.0:
        begin, end = graph.indptr[node], graph.indptr[node + 1]
        neighbours = graph.indices[begin:end]
        inflow = (drop[node] - drop[neighbours]) * graph.data[begin:end]
        inflow[np.isnan(inflow)] = -np.inf
        # Across the 1 mOhm pin ties the solver's rounding can leave a node a
        # hair below its neighbours, so the walk may also step sideways, but
        # never back onto its own trail.
        for step, neighbour in enumerate(neighbours):
            if neighbour in seen:
                inflow[step] = -np.inf
        best = int(np.argmax(inflow))
        if not np.isfinite(inflow[best]):
            raise SystemExit("the walk to the bump is stuck at node %d" % node)
        node = int(neighbours[best])
        seen.add(node)
        path.append(node)
    return path[::-1]


def level(network, node):
    layer = network["layer"][node]
    if network["kind"][node] != "Node":
        return "pin"
    return layer


def edge_class(network, first, second):
    upper, lower = level(network, first), level(network, second)
    if "pin" in (upper, lower):
        return "pin tie"
    if upper == lower:
        return upper
    low, high = sorted((upper, lower), key=lambda name: int(name[1:]))
    return "V%s %s-%s" % (low[1:], low, high)


def class_order(name):
    if name == "pin tie":
        return (0, 0)
    if name.startswith("V"):
        return (-int(name[1:].split()[0]) - 0.5, 0)
    return (-int(name[1:]), 0)


def breakdown(network, drop, volts, path, ground):
    segments = []
    for first, second in zip(path, path[1:]):
        name = edge_class(network, first, second)
        step = drop[second] - drop[first]
        length = 0 if name == "pin tie" else abs(int(network["x"][second]) - int(network["x"][first])) \
            + abs(int(network["y"][second]) - int(network["y"][first]))
        if segments and segments[-1]["class"] == name:
            segments[-1]["drop"] += step
            segments[-1]["length"] += length
            segments[-1]["end"] = second
        else:
            segments.append({"class": name, "drop": step, "length": length, "start": first, "end": second})
    for segment in segments:
        segment["volts_in"] = drop[segment["start"]] if ground else volts - drop[segment["start"]]
        segment["volts_out"] = drop[segment["end"]] if ground else volts - drop[segment["end"]]
    totals = {}
    for segment in segments:
        totals[segment["class"]] = totals.get(segment["class"], 0.0) + segment["drop"]
    return segments, totals


def dissipation_by_class(network, drop, current):
    a, b, ohms = network["a"], network["b"], network["ohms"]
    flow = (drop[a] - drop[b]) / np.maximum(ohms, 1e-9)
    power = np.nan_to_num(flow * flow * ohms)
    totals = {}
    labels = {}
    for first, second, watts in zip(a, b, power):
        key = (network["layer"][first] if network["kind"][first] == "Node" else "pin",
               network["layer"][second] if network["kind"][second] == "Node" else "pin")
        if key not in labels:
            labels[key] = edge_class(network, first, second)
        totals[labels[key]] = totals.get(labels[key], 0.0) + watts
    supplied = float(np.nansum(current))
    return {name: watts / supplied for name, watts in totals.items()}


# Picking the two pins

def logic_pin(pins, drop, die, clearance_nm, chosen):
    macros = [pin["box"] for pin in pins if pin["kind"] == "macro"]
    width, height = die[2] - die[0], die[3] - die[1]
    window = (die[0] + width / 4, die[1] + height / 4, die[2] - width / 4, die[3] - height / 4)
    best = None
    for pin in pins:
        if pin["kind"] != "cell" or pin.get("node") is None or np.isnan(drop[pin["node"]]):
            continue
        if PHYSICAL_ONLY.match(pin["master"]):
            continue
        if chosen:
            if pin["name"] == chosen:
                return pin
            continue
        if not (window[0] <= pin["x"] <= window[2] and window[1] <= pin["y"] <= window[3]):
            continue
        if any(box[0] - clearance_nm <= pin["x"] <= box[2] + clearance_nm
               and box[1] - clearance_nm <= pin["y"] <= box[3] + clearance_nm for box in macros):
            continue
        if best is None or drop[pin["node"]] > drop[best["node"]]:
            best = pin
    if chosen:
        raise SystemExit("no placed standard cell %s on the net" % chosen)
    return best


# Report

def microns(value):
    return "%.3f" % (value / 1000.0)


def print_path(title, network, pin, segments, volts, ground):
    print("  %s: %s at (%s, %s)" % (title, pin["name"], microns(pin["x"]), microns(pin["y"])))
    source = segments[0]["start"]
    print("    fed from the bump node at (%s, %s) on %s" % (
        microns(network["x"][source]), microns(network["y"][source]), network["layer"][source]))
    print("    %-12s %10s %10s %9s %9s" % ("step", "V in", "V out", "drop mV", "length um"))
    for segment in segments:
        print("    %-12s %10.5f %10.5f %9.3f %9.2f" % (
            segment["class"], segment["volts_in"], segment["volts_out"],
            segment["drop"] * 1000, segment["length"] / 1000.0))
    total = sum(segment["drop"] for segment in segments)
    print("    %-12s %10s %10s %9.3f  (%.2f%% of %.2f V)" % ("total", "", "", total * 1000,
                                                             100 * total / volts, volts))


def table_rows(columns):
    names = set()
    for column in columns:
        names |= set(column["totals"])
    return sorted(names, key=class_order)


def markdown(results, odb, matched_lines):
    lines = ["# Static IR drop by layer", ""]
    lines.append("The static drop of `%s` is split by metal layer and via level along the path that carries "
                 "the most current from the bump to the pin. This is a diagnosis aid, and the sign-off IR check "
                 "stays the reference." % odb)
    lines.append("")
    for net, result in results.items():
        columns = result["columns"]
        lines.append("## %s" % net)
        lines.append("")
        for column in columns:
            lines.append("- %s: `%s` at (%s, %s) um, drop %.2f mV (%.2f%%)" % (
                column["title"], column["pin"]["name"], microns(column["pin"]["x"]), microns(column["pin"]["y"]),
                column["total"] * 1000, 100 * column["total"] / result["volts"]))
        lines.append("- %s" % matched_lines[net])
        if "check" in result:
            check = result["check"]
            lines.append("- Against the sign-off run: worst pin %.3f mV apart, at most %.3f mV over %d terminals"
                         % (check["worst_diff"] * 1000, check["max_diff"] * 1000, check["rows"] - check["missing"]))
        lines.append("")
        header = "| Level | " + " | ".join("%s mV | %%" % column["short"] for column in columns) + " | Mean over all pins mV |"
        lines.append(header)
        lines.append("|" + "---|" * (2 * len(columns) + 2))
        names = sorted(set(table_rows(columns)) | set(result["mean"]), key=class_order)
        for name in names:
            cells = []
            for column in columns:
                value = column["totals"].get(name, 0.0)
                cells.append("%.2f | %.0f" % (value * 1000, 100 * value / column["total"]))
            lines.append("| %s | %s | %.2f |" % (name, " | ".join(cells), result["mean"].get(name, 0.0) * 1000))
        lines.append("| total | %s | %.2f |" % (
            " | ".join("%.2f | 100" % (column["total"] * 1000) for column in columns),
            sum(result["mean"].values()) * 1000))
        lines.append("")
    lines.append("The mean column is the power lost in each level divided by the net's total current, "
                 "which adds up to the current-weighted mean drop over every pin. The M1 and M2 rails are "
                 "joined at every placement site, so along one path their split is arbitrary and they are "
                 "best read as one.")
    lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", default="build/signoff/full3/ir",
                        help="sign-off IR folder with NET.tcl (and NET.voltage.csv for the check)")
    parser.add_argument("--odb", help="database (.odb) or stage DEF (.def) to analyse (default: the sign-off run's)")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--sources", help="TOML of bump points (signoff/power_sources.toml) instead of the set-up's")
    parser.add_argument("--logic-inst", help="standard cell for the logic path (default: worst in the centre)")
    parser.add_argument("--clearance", type=float, default=10.0, help="um kept between the logic pin and a macro")
    parser.add_argument("--work", default="build/irdiag/work")
    parser.add_argument("--table", help="markdown file for the per-level table")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    results = {}
    matched_lines = {}
    failed = []
    for net in args.nets:
        started = time.time()
        setup = read_setup(os.path.join(args.setup, net + ".tcl"))
        odb = args.odb or setup["odb"]
        own_run = os.path.realpath(odb) == os.path.realpath(setup["odb"])
        ground = net == "VSS" or net.startswith("VSS")
        boxes = setup["sources"]
        if args.sources:
            half = (boxes[0][3] - boxes[0][1]) // 2
            boxes = read_source_points(args.sources, net, half)

        spice, pin_file = export_network(odb, net, setup, args.work, args.threads)
        network = read_spice(spice)
        die, pins = read_pins(pin_file)
        current, power = attach(network, pins, setup)
        sources = source_nodes(network, boxes)
        if not sources.any():
            raise SystemExit("%s: no M9 node inside any source box" % net)
        drop, graph, islands = solve(network, current, sources)

        print("%s: %d nodes, %d resistors, %d source nodes in %d boxes, solved in %.0f s" % (
            net, len(network["names"]), len(network["ohms"]), int(sources.sum()), len(boxes), time.time() - started))
        matched_lines[net] = ("Power matched by instance name: %.2f of %.2f mW (%d of %d instances with a %s pin)"
                              % (power["matched"] * 1000, power["watts"] * 1000, power["known"],
                                 power["instances"], net))
        print("  " + matched_lines[net])
        if power["no_node"]:
            print("  %d placed pins have no node in the network and draw nothing" % power["no_node"])
        if islands["islands"]:
            print("  %d nodes lie on islands without a source (%.3g A left out)" % (
                islands["islands"], islands["island_current"]))

        result = {"volts": setup["volts"], "columns": []}
        sinks = [pin for pin in pins if pin.get("node") is not None and not np.isnan(drop[pin["node"]])]
        worst = max(sinks, key=lambda pin: drop[pin["node"]])
        worst_drop = drop[worst["node"]]
        print("  worst pin %s at (%s, %s): %.5f V, drop %.2f mV (%.2f%%)" % (
            worst["name"], microns(worst["x"]), microns(worst["y"]),
            worst_drop if ground else setup["volts"] - worst_drop, worst_drop * 1000,
            100 * worst_drop / setup["volts"]))

        if own_run:
            check = compare(network, drop, setup, os.path.join(args.setup, net + ".voltage.csv"), ground)
            reference_drop, reference_name, reference_node, ours = check["worst"]
            ours_drop = ours if ground else setup["volts"] - ours
            check["worst_diff"] = abs(ours_drop - reference_drop)
            print("  sign-off run: worst pin %s, drop %.3f mV, here %.3f mV at that pin (%.3f mV apart)" % (
                reference_name, reference_drop * 1000, ours_drop * 1000, check["worst_diff"] * 1000))
            print("  sign-off run: %d terminals, %d without a node here, largest difference %.3f mV" % (
                check["rows"], check["missing"], check["max_diff"] * 1000))
            result["check"] = check
            if check["worst_diff"] > WORST_NODE_LIMIT or check["missing"]:
                failed.append(net)
                print("  MISMATCH with the sign-off run")

        logic = logic_pin(pins, drop, die, args.clearance * 1000, args.logic_inst)
        picks = [("Worst pin", "worst", worst)]
        if logic is None:
            print("  no placed standard cell in the central logic window, so no logic path")
        else:
            picks.append(("Logic", "logic", logic))
        for title, short, pin in picks:
            path = feeding_path(graph, drop, pin["node"])
            segments, totals = breakdown(network, drop, setup["volts"], path, ground)
            print_path(title, network, pin, segments, setup["volts"], ground)
            result["columns"].append({"title": title, "short": short, "pin": pin,
                                      "totals": totals, "total": drop[pin["node"]]})

        result["mean"] = dissipation_by_class(network, drop, current)
        columns = result["columns"]
        print("  drop per level, mV (mean: power lost in the level over the total current)")
        print("    %-12s" % "level" + "".join(" %9s" % column["short"] for column in columns) + " %9s" % "mean")
        for name in sorted(set(table_rows(columns)) | set(result["mean"]), key=class_order):
            print("    %-12s" % name + "".join(" %9.3f" % (column["totals"].get(name, 0.0) * 1000)
                                           for column in columns) + " %9.3f" % (result["mean"].get(name, 0.0) * 1000))
        results[net] = result

    if args.table:
        with open(args.table, "w") as out:
            out.write(markdown(results, args.odb or setup["odb"], matched_lines))
    if failed:
        print("solved network differs from the sign-off run for %s" % " ".join(failed))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
