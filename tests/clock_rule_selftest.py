#!/usr/bin/env python3
"""Bad copies of a final DEF, each of which the clock rule check must fail with its own miss."""

import argparse
import os
import re
import subprocess
import sys

SEGMENT = re.compile(r"^(\s+NEW (M\d) )\( (\d+) (\d+) \) \( (\S+) (\S+) \)\s*$")


def nets_section(lines):
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    return start, end


def net_blocks(lines, start, end):
    """(name, header line index, rule, use, [(line index, layer, x1, y1, x2, y2)])"""
    blocks = []
    current = None
    for index in range(start + 1, end):
        line = lines[index]
        if line.startswith("    - "):
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", line)
            use = re.search(r"\+ USE (\S+)", line)
            current = [line.split()[1], index, rule.group(1) if rule else None, use.group(1) if use else None, []]
            blocks.append(current)
            continue
        match = SEGMENT.match(line)
        if match and current is not None:
            x1, y1 = int(match.group(3)), int(match.group(4))
            x2 = x1 if match.group(5) == "*" else int(match.group(5))
            y2 = y1 if match.group(6) == "*" else int(match.group(6))
            current[4].append((index, match.group(2), x1, y1, x2, y2))
    return blocks


def run_check(check, def_path, lefs, log):
    with open(log, "w") as handle:
        result = subprocess.run([sys.executable, check, "--def", def_path, "--lef", *lefs],
                                stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        return result.returncode, handle.read()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--check", default=os.path.join(os.path.dirname(__file__), "..", "scripts", "clock_rule_check.py"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--layer", default="M6", help="a horizontal clock layer")
    parser.add_argument("--pitch", type=int, default=64, help="the layer's track pitch in DEF units")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    with open(args.def_path) as handle:
        lines = handle.readlines()
    start, end = nets_section(lines)
    blocks = net_blocks(lines, start, end)
    cases = []

    # A signal wire moved onto the track beside the longest trunk of the layer
    trunks = [(x2 - x1, name, y1, x1, x2) for name, _, rule, use, segments in blocks if rule
              for _, layer, x1, y1, x2, y2 in segments if layer == args.layer and y1 == y2]
    if not trunks:
        sys.exit(f"no ruled {args.layer} trunk in {args.def_path}")
    length, trunk, trunk_y, trunk_x1, trunk_x2 = max(trunks)
    victim = next(((name, index) for name, _, rule, use, segments in blocks if rule is None and use in (None, "SIGNAL")
                   for index, layer, x1, y1, x2, y2 in segments if layer == args.layer and y1 == y2), None)
    if victim is None:
        sys.exit(f"no signal wire on {args.layer} to move")
    victim_name, victim_line = victim
    middle = (trunk_x1 + trunk_x2) // 2
    moved = list(lines)
    prefix = SEGMENT.match(lines[victim_line]).group(1)
    moved[victim_line] = f"{prefix}( {middle - 1000} {trunk_y + args.pitch} ) ( {middle + 1000} * )\n"
    cases.append(("moved_wire", moved,
                  [rf"^  {args.layer} {re.escape(trunk.replace(chr(92), ''))} .*: {re.escape(victim_name.replace(chr(92), ''))} at ",
                   r"^miss: \d+ neighbours stand closer than the rule's spacing$"],
                  f"{victim_name} moved beside {trunk} ({length / 1000:.1f} um on {args.layer})"))

    # The rule taken off one trunk
    header = next(line_index for name, line_index, rule, use, segments in blocks if name == trunk)
    stripped = list(lines)
    stripped[header] = re.sub(r" \+ NONDEFAULTRULE \S+", "", lines[header])
    cases.append(("no_rule", stripped,
                  [rf"^no rule: {re.escape(trunk.replace(chr(92), ''))} ",
                   r"^miss: \d+ clock nets above the leaf level carry no rule$"],
                  f"{trunk} without its rule"))

    # The rule at the layer's own spacing
    single = list(lines)
    for index, line in enumerate(lines):
        match = re.match(r"^(\s+\+ LAYER M\d WIDTH (\d+) SPACING )(\d+)(.*)$", line)
        if match:
            single[index] = f"{match.group(1)}{match.group(2)}{match.group(4)}\n"
    cases.append(("single_spacing", single,
                  [r"\(not the rule\)$",
                   r"^miss: \d+ clock nets above the leaf level carry a rule other than double spacing"],
                  "the rule's spacing set to each layer's width"))

    # A DEF cut short inside its nets
    cut = lines[:(start + end) // 2]
    cases.append(("cut_def", cut, [r"^miss: cannot check: "], "the DEF cut short inside NETS"))

    failures = 0
    for name, content, patterns, what in cases:
        path = os.path.join(args.work, f"{name}.def")
        with open(path, "w") as handle:
            handle.writelines(content)
        status, text = run_check(args.check, path, args.lef, os.path.join(args.work, f"{name}.log"))
        missing = [pattern for pattern in patterns if not re.search(pattern, text, re.M)]
        verdict = "CLOCK RULE CHECK FAIL" in text and status == 1
        if verdict and not missing:
            print(f"{name}: failed as it must ({what})")
        else:
            failures += 1
            print(f"{name}: did not fail with its own miss ({what}); exit {status}, lines not found: {missing}")
        os.remove(path)
    print()
    if failures:
        print(f"CLOCK RULE SELFTEST FAIL: {failures} of {len(cases)} bad inputs passed or failed otherwise")
        sys.exit(1)
    print(f"CLOCK RULE SELFTEST PASS: {len(cases)} of {len(cases)} bad inputs failed with their own miss")


if __name__ == "__main__":
    main()
