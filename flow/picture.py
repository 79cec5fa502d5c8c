#!/usr/bin/env python3
"""Layout picture for the README: cells by unit and the SRAMs, from a DEF."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# unit, GDS-style layer for its cells, colour; the first match wins
UNITS = [
    ("clock and hold cells", r"^(clkbuf|clkload|hold|sram_clock_buffer)", 0x404040),
    ("even banks", r"^gen_bank\[\d*[02468]\]", 0x3f7fbf),
    ("odd banks", r"^gen_bank\[\d*[13579]\]", 0x5fafdf),
    ("fault collection", r"^u_fault_collect", 0xdf5f5f),
    ("error unit and link", r"^(u_error_unit|u_link)", 0x9fdf5f),
    ("capture, decode and dispatch", r"^(u_tap_capture|u_decode|u_dispatch)", 0xdfbf3f),
    ("other cells", r".", 0x9f9f9f),
]
MACRO_COLOUR = 0x7f3fbf


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology of the seven-metal platform")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args(argv)

    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.top_cell()

    # cell sizes from the LEF files that the technology names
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

    # Each placed cell's outline goes onto the layer of its unit; fill
    # cells and taps stay out, so that empty rows show as empty.
    unit_layers = [layout.layer(300 + index, 0) for index in range(len(UNITS))]
    macro_layer = layout.layer(400, 0)
    patterns = [re.compile(pattern) for _, pattern, _ in UNITS]
    macros = 0
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.name not in sizes:
            continue
        box = db.DBox(0, 0, *sizes[cell.name]).transformed(instance.dcplx_trans)
        if cell.name.startswith("fakeram"):
            top.shapes(macro_layer).insert(box)
            macros += 1
            continue
        if re.match(r"^(FILLER|TAPCELL|DECAP)", cell.name):
            continue
        name = str(instance.property(1) or "").replace("\\", "")
        for layer, pattern in zip(unit_layers, patterns):
            if pattern.search(name):
                top.shapes(layer).insert(box)
                break
    if not macros:
        print(f"FAIL picture: no SRAM in {args.def_path}")
        return 1

    view = lay.LayoutView()
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for layer, (_, _, colour) in zip(unit_layers, UNITS):
        properties = lay.LayerProperties()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    properties = lay.LayerProperties()
    properties.source = f"400/0@{index + 1}"
    properties.fill_color = MACRO_COLOUR
    properties.frame_color = 0xffffff
    properties.dither_pattern = 0
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    die = top.bbox()
    height = round(args.width * die.height() / die.width())
    view.save_image(args.out, args.width, height)
    print(f"picture: wrote {args.out}, {args.width} x {height} pixels, {macros} SRAMs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
