#!/usr/bin/env python3
"""Where the added buffers of a layout go"""

import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict

from cell_classes import STANDARD, classify, plain

BUFFER_CLASSES = ["port buffers", "hold buffers", "slew, capacitance and length buffers", "setup repair buffers"]
REPAIR = BUFFER_CLASSES[2:]
TARGETS = ["bank", "memory", "PLL", "port", "logic"]
BUCKETS = [(4, "1-4"), (16, "5-16"), (64, "17-64"), (None, "over 64")]
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def read_def(path):
    """Components with their places, and the connections of every signal net."""
    places = {}
    masters = {}
    nets = {}
    section = None
    header = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    name = plain(words[1])
                    masters[name] = words[2]
                    place = PLACEMENT.search(line)
                    if place:
                        places[name] = (int(place.group(1)), int(place.group(2)))
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    header = [stripped]
                elif header is not None:
                    header.append(stripped)
                if header is not None and ("+" in line or ";" in line):
                    text = " ".join(header)
                    name = plain(text.split()[1])
                    body = text.split("+", 1)[0]
                    nets[name] = [(plain(inst), pin) for inst, pin in CONNECTION.findall(body)]
                    header = None
    return places, masters, nets


def buffer_class(name, master):
    label = classify(name, master, set())
    return label if label in BUFFER_CLASSES else None


def target(leaves, masters):
    kinds = set()
    for inst, _ in leaves:
        master = masters.get(inst, "")
        if inst == "PIN":
            kinds.add("port")
        elif master == "rlp_bank":
            kinds.add("bank")
        elif master.startswith("fake"):
            kinds.add("memory")
        elif master == "rlp_pll":
            kinds.add("PLL")
    for kind in TARGETS:
        if kind in kinds:
            return kind
    return "logic"


def main():
    parser = argparse.ArgumentParser(description="Group a layout's added buffers by what their trees connect to")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--largest", type=int, default=5, help="how many of the largest trees to name")
    args = parser.parse_args()

    print(f"trees: reading {args.def_file}")
    places, masters, nets = read_def(args.def_file)
    print(f"trees: {len(masters)} components, {len(nets)} nets")

    # Index each buffer's input and output net
    pins = defaultdict(dict)
    for net, connections in nets.items():
        for inst, pin in connections:
            pins[inst][pin] = net
    buffers = {name: buffer_class(name, master) for name, master in masters.items()}
    buffers = {name: label for name, label in buffers.items() if label}
    missing = [name for name in buffers if "A" not in pins[name] or "Y" not in pins[name]]
    if missing:
        print(f"MISS  {len(missing)} buffers lack an A or Y connection, such as {', '.join(missing[:5])}")
        return 1

    # Walk each buffer up to the net that a synthesized cell drives
    drivers = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst in buffers and pin == "Y":
                drivers[net] = inst
    roots = {}
    for name in buffers:
        net = pins[name]["A"]
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            net = pins[drivers[net]]["A"]
        roots[name] = net

    # Collect the pins of every root net, buffers aside
    leaves = {}
    for net in set(roots.values()):
        found = []
        queue = [net]
        visited = {net}
        while queue:
            current = queue.pop()
            for inst, pin in nets.get(current, []):
                if inst in buffers:
                    if pin == "A" and pins[inst]["Y"] not in visited:
                        visited.add(pins[inst]["Y"])
                        queue.append(pins[inst]["Y"])
                    continue
                found.append((inst, pin))
        leaves[net] = found

    # Count buffers by class and target
    table = Counter()
    trees = defaultdict(set)
    for name, label in buffers.items():
        kind = target(leaves[roots[name]], masters)
        table[(label, kind)] += 1
        trees[(label, kind)].add(roots[name])

    width = max(len(label) for label in BUFFER_CLASSES) + 2
    print()
    print("buffers by what their tree connects to (trees in parentheses)")
    print("class".ljust(width) + "".join(kind.rjust(14) for kind in TARGETS) + "total".rjust(9))
    for label in BUFFER_CLASSES:
        cells = [f"{table[(label, kind)]} ({len(trees[(label, kind)])})" for kind in TARGETS]
        total = sum(table[(label, kind)] for kind in TARGETS)
        print(label.ljust(width) + "".join(cell.rjust(14) for cell in cells) + str(total).rjust(9))

    # Count the pins that hold buffers feed
    fed = Counter()
    for name, label in buffers.items():
        if label != "hold buffers":
            continue
        for inst, pin in nets[pins[name]["Y"]]:
            if inst in buffers or inst == name:
                continue
            if inst == "PIN":
                fed["port"] += 1
            elif not STANDARD.search(masters.get(inst, "")):
                fed[f"{masters.get(inst)} pin"] += 1
            else:
                fed[pin] += 1
    print()
    print("pins that hold buffers feed, other buffers aside: "
          + ", ".join(f"{pin} {count}" for pin, count in fed.most_common(8)))

    # Measure the repair trees by fan-out and span
    members = defaultdict(list)
    for name, label in buffers.items():
        if label in REPAIR:
            members[roots[name]].append(name)
    groups = defaultdict(list)
    for net, names in members.items():
        points = [places[name] for name in names if name in places]
        points += [places[inst] for inst, _ in leaves[net] if STANDARD.search(masters.get(inst, ""))]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        span = (max(xs) - min(xs) + max(ys) - min(ys)) / 1000
        count = len(leaves[net])
        bucket = next(label for bound, label in BUCKETS if bound is None or count <= bound)
        groups[bucket].append((span, len(names)))
    print()
    print("setup, slew, capacitance and length buffers by the pins of their tree, buffers aside")
    print("pins".ljust(10) + "trees".rjust(8) + "buffers".rjust(10) + "median span".rjust(14) + "buffers, span over 50 um".rjust(27))
    for _, bucket in BUCKETS:
        rows = groups.get(bucket, [])
        if not rows:
            continue
        median = statistics.median(span for span, _ in rows)
        far = sum(count for span, count in rows if span > 50)
        print(bucket.ljust(10) + str(len(rows)).rjust(8) + str(sum(count for _, count in rows)).rjust(10)
              + f"{median:.1f} um".rjust(14) + str(far).rjust(27))

    # Name the largest trees
    print()
    print("largest trees")
    for net, names in sorted(members.items(), key=lambda item: -len(item[1]))[:args.largest]:
        print(f"  {net}: {len(names)} buffers, {len(leaves[net])} pins, connects to {target(leaves[net], masters)}")
    print("trees: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
