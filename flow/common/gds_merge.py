#!/usr/bin/env python3
"""GDS of a routed block from its DEF, the cells' GDS and the macros."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS of cells and macros")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--top", required=True, help="name of the design's top cell")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    # Read the DEF with the technology's layer map and LEF given by full path,
    # because the technology names its LEF relative to the DEF's folder
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")
    print(f"gds: read {args.def_file}, {layout.cells()} cells")

    # Empty every cell that the DEF placed, so that the GDS files fill them
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(path)
        print(f"gds: merged {path}")

    # Copy the top cell's tree into a layout of its own
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(layout.cell(args.top))

    # Fail on cells without layout, except those allowed
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index():
            continue
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            missing.append(cell.name)
        elif cell.is_empty():
            print(f"gds: {cell.name} has no layout, allowed")
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout: {' '.join(sorted(missing)[:20])}")

    # Write no time stamps, so that a rebuild of the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.out, options)
    print(f"gds: wrote {args.out}, {merged.cells()} cells")


if __name__ == "__main__":
    main()
