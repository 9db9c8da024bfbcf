#!/usr/bin/env python3
"""Stream the final DEF to GDS and merge the kit's cell and macro layouts."""
import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--map", required=True, help="DEF to GDS layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--allow-empty", default="^$")
    args = parser.parse_args()

    # Read the DEF with every LEF named by its full path
    # The technology's own LEF list counts from the DEF's folder, and a LEF that is not found only warns and drops vias.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.map_file = os.path.abspath(args.map)
    config.read_lef_with_def = False
    missing = [path for path in config.lef_files + [config.map_file] if not os.path.isfile(path)]
    if missing:
        sys.exit(f"gds: missing {' '.join(missing)}")
    layout = db.Layout()
    print(f"gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF holds no cell {args.top}")

    # Replace the abstract views of the kit's cells with their layouts
    provided = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        provided.update(cell.name for cell in library.each_cell())
    used = {layout.cell(index).name for index in top.called_cells()}
    for index in top.called_cells():
        if layout.cell(index).name in provided:
            layout.cell(index).clear()
    for path in args.gds:
        print(f"gds: merging {path}")
        layout.read(path)

    # Fail on a cell without layout
    allowed = re.compile(args.allow_empty)
    empty = sorted(name for name in used
                   if layout.cell(name) is not None and layout.cell(name).is_empty() and not allowed.search(name))
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout, first {empty[0]}")

    # Keep only the design's tree
    for index in [cell.cell_index() for cell in layout.top_cells()]:
        if index != top.cell_index():
            layout.prune_cell(index, -1)
    layout.write(args.output)
    print(f"gds: wrote {args.output} with {len(used)} cell views")


if __name__ == "__main__":
    main()
