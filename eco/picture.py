#!/usr/bin/env python3
"""Picture of the ECO's part of the layout: cells by unit, with the ECO's new cells marked."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# GDS-style layer, colour
OLD_CELLS = (300, 0xb0b0b0)
STRIP_CELLS = (301, 0x7f9fbf)
NEW_CELLS = (302, 0xe02020)
MACROS = (303, 0x7f3fbf)
STRIP = r"^(u_fault_collect|u_error_unit|u_link)"


def new_cells(report):
    """The cells that the ECO report lists as added."""
    names = set()
    with open(report) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["added"]:
                names.add(words[1])
    if not names:
        raise ValueError(f"{report} lists no added cell")
    return names


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology of the seven-metal platform")
    parser.add_argument("--report", required=True, help="the ECO stage's report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--margin", type=float, default=12.0, help="microns around the new cells")
    args = parser.parse_args(argv)

    try:
        added = new_cells(args.report)
    except (OSError, ValueError) as error:
        print(f"FAIL picture: {error}")
        return 1
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.top_cell()
    sizes = {}
    for path in options.lefdef_config.lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"] and len(words) >= 4:
                    sizes[macro] = (float(words[1]), float(words[3]))

    layers = {key: layout.layer(key[0], 0) for key in (OLD_CELLS, STRIP_CELLS, NEW_CELLS, MACROS)}
    window = db.DBox()
    found = set()
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.name not in sizes or re.match(r"^(FILLER|TAPCELL|DECAP)", cell.name):
            continue
        box = db.DBox(0, 0, *sizes[cell.name]).transformed(instance.dcplx_trans)
        name = str(instance.property(1) or "").replace("\\", "")
        if cell.name.startswith("fakeram"):
            key = MACROS
        elif name in added:
            key = NEW_CELLS
            found.add(name)
            window += box
        elif re.search(STRIP, name):
            key = STRIP_CELLS
        else:
            key = OLD_CELLS
        top.shapes(layers[key]).insert(box)
    if found != added:
        print(f"FAIL picture: {len(added - found)} added cells are not in {args.def_path}")
        return 1

    # new cells drawn last, with a wide frame, so that each shows as a dot
    view = lay.LayoutView()
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for key in (OLD_CELLS, STRIP_CELLS, MACROS, NEW_CELLS):
        properties = lay.LayerProperties()
        properties.source = f"{key[0]}/0@{index + 1}"
        properties.fill_color = key[1]
        properties.frame_color = key[1]
        properties.dither_pattern = 0
        properties.width = 3 if key == NEW_CELLS else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    window = window.enlarged(args.margin, args.margin) & top.dbbox()
    view.zoom_box(window)
    height = round(args.width * window.height() / window.width())
    view.save_image(args.out, args.width, height)
    print(f"picture: wrote {args.out}, {args.width} x {height} pixels, {len(found)} new cells in "
          f"x {window.left:.0f} to {window.right:.0f} um, y {window.bottom:.0f} to {window.top:.0f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
