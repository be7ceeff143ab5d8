#!/usr/bin/env python3
"""Layout picture"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

from check_floorplan import read_lef_sizes

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R90", "W": "R270", "FE": "MY90", "FW": "MX90"}
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")

# Overlay layers: fill, frame, dither pattern, frame width
STYLES = {
    "bank": (0x9db8dc, 0x1f4e8c, 3, 2),
    "memory": (0xfde2c4, 0xb45309, 5, 2),
    "pll": (0xf9c4c4, 0xb91c1c, 0, 2),
    "keep-out": (0xb91c1c, 0xb91c1c, 1, 2),
    "spare": (0x15803d, 0x15803d, 0, 1),
    "notch": (0x9ca3af, 0x6b7280, 9, 1),
    "die": (0x111827, 0x111827, 1, 2),
    "mark": (0x111827, 0x111827, 0, 1),
    "label": (0x111827, 0x111827, 0, 1),
    "small label": (0x374151, 0x374151, 0, 1),
}
SHADES = [0xdfe2e6, 0xe9ebee, 0xf0f1f3]


def read_def(path):
    """Die outline, fixed components, spare clusters and placement blockages of a DEF, in um."""
    units = 1000.0
    die = []
    fixed = []
    spares = {}
    blockages = []
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [(int(x) / units, int(y) / units) for x, y in POINT.findall(line)]
                if len(die) == 2:
                    (x1, y1), (x2, y2) = die
                    die = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
            elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif words[0] in ("SPECIALNETS", "NETS"):
                break
            elif section == "COMPONENTS" and words[0] == "-" and "FIXED" in words:
                at = words.index("FIXED")
                fixed.append({"name": words[1].replace("\\", ""), "master": words[2],
                              "x": int(words[at + 2]) / units, "y": int(words[at + 3]) / units,
                              "orient": words[at + 5]})
            elif section == "COMPONENTS" and words[0] == "-" and words[1].startswith("spare_") and "PLACED" in words:
                at = words.index("PLACED")
                point = (int(words[at + 2]) / units, int(words[at + 3]) / units)
                spares.setdefault(words[1].split("_")[1], []).append(point)
            elif section == "BLOCKAGES" and "PLACEMENT" in words:
                (x1, y1), (x2, y2) = [(int(x) / units, int(y) / units) for x, y in POINT.findall(line)]
                blockages.append(db.DBox(x1, y1, x2, y2))
    clusters = [db.DBox(min(x for x, _ in points), min(y for _, y in points),
                        max(x for x, _ in points) + 1.0, max(y for _, y in points) + 0.27)
                for _, points in sorted(spares.items())]
    return die, fixed, clusters, blockages


def kind(master):
    if master == "rlp_bank":
        return "bank"
    if master.startswith("fakeram"):
        return "memory"
    if master == "rlp_pll":
        return "pll"
    return None


def macro_box(macro, sizes):
    width, height = sizes[macro["master"]]
    if macro["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(macro["x"], macro["y"], macro["x"] + width, macro["y"] + height)


def origin_mark(box, orient, size):
    """A triangle in the corner that holds the macro's own origin."""
    left = orient not in ("FN", "S")
    bottom = orient not in ("FS", "S")
    x = box.left if left else box.right
    y = box.bottom if bottom else box.top
    dx = size if left else -size
    dy = size if bottom else -size
    return db.DPolygon([db.DPoint(x, y), db.DPoint(x + dx, y), db.DPoint(x, y + dy)])


def text(string, height, centre, rotate=False):
    """A label centred on a point, drawn in the view's stick font."""
    label = db.DText(string, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(centre.x, centre.y)))
    label.size = height
    label.halign = db.DText.HAlignCenter
    label.valign = db.DText.VAlignCenter
    return label


def main():
    parser = argparse.ArgumentParser(description="Draw a routed layout as a PNG picture with its macros named")
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF of the same layout, for outlines")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the macro sizes")
    parser.add_argument("--layers", default="20/0,30/0", help="layer/datatype pairs drawn faintly underneath")
    parser.add_argument("--height", type=int, default=960, help="picture height in pixels")
    args = parser.parse_args()

    # Read the outlines
    print(f"draw: reading {args.def_file}")
    die, fixed, clusters, blockages = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    macros = [component for component in fixed if kind(component["master"])]
    unsized = sorted({macro["master"] for macro in macros if macro["master"] not in sizes})
    if not die or not macros or unsized:
        print(f"draw: no die outline, no macro or no size for {', '.join(unsized) or 'none'}", file=sys.stderr)
        return 1
    print(f"draw: {len(macros)} macros, {len(blockages)} placement blockages")

    # Load the layout
    print(f"draw: reading {args.gds}")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("bitmap-oversampling", "2")
    view.load_layout(args.gds, True)
    view.max_hier()
    layout = view.active_cellview().layout()
    top = view.active_cellview().cell
    layers = {name: layout.layer(db.LayerInfo(1000 + index, 0, name)) for index, name in enumerate(STYLES)}

    def add(name, shape):
        top.shapes(layers[name]).insert(shape)

    # Draw the die and its notch
    outline = db.DPolygon([db.DPoint(x, y) for x, y in die])
    add("die", outline)
    shape = outline.to_itype(layout.dbu)
    for polygon in (db.Region(shape.bbox()) - db.Region(shape)).each():
        add("notch", polygon)
        add("label", text("notch", 7.0, polygon.to_dtype(layout.dbu).bbox().center()))

    # Draw the macros with their names and orientations
    memories = []
    for macro in macros:
        box = macro_box(macro, sizes)
        name = macro["name"]
        orient = ORIENTATIONS.get(macro["orient"], macro["orient"])
        group = kind(macro["master"])
        add(group, box)
        if group == "bank":
            add("mark", origin_mark(box, macro["orient"], 8.0))
            add("label", text(name, 7.0, box.center() + db.DVector(0, 6)))
            add("small label", text(f"{macro['master']} {orient}", 5.0, box.center() - db.DVector(0, 6)))
        elif group == "memory":
            add("mark", origin_mark(box, macro["orient"], 6.0))
            short = name.split(".")[1] if name.count(".") >= 2 else name
            add("label", text(f"{short} {orient}", 5.0, box.center(), rotate=True))
            memories.append(box)
        else:
            add("label", text(macro["master"], 5.0, box.center()))
        print(f"draw: {name} {macro['master']} {orient} at ({box.left:.2f}, {box.bottom:.2f})")
    if memories:
        spine = memories[0]
        for box in memories[1:]:
            spine = spine + box
        add("small label", text("map macros", 5.0, db.DPoint(spine.center().x, spine.top + 5.0)))

    # Draw the keep-out
    for box in blockages:
        add("keep-out", box)
        add("small label", text("keep-out", 4.0, db.DPoint(box.center().x, box.top + 4.0)))

    # Mark the spare clusters
    # Each cluster is drawn at least 3 um wide so that it shows at the
    # picture's scale.
    for box in clusters:
        add("spare", box.enlarged(max(0.0, (3.0 - box.width()) / 2), max(0.0, (3.0 - box.height()) / 2)))
    if clusters:
        print(f"draw: {len(clusters)} spare clusters")

    # Show the background faintly and the overlay over it
    view.clear_layers()

    def show(source, fill, frame, dither, width):
        props = lay.LayerPropertiesNode()
        props.source = f"{source}@1"
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = dither
        props.width = width
        view.insert_layer(view.end_layers(), props)

    for index, pair in enumerate(pair for pair in args.layers.split(",") if pair):
        shade = SHADES[index % len(SHADES)]
        show(pair, shade, shade, 0, 0)
    for index, name in enumerate(STYLES):
        show(f"{1000 + index}/0", *STYLES[name])

    # Write the picture
    box = outline.bbox().enlarged(4.0, 4.0)
    width = round(args.height * box.width() / box.height())
    view.zoom_box(box)
    view.save_image(args.png, width, args.height)
    print(f"draw: wrote {args.png} ({width} x {args.height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
