#!/usr/bin/env python3
"""Spare clusters of a level: contents, ties, clock and reach."""

import argparse
import glob
import os
import re
import sys

from check_floorplan import ROOT, Report, read_def, read_lef_sizes

# Reach of a whole cluster from every logic cell, Manhattan, in um
BOUNDS = {"rlp_bank": 30.0, "ingham_rlp": 40.0}
OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L"}
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP")


def read_mix():
    """The cluster's cells as the flow builds them, from flow/common/spares.tcl."""
    with open(os.path.join(ROOT, "flow/common/spares.tcl")) as stream:
        text = stream.read()
    body = re.search(r"set spare_mix \{(.*?)\}", text, re.S).group(1).split()
    return dict(zip(body[0::2], body[1::2]))


def centre(component, sizes):
    width, height = sizes[component["master"]]
    return component["x"] + width / 2, component["y"] + height / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(BOUNDS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--table", help="write the clusters as a reStructuredText table")
    args = parser.parse_args()
    bound = BOUNDS[args.level]

    lefs = args.lef or (glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/*.lef"))
                        + glob.glob(os.path.join(ROOT, "views/*.lef"))
                        + glob.glob(os.path.join(ROOT, "build/rlp_bank/views/rlp_bank.lef")))
    sizes = read_lef_sizes(lefs)
    print("check_spares: %s from %s" % (args.level, args.def_file))
    design = read_def(args.def_file)
    components = design["components"]
    report = Report()

    # Group the spares by cluster
    mix = read_mix()
    clusters = {}
    for name, component in components.items():
        match = re.match(r"spare_(\d+)_(\w+)$", name)
        if match:
            clusters.setdefault(match.group(1), {})[match.group(2)] = name
    spare_count = sum(len(cells) for cells in clusters.values())
    logic = [name for name, component in components.items()
             if "_ASAP7_75t_" in component["master"] and not component["master"].startswith(NOT_LOGIC)
             and not name.startswith("spare_")]
    report.check(len(clusters) > 0, "%d clusters of %d cells, %d spare cells beside %d logic cells (%.2f%% of %d)"
                 % (len(clusters), len(mix), spare_count, len(logic),
                    100.0 * spare_count / max(1, spare_count + len(logic)), spare_count + len(logic)))
    if not clusters:
        print("check_spares: FAIL, no spare cells")
        return 1
    for number, cells in sorted(clusters.items()):
        wrong = [kind for kind, master in mix.items()
                 if kind not in cells or components[cells[kind]]["master"] != master]
        extra = [kind for kind in cells if kind not in mix]
        if wrong or extra:
            report.check(False, "cluster %s holds the mix (missing or wrong: %s, extra: %s)"
                         % (number, ",".join(wrong) or "none", ",".join(extra) or "none"))
    report.check(not report.misses, "every cluster holds the whole mix")

    # Check ties, outputs and the flop clocks
    nets = design["nets"]
    net_of = {}
    pins_of = {}
    for net_name, net in nets.items():
        for inst, pin in net["terms"]:
            net_of[(inst, pin)] = net_name
            pins_of.setdefault(inst, []).append((pin, net_name))
    faults = []
    tree_nets = 0
    for number, cells in sorted(clusters.items()):
        tie = cells.get("tie_lo_0")
        tie_net = net_of.get((tie, "L"))
        for kind, name in cells.items():
            for pin, net_name in pins_of.get(name, []):
                if pin in OUTPUT_PINS:
                    if kind != "tie_lo_0" or net_name != tie_net:
                        faults.append("%s/%s drives %s" % (name, pin, net_name))
                elif kind == "flop" and pin == "CLK":
                    sinks = [i for i, p in nets[net_name]["terms"] if p == "CLK" and not i.startswith("spare_")]
                    if sinks:
                        tree_nets += 1
                    else:
                        faults.append("%s/CLK is on %s, which clocks no other flop" % (name, net_name))
                elif net_name != tie_net:
                    faults.append("%s/%s is on %s, not on the cluster's tie" % (name, pin, net_name))
    report.check(not faults, "every spare input is tied, no spare output drives a net (%d faults%s)"
                 % (len(faults), ", e.g. " + faults[0] if faults else ""))
    report.check(tree_nets == len(clusters), "every spare flop is clocked from a leaf of the tree (%d of %d)"
                 % (tree_nets, len(clusters)))

    # Measure the reach
    # The distance to a cluster is that to its farthest cell, so that the
    # whole cluster lies within the bound.
    extents = []
    for number, cells in sorted(clusters.items()):
        points = [centre(components[name], sizes) for name in cells.values()]
        extents.append((number, [max(-sx * x - sy * y for x, y in points)
                                 for sx, sy in ((1, 1), (1, -1), (-1, 1), (-1, -1))]))
    worst = (0.0, None, None)
    for name in logic:
        x, y = centre(components[name], sizes)
        best = (float("inf"), None)
        for number, reach in extents:
            distance = max(sx * x + sy * y + value
                           for (sx, sy), value in zip(((1, 1), (1, -1), (-1, 1), (-1, -1)), reach))
            if distance < best[0]:
                best = (distance, number)
        if best[0] > worst[0]:
            worst = (best[0], name, best[1])
    report.check(worst[0] <= bound, "every logic cell has a whole cluster within %.0f um (worst %.1f um, %s to cluster %s)"
                 % (bound, worst[0], worst[1], worst[2]))

    # Write the cluster table
    if args.table:
        with open(args.table, "w") as stream:
            stream.write(".. Generated by scripts/check_spares.py --table from %s; do not edit.\n\n"
                         % os.path.relpath(args.def_file, ROOT))
            stream.write(".. list-table:: Spare clusters of %s\n   :header-rows: 1\n\n" % args.level)
            stream.write("   * - Cluster\n     - Centre x (um)\n     - Centre y (um)\n     - Flop clock net\n")
            for number, cells in sorted(clusters.items()):
                points = [centre(components[name], sizes) for name in cells.values()]
                stream.write("   * - spare_%s\n     - %.1f\n     - %.1f\n     - %s\n"
                             % (number, sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points),
                                net_of.get((cells.get("flop"), "CLK"), "none")))
            stream.write("\nEach cluster holds %s.\n" % ", ".join(
                "%s (%s)" % (kind, master.replace("_ASAP7_75t_L", "")) for kind, master in mix.items()))
        print("wrote %s" % args.table)

    if report.misses:
        print("check_spares: FAIL, %d misses" % len(report.misses))
        return 1
    print("check_spares: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
