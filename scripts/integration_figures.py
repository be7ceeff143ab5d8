#!/usr/bin/env python3
"""Integration figures of the routed top."""

import argparse
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import scan_shift

PIN_GROUPS = [
    ("scheduler", ["query_*", "verdict_*", "core_clk_out"]),
    ("congestion control", ["event_*"]),
    ("register ring", ["ring_in_*", "ring_out_*"]),
    ("clocks and resets", ["ref_clk", "ring_clk", "test_clk", "core_rst_n", "ring_rst_n"]),
    ("test", ["test_mode", "scan_en", "scan_in*", "scan_out*"]),
]
MACROS = ("rlp_bank", "rlp_pll", "fakeram7_2048x39")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class FigureError(Exception):
    pass


def log(text):
    print(f"integration_figures: {text}", file=sys.stderr, flush=True)


def matches(name, patterns):
    base = re.sub(r"\[\d+\]$", "", name)
    return any(re.fullmatch(pattern.replace("*", ".*"), base) for pattern in patterns)


def records(stream, end):
    """Statements of a DEF section, each joined into one line."""
    record = []
    for line in stream:
        if line.startswith(end):
            return
        record.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(record)
            record = []


def read_def(path):
    """Outline, macros, pins, blockages, regions and supply wires of a DEF."""
    layout = {"macros": [], "pins": {}, "blockages": defaultdict(list), "regions": {}, "wires": []}
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout["dbu"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                layout["die"] = [(int(x), int(y)) for x, y in POINT.findall(line)]
            elif line.startswith("COMPONENTS "):
                for record in records(stream, "END COMPONENTS"):
                    words = record.split()
                    if len(words) > 2 and words[2] in MACROS:
                        x, y = POINT.search(record).groups()
                        orient = record.split(")")[1].split()[0]
                        layout["macros"].append((words[1], words[2], int(x), int(y), orient))
            elif line.startswith("PINS "):
                for record in records(stream, "END PINS"):
                    name = record.split()[1]
                    placed = re.search(r"\+ (?:FIXED|PLACED) \(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
                    shapes = re.findall(r"\+ LAYER (\S+) \(\s*(-?\d+)\s+(-?\d+)\s*\) \(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
                    if not placed or not shapes:
                        raise FigureError(f"{path}: pin {name} is not placed")
                    x, y = int(placed.group(1)), int(placed.group(2))
                    layout["pins"][name] = [(layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2))
                                            for layer, x1, y1, x2, y2 in shapes]
            elif line.startswith("BLOCKAGES "):
                for record in records(stream, "END BLOCKAGES"):
                    box = tuple(int(value) for point in POINT.findall(record) for value in point)
                    kind = record.split()[2] if record.split()[1] == "LAYER" else "placement"
                    layout["blockages"][box].append(kind)
            elif line.startswith("REGIONS "):
                for record in records(stream, "END REGIONS"):
                    box = tuple(int(value) for point in POINT.findall(record) for value in point)
                    layout["regions"][record.split()[1]] = box
            elif line.startswith("SPECIALNETS "):
                net = None
                for line in stream:
                    if line.startswith("END SPECIALNETS"):
                        break
                    head = re.match(r"\s*- (\S+)", line)
                    if head:
                        net = head.group(1)
                    wire = re.search(r"(?:ROUTED|NEW) (M[789]) (\d+) \+ SHAPE STRIPE "
                                     r"\(\s*(-?\d+)\s+(-?\d+)\s*\) \(\s*(\S+)\s+(\S+)\s*\)", line)
                    if wire and int(wire.group(2)) > 0:
                        layer, width, x1, y1, x2, y2 = wire.groups()
                        x2 = x1 if x2 == "*" else x2
                        y2 = y1 if y2 == "*" else y2
                        layout["wires"].append((net, layer, int(width), int(x1), int(y1), int(x2), int(y2)))
                break
    for key in ("dbu", "die"):
        if key not in layout:
            raise FigureError(f"{path}: no {key} found")
    return layout


def um(value, dbu):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


def inside(point, polygon):
    """Whether a point lies inside a rectilinear polygon."""
    x, y = point
    crossings = 0
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def polygon_area(polygon):
    return abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]))) / 2


def table(header, rows):
    """An RST simple table."""
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines)


def section(title):
    print()
    print(title)
    print("-" * len(title))


def outline(top, bank):
    """Die, bounding box and notch of both levels."""
    section("Outline")
    dbu = top["dbu"]
    die = top["die"]
    if len(die) == 2:
        die = [die[0], (die[0][0], die[1][1]), die[1], (die[1][0], die[0][1])]
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    box_area = (xs[-1] - xs[0]) * (ys[-1] - ys[0])
    notch = None
    if len(xs) == 3 and len(ys) == 3:
        for x1, x2 in ((xs[0], xs[1]), (xs[1], xs[2])):
            for y1, y2 in ((ys[0], ys[1]), (ys[1], ys[2])):
                if not inside(((x1 + x2) / 2, (y1 + y2) / 2), die):
                    notch = (x1, y1, x2, y2)
    rows = [["ingham_rlp", "polygon " + " ".join(f"({um(x, dbu)}, {um(y, dbu)})" for x, y in die),
             f"{um(xs[-1] - xs[0], dbu)} x {um(ys[-1] - ys[0], dbu)}",
             f"{box_area / dbu ** 2:,.2f}", f"{polygon_area(die) / dbu ** 2:,.2f}"]]
    bank_die = bank["die"]
    bank_dbu = bank["dbu"]
    bank_width = bank_die[1][0] - bank_die[0][0]
    bank_height = bank_die[1][1] - bank_die[0][1]
    rows.append(["rlp_bank", f"rectangle ({um(bank_die[0][0], bank_dbu)}, {um(bank_die[0][1], bank_dbu)}) "
                 f"to ({um(bank_die[1][0], bank_dbu)}, {um(bank_die[1][1], bank_dbu)})",
                 f"{um(bank_width, bank_dbu)} x {um(bank_height, bank_dbu)}",
                 f"{bank_width * bank_height / bank_dbu ** 2:,.2f}", f"{bank_width * bank_height / bank_dbu ** 2:,.2f}"])
    print(table(["Level", "Die area (um)", "Bounding box (um)", "Box area (um2)", "Die area (um2)"], rows))
    if notch:
        x1, y1, x2, y2 = notch
        print(f"\nnotch ({um(x1, dbu)}, {um(y1, dbu)}) to ({um(x2, dbu)}, {um(y2, dbu)}), "
              f"{um(x2 - x1, dbu)} x {um(y2 - y1, dbu)} um, {(x2 - x1) * (y2 - y1) / dbu ** 2:,.2f} um2")
    return notch


def macros(top):
    """Placement and orientation of the macros."""
    section("Macros")
    dbu = top["dbu"]
    rows = [[name, master, f"({um(x, dbu)}, {um(y, dbu)})", orient]
            for name, master, x, y, orient in sorted(top["macros"], key=lambda item: (item[1], item[0]))]
    if not any(master == "rlp_bank" for _, master, *_ in top["macros"]):
        raise FigureError("no rlp_bank instance in the top's DEF")
    print(table(["Instance", "Master", "Origin (um)", "DEF orientation"], rows))


def edge_of(shape, notch, dbu):
    """Edge of a pin shape, and its centre along that edge."""
    layer, x1, y1, x2, y2 = shape
    if x1 <= 0:
        return "west edge, x = 0", (y1 + y2) / 2
    if y1 <= 0:
        return "south edge, y = 0", (x1 + x2) / 2
    if notch and abs(x2 - notch[0]) <= 1:
        return f"notch, east-facing, x = {um(notch[0], dbu)}", (y1 + y2) / 2
    if notch and abs(y1 - notch[3]) <= 1:
        return f"notch, south-facing, y = {um(notch[3], dbu)}", (x1 + x2) / 2
    return None, None


def pins(top, notch):
    """Pins of each group, a row for each bus."""
    section("Signal pins")
    dbu = top["dbu"]
    signal = {name: shapes for name, shapes in top["pins"].items() if name not in ("VDD", "VSS", "VDDA", "VSSA")}
    grouped = set()
    for group, patterns in PIN_GROUPS:
        buses = defaultdict(list)
        for name, shapes in signal.items():
            if not matches(name, patterns):
                continue
            grouped.add(name)
            edge, along = edge_of(shapes[0], notch, dbu)
            if edge is None:
                raise FigureError(f"pin {name} lies on no edge")
            index = re.search(r"\[(\d+)\]$", name)
            base = re.sub(r"\[\d+\]$", "", name)
            buses[(edge, base)].append((along, int(index.group(1)) if index else None, shapes[0][0]))
        if not buses:
            raise FigureError(f"no pin of group {group}")
        rows = []
        for (edge, base), placed in buses.items():
            placed.sort()
            indices = [index for _, index, _ in placed if index is not None]
            name = f"{base}[{max(indices)}:{min(indices)}]" if indices else base
            steps = sorted({round(b[0] - a[0]) for a, b in zip(placed, placed[1:])})
            by_bit = sorted(placed, key=lambda pin: pin[1] or 0)
            span = um(placed[0][0], dbu) if len(placed) == 1 else f"{um(by_bit[0][0], dbu)} to {um(by_bit[-1][0], dbu)}"
            rows.append([edge, placed[0][0], name, len(placed), span,
                         ", ".join(sorted({layer for _, _, layer in placed})),
                         ", ".join(um(step, dbu) for step in steps) or "-"])
        rows.sort(key=lambda row: (row[0], row[1]))
        print(f"\n{group}")
        print(table(["Edge", "Pins", "Count", "Along the edge, bit 0 first (um)", "Layer", "Pitch (um)"],
                    [[row[0], row[2]] + row[3:] for row in rows]))
    left = sorted(set(signal) - grouped)
    if left:
        raise FigureError(f"pins in no group: {', '.join(left)}")


def lattice(centres, pitch):
    """The longest run of centres a pitch apart, and the centres off it."""
    best = []
    for first in centres:
        run = [first]
        while run[-1] + pitch in centres:
            run.append(run[-1] + pitch)
        if len(run) > len(best):
            best = run
    return best, [centre for centre in centres if centre not in best]


def supplies(top):
    """Supply pins and the straps of M7 to M9."""
    section("Supply pins and straps")
    dbu = top["dbu"]
    rows = []
    for net in ("VDD", "VSS", "VDDA", "VSSA"):
        shapes = top["pins"].get(net)
        if not shapes:
            raise FigureError(f"no supply pin {net}")
        for layer, x1, y1, x2, y2 in sorted(shapes, key=lambda shape: (shape[1], shape[2])):
            rows.append([net, layer, um(x2 - x1, dbu), um((x1 + x2) / 2, dbu), f"{um(y1, dbu)} to {um(y2, dbu)}"])
    print(table(["Pin", "Layer", "Width (um)", "Centre in x (um)", "Span in y (um)"], rows))

    straps = defaultdict(list)
    for net, layer, width, x1, y1, x2, y2 in top["wires"]:
        if x1 == x2:
            straps[(layer, net, "vertical", width)].append((x1, min(y1, y2), max(y1, y2)))
        elif y1 == y2:
            straps[(layer, net, "horizontal", width)].append((y1, min(x1, x2), max(x1, x2)))
    rows = []
    analog = []
    for (layer, net, direction, width), lines in sorted(straps.items()):
        centres = sorted({line[0] for line in lines})
        if net in ("VDDA", "VSSA"):
            analog += [[net, layer, um(width, dbu), um(line[0], dbu), f"{um(line[1], dbu)} to {um(line[2], dbu)}"]
                       for line in lines]
            continue
        if len(centres) < 3:
            continue
        steps = [b - a for a, b in zip(centres, centres[1:])]
        pitch = max(set(steps), key=steps.count)
        run, extra = lattice(centres, pitch)
        rows.append([layer, net, direction, um(width, dbu), f"{um(run[0], dbu)} to {um(run[-1], dbu)}", len(run),
                     um(pitch, dbu), ", ".join(um(centre, dbu) for centre in extra) or "-",
                     f"{um(min(line[1] for line in lines), dbu)} to {um(max(line[2] for line in lines), dbu)}"])
    print()
    print(table(["Layer", "Net", "Direction", "Width (um)", "Centres (um)", "Lines", "Pitch (um)", "Other centres (um)",
                 "Extent (um)"], rows))
    print()
    print(table(["Net", "Layer", "Width (um)", "Centre in x (um)", "Span in y (um)"], analog))


def keep_outs(top):
    """Blockages and regions."""
    section("Blockages and regions")
    dbu = top["dbu"]
    rows = []
    for box, kinds in sorted(top["blockages"].items(), key=lambda item: (item[0][1], item[0][0])):
        x1, y1, x2, y2 = box
        rows.append([f"({um(x1, dbu)}, {um(y1, dbu)}) to ({um(x2, dbu)}, {um(y2, dbu)})", " ".join(kinds)])
    print(table(["Rectangle (um)", "Blocked"], rows))
    for name, (x1, y1, x2, y2) in top["regions"].items():
        print(f"\nregion {name}: ({um(x1, dbu)}, {um(y1, dbu)}) to ({um(x2, dbu)}, {um(y2, dbu)})")


def bumps(path):
    """Source points of the analog supplies."""
    section("Bumps")
    with open(path, "rb") as stream:
        power = tomllib.load(stream).get("power", {}).get("sources", {})
    rows = []
    for net in ("VDD", "VSS", "VDDA", "VSSA"):
        points = power.get(net)
        if not points:
            raise FigureError(f"{path}: no source points of {net}")
        if net in ("VDDA", "VSSA"):
            rows.append([net, ", ".join(f"{layer} ({x:.3f}, {y:.3f})" for layer, x, y in points)])
        else:
            columns = sorted({x for _, x, _ in points})
            rows_y = set()
            for column in columns:
                along = sorted(y for _, x, y in points if x == column)
                cluster = [along[0]]
                for y in along[1:] + [None]:
                    if y is not None and y - cluster[-1] < 6.5:
                        cluster.append(y)
                        continue
                    if len(cluster) == 3:
                        rows_y.add(round(cluster[1], 3))
                    if y is not None:
                        cluster = [y]
            rows.append([net, f"{len(points)} points on {len(columns)} M9 straps, x {columns[0]:.3f} to {columns[-1]:.3f}, "
                              f"bumps of three points centred at y " + ", ".join(f"{y:g}" for y in sorted(rows_y))])
    print(table(["Net", "Source points (um)"], rows))


def scan_chains(bank_netlist, top_netlist):
    """Chain lengths traced through the final netlists."""
    section("Scan chains")
    modules = {}
    for netlist in (bank_netlist, top_netlist):
        log(f"reading {netlist}")
        scan_shift.read_netlist(netlist, modules)
    try:
        bank = scan_shift.trace_level("rlp_bank", modules, {})
        inner = {"rlp_bank": [(chain["length"], chain["inversions"]) for chain in bank]}
        chains = scan_shift.trace_level("ingham_rlp", modules, inner)
    except scan_shift.ChainError as error:
        raise FigureError(str(error))
    rows = []
    for index, chain in enumerate(chains):
        rows.append([index, ", ".join(chain["parts"]), bank[index % 4]["length"], len(chain["flops"]), chain["length"],
                     "yes" if chain["inversions"] % 2 else "no"])
    print(table(["Chain", "Bank part", "Bank flops", "Top flops", "Total", "Inverts"], rows))
    lengths = [chain["length"] for chain in chains]
    bank_lengths = [chain["length"] for chain in bank]
    print(f"\nbank chains {min(bank_lengths)} to {max(bank_lengths)}, top chains {min(lengths)} to {max(lengths)}")


def power(path):
    """Power of the sustained workload from a sign-off report."""
    section("Power")
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("power")
    if not check:
        raise FigureError(f"{path}: no power check")
    for item in check["items"]:
        if item["name"] == "total":
            print(f"{report['name']}: {item['text']} ({item['status']}), verdict {report['verdict']}")
    figures = report["figures"]
    rows = [[key, f"{figures[key]:.2f}"] for key in ("power_mw", "internal_power_mw", "switching_power_mw",
                                                      "leakage_power_mw", "clock_power_mw", "sequential_power_mw",
                                                      "combinational_power_mw", "macro_power_mw") if key in figures]
    print(table(["Figure", "mW"], rows))
    for note in check.get("notes", []):
        print(f"note: {note}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", default="build/ingham_rlp/final.def")
    parser.add_argument("--bank-def", default="build/rlp_bank/final.def")
    parser.add_argument("--top-netlist", default="build/ingham_rlp/final.v")
    parser.add_argument("--bank-netlist", default="build/rlp_bank/final.v")
    parser.add_argument("--bumps", default="build/ingham_rlp/bumps.toml")
    parser.add_argument("--report", default="build/signoff/ingham_rlp/report.json")
    args = parser.parse_args()
    os.chdir(ROOT)
    try:
        # Read both layouts
        log(f"reading {args.top_def}")
        top = read_def(args.top_def)
        log(f"reading {args.bank_def}")
        bank = read_def(args.bank_def)

        # Print the layout figures
        notch = outline(top, bank)
        macros(top)
        pins(top, notch)
        supplies(top)
        keep_outs(top)
        bumps(args.bumps)

        # Trace the chains and read the power
        scan_chains(args.bank_netlist, args.top_netlist)
        power(args.report)
    except (FigureError, OSError, KeyError, ValueError) as error:
        log(f"FAIL: {error}")
        return 1
    log("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
