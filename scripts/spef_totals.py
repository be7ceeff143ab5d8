#!/usr/bin/env python3
"""Compare the total capacitance and resistance of two SPEF files of one layout, over the nets both hold."""

import argparse
import re
import sys


def load(path):
    """{net: (total capacitance, summed resistance)} in the file's units."""
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                match = re.match(r"^\*(\d+) (\S+)", line)
                if match:
                    names["*" + match.group(1)] = match.group(2)
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                parts = line.split()
                net = names.get(parts[1], parts[1])
                nets[net] = [float(parts[2]), 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                section = None
            elif section == "res" and net is not None:
                parts = line.split()
                if len(parts) >= 4:
                    nets[net][1] += float(parts[3])
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    first, second = load(args.first), load(args.second)
    if not first or not second:
        print("spef_totals: FAIL, no *D_NET in %s" % (args.first if not first else args.second))
        return 1
    common = sorted(set(first) & set(second))
    print("spef_totals: nets %d and %d, %d in both" % (len(first), len(second), len(common)))
    for index, name in ((0, "capacitance"), (1, "resistance")):
        totals = [sum(table[net][index] for net in common) for table in (first, second)]
        print("spef_totals: total %s %.4f and %.4f, second/first %.4f" % (name, totals[0], totals[1], totals[1] / totals[0]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
