#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layout."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="macros that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the cell layouts
    cell_layouts = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)
        print(f"gds: read {layout.cells()} cells from {path}")

    # Read the DEF with the platform's layer map
    # The technology file names its LEF relative to the DEF's folder, so every
    # LEF is given here with its full path. Cells then come from the layouts
    # above, and only a macro without a layout keeps its LEF outline.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layouts = cell_layouts
    config.macro_resolution_mode = 0

    design = db.Layout()
    design.read(args.def_file, options)
    top = design.top_cell()
    print(f"gds: read {args.def_file}, top cell {top.name}")

    # Check that every placed cell has a layout
    empty = []
    for index in top.each_child_cell():
        cell = design.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            empty.append(cell.name)
    missing = [name for name in empty if name not in args.allow_empty]
    for name in empty:
        print(f"gds: {name} has no layout" + ("" if name in missing else ", as expected"))
    if missing:
        print("gds: cells without layout: " + " ".join(missing), file=sys.stderr)
        return 1

    # Write the stream
    design.write(args.out)
    print(f"gds: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
