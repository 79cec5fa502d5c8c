#!/usr/bin/env python3
"""Stream the final DEF to GDS, with the kit's cell layouts merged in."""

import argparse
import re
import sys

import klayout.db as db


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology of the seven-metal platform")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--top", required=True)
    parser.add_argument("--empty", default="", help="cells that may stay empty (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    # The technology names its LEF files by absolute paths, so the DEF can
    # be read from any folder without losing its vias.
    tech = db.Technology()
    tech.load(args.tech)
    layout = db.Layout()
    layout.read(args.def_path, tech.load_layout_options)
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL gds: the DEF has no cell {args.top}")
        return 1

    # Cells take their layout from the kit's GDS, not from their LEF views;
    # vias that the DEF defines stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    # The SRAMs have no layout in the kit and stay empty, as black boxes
    # that sign-off compares at their pins; any other empty cell is an error.
    allowed = re.compile(args.empty) if args.empty else None
    errors = 0
    empty = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                empty += 1
            else:
                print(f"FAIL gds: cell {cell.name} has no layout")
                errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"FAIL gds: cell {cell.name} is not placed")
            errors += 1
    if errors:
        return 1
    merged.write(args.out)
    print(f"gds: wrote {args.out}, {merged.cells()} cells, {empty} empty macro cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
