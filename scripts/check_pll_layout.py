#!/usr/bin/env python3
"""PLL keep-out and output buffer of a routed top level."""

import argparse
import os
import sys

from check_floorplan import Report, component_box, overlaps, read_def, read_lef_sizes

KEEP_OUT = 6.0
CLOCK_REACH = 20.0
# The floorplan blocks routing over the PLL from 0.3 um inside its edge, so
# that wires can reach the pins at the edge.
PIN_ACCESS = 0.3


def pin_centre(pll, box, pins, name):
    """Centre of a PLL pin in the die, for the orientations that the floorplan may use."""
    x, y = pins[name]
    width = box[2] - box[0]
    height = box[3] - box[1]
    if pll["orient"] in ("FN", "S"):
        x = width - x
    if pll["orient"] in ("FS", "S"):
        y = height - y
    return box[0] + x, box[1] + y


def check_keep_out(design, sizes, pll_name, box, report):
    print("keep-out")
    halo = (box[0] - KEEP_OUT, box[1] - KEEP_OUT, box[2] + KEEP_OUT, box[3] + KEEP_OUT)
    components = design["components"]
    cells = [name for name, component in components.items()
             if name != pll_name and component["x"] is not None and overlaps(component_box(component, sizes), halo)]
    report.check(not cells, "no cell inside the %.0f um keep-out (%d found%s)"
                 % (KEEP_OUT, len(cells), ", e.g. " + cells[0] if cells else ""))

    body = (box[0] + PIN_ACCESS, box[1] + PIN_ACCESS, box[2] - PIN_ACCESS, box[3] - PIN_ACCESS)
    own = []
    foreign = []
    over = []
    for name, net in design["nets"].items():
        inside = [wire for wire in net["wires"] if overlaps(wire[1:], halo)]
        if not inside:
            continue
        if any(inst == pll_name for inst, _ in net["terms"]):
            own.append(name)
            if any(overlaps(wire[1:], body) for wire in inside):
                over.append(name)
        else:
            foreign.append(name)
    report.note("%d of the PLL's own nets enter the keep-out: %s" % (len(own), ", ".join(sorted(own))))
    report.check(not foreign, "no other signal wire inside the keep-out (%d nets%s)"
                 % (len(foreign), ", e.g. " + foreign[0] if foreign else ""))
    report.check(not over, "no wire over the PLL beyond its pins (%d nets%s)"
                 % (len(over), ", e.g. " + over[0] if over else ""))


def check_output_buffer(design, sizes, pll_name, pll, box, pins, report):
    print("clock output")
    components = design["components"]
    pin_x, pin_y = pin_centre(pll, box, pins, "clk_out")
    nets = [name for name, net in design["nets"].items() if (pll_name, "clk_out") in net["terms"]]
    report.check(len(nets) == 1, "%s/clk_out is on one net (%s)" % (pll_name, ", ".join(nets) or "none"))
    if len(nets) != 1:
        return
    terms = [term for term in design["nets"][nets[0]]["terms"] if term != (pll_name, "clk_out")]
    report.check(len(terms) == 1, "clk_out drives exactly one pin (%s)"
                 % ", ".join("/".join(term) for term in terms))
    if len(terms) != 1 or terms[0][0] == "PIN":
        return
    inst = terms[0][0]
    master = components[inst]["master"]
    report.check(master.startswith("BUF"), "that pin belongs to a buffer (%s is %s)" % (inst, master))
    cell = component_box(components[inst], sizes)
    distance = abs((cell[0] + cell[2]) / 2 - pin_x) + abs((cell[1] + cell[3]) / 2 - pin_y)
    report.check(distance <= CLOCK_REACH, "%s stands %.1f um from clk_out, at most %.0f um"
                 % (inst, distance, CLOCK_REACH))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top level")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every cell and macro in the DEF")
    args = parser.parse_args()

    report = Report()
    print("check_pll_layout: reading %s" % args.def_file)
    if not os.path.exists(args.def_file):
        report.check(False, "%s exists" % args.def_file)
        print("check_pll_layout: FAIL, nothing to check")
        return 1
    pins = {"rlp_pll": {}}
    sizes = read_lef_sizes(args.lef, pins)
    design = read_def(args.def_file)
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in sizes})
    report.check(not unknown, "every master has a LEF size%s" % (" (missing %s)" % ", ".join(unknown) if unknown else ""))
    plls = [(name, c) for name, c in design["components"].items() if c["master"] == "rlp_pll"]
    report.check(len(plls) == 1 and "clk_out" in pins["rlp_pll"], "one PLL instance with a clk_out pin")
    routed = sum(len(net["wires"]) for net in design["nets"].values())
    report.check(routed > 0, "the DEF holds routed signal wires (%d segments)" % routed)
    if unknown or len(plls) != 1 or not routed:
        print("check_pll_layout: FAIL, %d misses" % len(report.misses))
        return 1

    pll_name, pll = plls[0]
    box = component_box(pll, sizes)
    print("PLL %s at (%.3f, %.3f) to (%.3f, %.3f)" % ((pll_name,) + box))
    check_keep_out(design, sizes, pll_name, box, report)
    check_output_buffer(design, sizes, pll_name, pll, box, pins["rlp_pll"], report)

    if report.misses:
        print("check_pll_layout: FAIL, %d misses" % len(report.misses))
        return 1
    print("check_pll_layout: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
