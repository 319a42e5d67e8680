"""GDS of the final layout."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
    parser.add_argument("cells", nargs="+", help="GDS files of the cells and macros")
    args = parser.parse_args()

    # Read the DEF with every LEF named in full
    # The technology file names its LEFs and layer map relative to the DEF's folder, and a DEF read from
    # elsewhere then loses its vias with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    map_file = config.map_file
    if map_file and not os.path.isabs(map_file):
        config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), map_file)
    layout = db.Layout()
    print(f"reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # Replace the cells' abstracts with their layouts
    # Vias keep the geometry that the DEF and the technology LEF gave them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.cells:
        print(f"merging {path}")
        layout.read(path)

    # Keep the design's own tree alone
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    # Check that every placed cell has a layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    failures = 0
    for cell in merged.each_cell():
        if cell.name == args.top:
            continue
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            print(f"cell {cell.name} has no layout")
            failures += 1
        if cell.parent_cells() == 0:
            print(f"cell {cell.name} is not placed in {args.top}")
            failures += 1
    if failures:
        sys.exit(f"{failures} cells are empty or unplaced")

    merged.write(args.gds)
    print(f"wrote {args.gds} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
