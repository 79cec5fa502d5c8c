#!/usr/bin/env python3
"""Check that the GDS and the LEF abstract hold no shape above M7."""

import argparse
import re
import sys
from pathlib import Path

# ASAP7's GDS layers above M7 (V7, M8, V8, M9, V9), any datatype
UPPER_GDS_LAYERS = {75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}
UPPER_LEF_LAYERS = {"V7", "M8", "V8", "M9", "V9", "Pad"}
LOWER_GDS_LAYERS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7"}


def gds_layers(path):
    """Shape count on each GDS layer over the whole hierarchy."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if shapes:
            counts[info.layer] = counts.get(info.layer, 0) + shapes
    return counts


def lef_layers(path):
    """Layers that the macros' pins and obstructions use, with a count."""
    counts = {}
    in_macro = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            in_macro = True
        elif in_macro and words[:1] == ["LAYER"] and len(words) >= 2:
            name = words[1].rstrip(";")
            counts[name] = counts.get(name, 0) + 1
    if not in_macro:
        raise ValueError(f"{path}: no MACRO")
    return counts


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args(argv)

    failed = 0
    try:
        counts = gds_layers(args.gds) if Path(args.gds).is_file() else None
        if counts is None:
            raise ValueError(f"{args.gds} is missing")
        if not any(layer in counts for layer in LOWER_GDS_LAYERS):
            raise ValueError(f"{args.gds} has no metal at all")
        upper = {UPPER_GDS_LAYERS[layer]: count for layer, count in counts.items() if layer in UPPER_GDS_LAYERS}
        if upper:
            print("FAIL gds: shapes above M7: " + ", ".join(f"{n} on {name}" for name, n in sorted(upper.items())))
            failed += 1
        else:
            metal = ", ".join(f"{name} {counts[layer]}" for layer, name in LOWER_GDS_LAYERS.items() if layer in counts)
            print(f"PASS gds: no shape above M7 ({metal})")
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL gds: check could not run: {error}")
        failed += 1

    try:
        layers = lef_layers(args.lef)
        upper = sorted(set(layers) & UPPER_LEF_LAYERS)
        if upper:
            print("FAIL lef: shapes on " + ", ".join(upper))
            failed += 1
        else:
            print(f"PASS lef: pins and obstructions on {' '.join(sorted(layers))} only")
    except (OSError, ValueError) as error:
        print(f"FAIL lef: check could not run: {error}")
        failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
