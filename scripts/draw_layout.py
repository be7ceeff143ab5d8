#!/usr/bin/env python3
"""Layout picture"""
import argparse
import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="Draw a GDS as a PNG picture")
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--layers", default="19/0,20/0,30/0,40/0,50/0,60/0,70/0,80/0,90/0",
                        help="comma-separated layer/datatype pairs to show (default: the metals)")
    parser.add_argument("--properties", default="", help="a KLayout layer properties file")
    parser.add_argument("--solid", action="store_true", help="fill shapes solid rather than hatched")
    args = parser.parse_args()

    # Load the layout with every layer
    print(f"draw: reading {args.gds}")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, True)
    if args.properties:
        view.load_layer_props(args.properties)
    view.max_hier()

    # Keep only the layers asked for, drawn solid in a colour each
    wanted = [tuple(int(x) for x in pair.split("/")) for pair in args.layers.split(",")]
    colours = [0x2b6cb0, 0xdd6b20, 0x38a169, 0xd53f8c, 0x805ad5, 0xd69e2e, 0x319795, 0xe53e3e, 0x4a5568]
    it = view.begin_layers()
    while not it.at_end():
        props = it.current()
        key = (props.source_layer, props.source_datatype)
        props.visible = key in wanted
        if key in wanted:
            colour = colours[wanted.index(key) % len(colours)]
            props.fill_color = colour
            props.frame_color = colour
            props.dither_pattern = 0 if args.solid else 1
        view.set_layer_properties(it, props)
        it.next()

    # Write the picture at the requested width
    box = view.active_cellview().cell.dbbox()
    height = max(1, int(args.width * box.height() / box.width()))
    view.zoom_box(box)
    view.save_image(args.png, args.width, height)
    print(f"draw: wrote {args.png} ({args.width} x {height})")


if __name__ == "__main__":
    main()
