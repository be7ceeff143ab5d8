#!/usr/bin/env python3
"""Clock gating figures of a netlist"""

import argparse
import json
import re
import sys

VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")

# Pins that drive, by cell kind
OUTPUTS = {"Y", "GCLK", "QN", "Q", "rdata_out", "rd_out", "CON", "SN"}
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    """Instances with their master and pin connections, from a flat netlist."""
    instances = {}
    with open(path) as stream:
        text = stream.read()
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        match = INSTANCE.match(statement)
        if not match or match.group(1) in VERILOG_WORDS:
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3)) if net}
        instances[plain(match.group(2))] = (match.group(1), pins)
    return instances


def is_gate(master):
    return master.startswith("ICG")


def is_register(master):
    return bool(re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", master))


def is_macro(master):
    return not master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL"))


def read_def_locations(path):
    """Placed locations of the components of a DEF, in microns."""
    locations = {}
    units = 1000.0
    inside = False
    pattern = re.compile(r"^-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    locations[plain(match.group(1))] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return locations


def figures(path, def_path=None):
    instances = read_netlist(path)
    driver = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS or (is_macro(master) and pin not in CLOCK_PINS and "out" in pin):
                driver[net] = name

    # Walk from a clock pin to the port, counting the gates on the way
    def gates_above(net):
        seen = set()
        count = 0
        while net in driver and net not in seen:
            seen.add(net)
            master, pins = instances[driver[net]]
            if is_gate(master):
                count += 1
                net = pins.get("CLK")
            elif is_register(master) or is_macro(master):
                return count
            else:
                net = pins.get("A")
            if net is None:
                return count
        return count

    # Name the nearest gate above a clock net
    def gate_of(net):
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            name = driver[net]
            master, pins = instances[name]
            if is_gate(master):
                return name
            if is_register(master) or is_macro(master):
                return None
            net = pins.get("A")
        return None

    def gated(net):
        count = gates_above(net)
        if count > 1:
            counts["paths_with_several_gates"] += 1
        return count > 0

    counts = {"registers": 0, "registers_gated": 0, "macro_clock_pins": 0, "macro_clock_pins_gated": 0,
              "clock_gates": 0, "clock_tree_cells": 0, "cells": 0, "paths_with_several_gates": 0}
    clock_nets = set()
    for name, (master, pins) in instances.items():
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        counts["cells"] += 1
        if is_gate(master):
            counts["clock_gates"] += 1
        elif is_register(master):
            counts["registers"] += 1
            if gated(pins.get("CLK", "")):
                counts["registers_gated"] += 1
            clock_nets.add(pins.get("CLK", ""))
        elif is_macro(master):
            for pin, net in pins.items():
                if pin in CLOCK_PINS:
                    counts["macro_clock_pins"] += 1
                    if gated(net):
                        counts["macro_clock_pins_gated"] += 1
                    clock_nets.add(net)

    # Count the buffers and inverters above the clock pins
    tree = set()
    frontier = set(clock_nets)
    while frontier:
        net = frontier.pop()
        if net not in driver:
            continue
        name = driver[net]
        master, pins = instances[name]
        if name in tree or is_register(master) or is_macro(master):
            continue
        tree.add(name)
        for pin in ("A", "CLK"):
            if pin in pins:
                frontier.add(pins[pin])
    counts["clock_tree_cells"] = sum(1 for name in tree if not is_gate(instances[name][0]))
    share = 100.0 * counts["registers_gated"] / counts["registers"] if counts["registers"] else 0.0
    counts["registers_gated_pct"] = round(share, 1)

    # Measure how far each gate sits from the registers it clocks
    if def_path:
        locations = read_def_locations(def_path)
        groups = {}
        for name, (master, pins) in instances.items():
            if is_register(master) and name in locations:
                gate = gate_of(pins.get("CLK", ""))
                if gate:
                    groups.setdefault(gate, []).append(locations[name])
        distances = []
        for gate, points in groups.items():
            if gate not in locations:
                continue
            centre_x = sum(x for x, _ in points) / len(points)
            centre_y = sum(y for _, y in points) / len(points)
            gate_x, gate_y = locations[gate]
            distances.append(abs(gate_x - centre_x) + abs(gate_y - centre_y))
        if distances:
            counts["register_gates_placed"] = len(distances)
            counts["gate_to_group_mean_um"] = round(sum(distances) / len(distances), 1)
            counts["gate_to_group_max_um"] = round(max(distances), 1)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--def", dest="def_path", help="placed DEF of the one netlist given, for the gates' distances")
    parser.add_argument("--check", action="store_true",
                        help="fail unless every gated clock pin has exactly one gate above it")
    arguments = parser.parse_args()
    result = {}
    for path in arguments.netlist:
        print(f"gating: reading {path}", file=sys.stderr)
        result[path] = figures(path, arguments.def_path)
    json.dump(result, sys.stdout, indent=2)
    print()
    if arguments.check:
        failed = [path for path, counts in result.items() if counts["paths_with_several_gates"]]
        for path in failed:
            print(f"gating: {path} has clock pins behind more than one gate", file=sys.stderr)
        if failed:
            sys.exit(1)
        print("gating: every gated clock pin has exactly one gate above it", file=sys.stderr)


if __name__ == "__main__":
    main()
