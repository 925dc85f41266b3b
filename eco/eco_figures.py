#!/usr/bin/env python3
"""Figures of the release 1.4 metal-only ECO against release 1.3, from one make signoff build."""
import argparse
import json
import re
import sys
from pathlib import Path

SIGNOFF_FIGURES = [
    ("setup_slack_func_SS_ns", "setup slack, functional, SS", "ns", 1000, "ps"),
    ("setup_slack_ns", "setup slack, worst of all scenes", "ns", 1000, "ps"),
    ("hold_slack_ns", "hold slack, worst of all scenes", "ns", 1000, "ps"),
    ("hold_slack_func_FF_ns", "hold slack, functional, FF", "ns", 1000, "ps"),
    ("hold_slack_shift_FF_ns", "hold slack, shift, FF", "ns", 1000, "ps"),
    ("power_mw", "workload power", "mW", 1, "mW"),
    ("macro_power_mw", "macro power, with the fixed 20 mW", "mW", 1, "mW"),
    ("sequential_power_mw", "sequential power", "mW", 1, "mW"),
    ("clock_power_mw", "clock power", "mW", 1, "mW"),
    ("combinational_power_mw", "combinational power", "mW", 1, "mW"),
    ("leakage_power_mw", "leakage power", "mW", 1, "mW"),
    ("cell_area_um2", "standard-cell area", "um2", 1, "um2"),
    ("utilisation_pct", "core utilization", "%", 1, "%"),
    ("placed_cells", "placed standard cells", "", 1, ""),
    ("synth_cells", "cells of the synthesized netlist", "", 1, ""),
    ("registers", "registers", "", 1, ""),
    ("wire_length_um", "wire length", "um", 1, "um"),
    ("vias", "vias", "", 1, ""),
    ("ir_drop_pct", "static IR drop, worst rail", "%", 1, "%"),
    ("clock_arrival_rx4_clk_func_SS_ns", "rx4 clock arrival, SS", "ns", 1000, "ps"),
    ("clock_arrival_rx7_clk_func_SS_ns", "rx7 clock arrival, SS", "ns", 1000, "ps"),
    ("clock_arrival_core_clk_func_SS_ns", "core clock arrival, SS", "ns", 1000, "ps"),
    ("bench_request_interval_cycles", "request interval (cycles)", "", 1, ""),
    ("bench_completion_interval_cycles", "completion interval (cycles)", "", 1, ""),
    ("bench_completion_latency_cycles", "completion latency (cycles)", "", 1, ""),
    ("mutants_percent", "mutants caught", "%", 1, "%"),
    ("control_mutants_percent", "control mutants caught", "%", 1, "%"),
    ("lines_percent", "line coverage", "%", 1, "%"),
    ("branches_percent", "branch coverage", "%", 1, "%"),
]
FROZEN_FIGURES = ["cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"]


def fail(message):
    print(f"eco_figures: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    if not path.exists():
        fail(f"{path} is missing")
    return path.read_text()


def report(path):
    data = json.loads(read(path))
    if data.get("verdict") is None:
        fail(f"{path} has no verdict")
    return data


def figure(data, name, path):
    if name not in data["figures"]:
        fail(f"{path} has no figure {name}")
    value = data["figures"][name]
    return value["value"] if isinstance(value, dict) else value


def seconds(path):
    match = re.search(r": (\d+) s$", read(path).strip())
    if not match:
        fail(f"{path} holds no run time")
    return int(match.group(1))


def fix_counts(path):
    match = re.search(r"^(\d+) spare cells, (\d+) pins of existing cells moved, (\d+) nets touched$", read(path), re.M)
    if not match:
        fail(f"{path} holds no count of the fix")
    return {"spare_cells": int(match.group(1)), "pins_moved": int(match.group(2)), "nets_touched": int(match.group(3))}


def fix_paths(path, count):
    """Endpoints and slacks of the end-format table of the fix's timing report."""
    text = read(path)
    if "FIX TIMING done" not in text:
        fail(f"{path} did not finish")
    rows = []
    for line in text.splitlines():
        match = re.match(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)", line)
        if match:
            rows.append({"end": match.group(1), "slack_ps": float(match.group(4))})
    if not rows:
        fail(f"{path} lists no path")
    return rows[:count]


def changed_layers(path):
    text = read(path)
    if "GDS LAYER COMPARE PASS" not in text:
        fail(f"{path} holds no passing layer compare")
    return [{"number": m.group(1), "layer": m.group(2), "shapes": int(m.group(3)), "area_um2": float(m.group(4))}
            for m in re.finditer(r"^layer (\S+) (\S+) .*?: (\d+) shapes, ([\d.]+) um2 differ", text, re.M)]


def clock_latest(path):
    latest = {}
    for line in read(path).splitlines():
        match = re.match(r"^(\w+_clk)\s+\d+\s+\d+\s+\d+\s+\d+\s+(\d+\.\d)\s+(\d+\.\d)\s+(\d+\.\d)\s+(\d+)\s+\d+\s+pass", line)
        if match:
            latest[match.group(1)] = {"earliest_ps": float(match.group(2)), "latest_ps": float(match.group(3)),
                                      "skew_ps": float(match.group(4)), "limit_ps": float(match.group(5))}
    if not latest:
        fail(f"{path} has no clock rows")
    return latest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()
    build = Path(args.build)

    base_path = build / "signoff/link_tracker/report.json"
    eco_path = build / "signoff/link_tracker_eco/report.json"
    base = report(base_path)
    eco = report(eco_path)
    clocks = clock_latest(build / "eco/reports/clock_tree_SS_func.rpt")
    rx = {name: entry for name, entry in clocks.items() if name.startswith("rx")}
    tightest = min(rx, key=lambda name: rx[name]["limit_ps"] - rx[name]["latest_ps"])

    figures = {
        "verdicts": {"release 1.3": base["verdict"], "release 1.4": eco["verdict"]},
        "eco": {name: figure(eco, name, eco_path) for name in FROZEN_FIGURES},
        "fix": fix_counts(build / "eco/layout/fix.log"),
        "run_time_s": {"release 1.3 rebuild": seconds(build / "rebuild_time.txt"),
                       "release 1.4 ECO": seconds(build / "eco_time.txt")},
        "fix_setup_paths": fix_paths(build / "eco/reports/fix_timing_SS.rpt", 6),
        "fix_hold_paths": fix_paths(build / "eco/reports/fix_timing_FF.rpt", 6),
        "masks_changed": changed_layers(build / "eco_check/gds_compare.rpt"),
        "signoff": {name: {"release 1.3": figure(base, name, base_path), "release 1.4": figure(eco, name, eco_path)}
                    for name, *_ in SIGNOFF_FIGURES},
        "clocks": clocks,
        "rx_margin": {"clock": tightest, "margin_ps": round(rx[tightest]["limit_ps"] - rx[tightest]["latest_ps"], 1)},
    }
    Path(args.out).write_text(json.dumps(figures, indent=1) + "\n")

    lines = [".. Generated by eco/eco_figures.py from one make signoff build.", ""]
    lines += [".. list-table:: The ECO", "   :header-rows: 1", "", "   * - Figure", "     - Value"]
    rows = [("spare cells used", figures["fix"]["spare_cells"]),
            ("pins of existing cells moved", figures["fix"]["pins_moved"]),
            ("nets that the fix names", figures["fix"]["nets_touched"])]
    rows += [(name.replace("_", " "), figures["eco"][name]) for name in FROZEN_FIGURES]
    rows += [("layers changed", ", ".join(entry["layer"] for entry in figures["masks_changed"])),
             ("run time of the release 1.3 rebuild, synthesis to GDS (s)", figures["run_time_s"]["release 1.3 rebuild"]),
             ("run time of the ECO, synthesis of the patch and layout (s)", figures["run_time_s"]["release 1.4 ECO"])]
    for name, value in rows:
        lines += [f"   * - {name}", f"     - {value}"]
    lines += ["", ".. list-table:: Sign-off figures", "   :header-rows: 1", "",
              "   * - Figure", "     - Release 1.3", "     - Release 1.4"]
    for name, label, _, scale, unit in SIGNOFF_FIGURES:
        before = figures["signoff"][name]["release 1.3"] * scale
        after = figures["signoff"][name]["release 1.4"] * scale
        digits = 0 if float(before).is_integer() and float(after).is_integer() else 2
        lines += [f"   * - {label}{' (' + unit + ')' if unit else ''}", f"     - {before:.{digits}f}",
                  f"     - {after:.{digits}f}"]
    for kind, corner in (("setup", "SS"), ("hold", "FF")):
        lines += ["", f".. list-table:: Worst {kind} paths through the fix's cells, {corner}, functional mode",
                  "   :header-rows: 1", "", "   * - End", "     - Slack (ps)"]
        for entry in figures[f"fix_{kind}_paths"]:
            lines += [f"   * - {entry['end']}", f"     - {entry['slack_ps']:.1f}"]
    lines += ["", ".. list-table:: Layers that differ from release 1.3", "   :header-rows: 1", "",
              "   * - Layer", "     - GDS number", "     - Shapes", "     - Area (um2)"]
    for entry in figures["masks_changed"]:
        lines += [f"   * - {entry['layer']}", f"     - {entry['number']}", f"     - {entry['shapes']}",
                  f"     - {entry['area_um2']:.3f}"]
    Path(args.rst).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
