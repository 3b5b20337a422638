#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the layouts of its cells and blocks merged in."""

import argparse
import sys

import klayout.db as db


def read_def(def_path, lefs, map_file):
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.dbu = 0.001
    lefdef.map_file = map_file
    lefdef.lef_files = lefs
    lefdef.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="name of the design")
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and blocks' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    layout = read_def(args.def_path, args.lef, args.map)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_path} has no cell {args.top}")

    # The DEF reader draws each LEF macro as a cell of its own. These are
    # emptied and filled from the layouts; vias drawn from the LEF stay.
    macros = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            macros.add(cell.name)
            cell.clear()

    # A block's layout holds its own copies of the kit's cells, the same as
    # the kit's, so a later file replaces a cell of the same name.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in args.gds:
        layout.read(path, options)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(layout.cell(args.top))

    empty = sorted(name for name in macros if result.cell(name) is not None and result.cell(name).is_empty())
    if empty:
        sys.exit(f"no layout for {len(empty)} cells: {' '.join(empty[:20])}")
    orphans = [cell.name for cell in result.each_cell() if cell.name != args.top and cell.parent_cells() == 0]
    if orphans:
        sys.exit(f"cells outside {args.top}: {' '.join(orphans[:20])}")

    result.write(args.out)
    print(f"wrote {args.out}: {len(macros)} cell masters filled from {len(args.gds)} layouts")


if __name__ == "__main__":
    main()
