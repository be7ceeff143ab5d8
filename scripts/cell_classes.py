#!/usr/bin/env python3
"""Cell classes of a layout"""

import argparse
import json
import re
import sys

STANDARD = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

# Instance names of cells that placement, repair and the clock tree add
PATTERNS = [
    ("port buffers", r"(input|output)\d+"),
    ("hold buffers", r"hold\d+"),
    ("slew, capacitance and length buffers", r"(load_slew|max_cap|max_length)\d+"),
    ("setup repair buffers", r"(rebuffer|split|clone)\d+"),
    ("logic rebuilt by setup repair", r"remap\d+"),
    ("clock tree buffers and inverters", r"(clkbuf_|clkinv_|clkload|CTS_|delaybuf).*"),
]
PATTERNS = [(label, re.compile(pattern + "$")) for label, pattern in PATTERNS]

ADDED = [label for label, _ in PATTERNS] + ["tie cells"]
NOT_COUNTED = ["endcaps", "tap cells", "fill", "macros"]


def plain(name):
    return name.replace("\\", "")


def netlist_cells(path):
    """Instance names and masters of a flat Verilog netlist."""
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match and match.group(1) not in VERILOG_WORDS:
                cells[plain(match.group(2))] = match.group(1)
    return cells


def def_cells(path):
    """Instance names and masters of the COMPONENTS section of a DEF."""
    cells = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return cells
            words = line.split()
            if len(words) >= 3 and words[0] == "-":
                cells[plain(words[1])] = words[2]
    raise SystemExit(f"cells: {path} has no COMPONENTS section")


def classify(name, master, synthesized):
    if not STANDARD.search(master):
        return "macros"
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if master.startswith("TAPCELL"):
        return "endcaps" if name.startswith("PHY_EDGE") else "tap cells"
    if name in synthesized:
        return "synthesized, kept"
    for label, pattern in PATTERNS:
        if pattern.match(name):
            return label
    if master.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    return None


def tally(cells, synthesized):
    counts = {}
    unknown = []
    for name, master in cells.items():
        label = classify(name, master, synthesized)
        if label is None:
            unknown.append(f"{name} ({master})")
            continue
        counts[label] = counts.get(label, 0) + 1
    return counts, unknown


def main():
    parser = argparse.ArgumentParser(description="Count a layout's cells by the step that placed them")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="a DEF of one stage, in flow order; the last is the layout counted")
    parser.add_argument("--report", help="a sign-off report.json, whose cell figures are printed beside")
    args = parser.parse_args()
    if not args.stage:
        parser.error("give at least one --stage")

    # Read the synthesized netlist
    print(f"cells: reading {args.netlist}")
    netlist = netlist_cells(args.netlist)
    synthesized = {name: master for name, master in netlist.items() if STANDARD.search(master)}
    buffers_and_ties = sum(1 for master in synthesized.values() if master.startswith(("BUF", "TIEHI", "TIELO")))
    print(f"cells: {len(netlist)} instances, {len(synthesized)} standard cells, "
          f"{len(synthesized) - buffers_and_ties} without buffers and ties")

    # Classify every stage
    stages = []
    failed = False
    for entry in args.stage:
        stage, _, path = entry.partition("=")
        print(f"cells: reading {path}")
        cells = def_cells(path)
        counts, unknown = tally(cells, synthesized)
        if unknown:
            failed = True
            print(f"MISS  {stage}: {len(unknown)} cells fit no class, such as {', '.join(unknown[:5])}")
        kept = counts.get("synthesized, kept", 0)
        counts["synthesized, removed"] = kept - len(synthesized)
        stages.append((stage, counts, cells))

    # Print the table
    labels = ["synthesized, kept", "synthesized, removed"] + ADDED
    width = max(len(label) for label in labels + NOT_COUNTED) + 2
    print()
    print("class".ljust(width) + "".join(stage.rjust(11) for stage, _, _ in stages))
    for label in labels:
        print(label.ljust(width) + "".join(str(counts.get(label, 0)).rjust(11) for _, counts, _ in stages))
    placed = []
    for _, counts, _ in stages:
        placed.append(sum(counts.get(label, 0) for label in ["synthesized, kept"] + ADDED))
    print("placed cells".ljust(width) + "".join(str(count).rjust(11) for count in placed))
    for label in NOT_COUNTED:
        print(label.ljust(width) + "".join(str(counts.get(label, 0)).rjust(11) for _, counts, _ in stages))

    # Balance the last stage against synthesis
    counts = stages[-1][1]
    added = sum(counts.get(label, 0) for label in ADDED)
    balance = len(synthesized) + counts["synthesized, removed"] + added
    print()
    print(f"cells: {len(synthesized)} synthesized {counts['synthesized, removed']:+d} removed "
          f"{added:+d} added = {balance}, counted {placed[-1]}")
    if balance != placed[-1]:
        failed = True
        print("MISS  the classes do not add up to the placed cells")

    # Print the sign-off figures beside
    if args.report:
        with open(args.report) as stream:
            report = json.load(stream)
        figures = report.get("figures", {})
        size = report.get("checks", {}).get("size", {})
        print(f"cells: {args.report}: synth_cells {figures.get('synth_cells')}, "
              f"logic_cells {figures.get('logic_cells')}, placed_cells {figures.get('placed_cells')}")
        for item in size.get("items", []):
            print(f"cells: size/{item.get('name')}: {item.get('text')}")
        for note in size.get("notes", []):
            print(f"cells: size note: {note}")

    print("cells: FAIL" if failed else "cells: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
