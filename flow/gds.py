# ==============================================================================
# gds.py : final DEF merged with the cell and macro layouts
# ==============================================================================

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Technology and LEF views
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = [os.path.abspath(path) for path in args.lef]

    # The technology names its layer map relative to itself, but the reader
    # would look for it beside the DEF.
    if config.map_file and not os.path.isabs(config.map_file):
        config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), config.map_file)

    # The cells' layouts stand in for their LEF views, by the FOREIGN name.
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_layouts = libraries
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)

    # Every cell under the top needs a layout of its own.
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and not cell.name.startswith("VIA"):
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells without a layout, such as {', '.join(sorted(empty)[:5])}")

    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)

    layout.write(args.out)
    print(f"gds: {args.out}, {layout.cells()} cells, top {args.top}")


if __name__ == "__main__":
    main()
