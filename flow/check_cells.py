#!/usr/bin/env python3
"""Hold the final Trough-CPC layout to its threshold-voltage mix.

The share counts the standard cells of the layout's DEF: every logic,
buffer, clock, hold and tie cell. Fill and tap cells carry no logic and are
left out, as are the SRAMs, so that the share is of the cells that switch.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT_PCT = 28.0

# ASAP7 names a cell's threshold by its last suffix: _R, _L and _SL
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACRO = re.compile(r"^fakeram")


class CellError(Exception):
    pass


def read_components(path):
    """Master of every component in the COMPONENTS section, with a count."""
    path = Path(path)
    if not path.is_file():
        raise CellError(f"{path} is missing")
    masters = Counter()
    declared = None
    inside = False
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "COMPONENTS":
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if words[0] == "-":
                if len(words) < 3:
                    raise CellError(f"{path.name}:{number}: component line not understood: '{line.strip()}'")
                masters[words[2]] += 1
        else:
            raise CellError(f"{path.name}: no complete COMPONENTS section")
    if sum(masters.values()) != declared:
        raise CellError(f"{path.name}: {sum(masters.values())} components read, {declared} declared")
    return masters


def classify(masters):
    """Counts by threshold of the logic cells and of the physical ones."""
    logic = Counter()
    physical = Counter()
    macros = 0
    for master, count in masters.items():
        if MACRO.match(master):
            macros += count
            continue
        match = CELL_NAME.match(master)
        if not match:
            raise CellError(f"no threshold in the cell name {master}")
        threshold = THRESHOLDS[match.group(1)]
        (physical if PHYSICAL.match(master) else logic)[threshold] += count
    return logic, physical, macros


def share(counts, threshold):
    total = sum(counts.values())
    return 100.0 * counts[threshold] / total if total else 0.0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True, help="the final DEF")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT, help="largest SLVT share, percent")
    args = parser.parse_args(argv)

    try:
        logic, physical, macros = classify(read_components(args.def_path))
        if not logic:
            raise CellError(f"{args.def_path} holds no standard cell")
    except (CellError, OSError, ValueError) as error:
        print(f"FAIL cells_slvt: could not run: {error}")
        return 1

    total = sum(logic.values())
    mix = ", ".join(f"{name} {logic[name]} ({share(logic, name):.1f}%)" for name in ("SLVT", "LVT", "RVT"))
    print(f"NOTE {total} logic cells: {mix}")
    both = logic + physical
    print(f"NOTE left out: {sum(physical.values())} fill and tap cells, {macros} SRAMs; "
          f"with fill and tap the SLVT share would be {share(both, 'SLVT'):.1f}%")
    slvt = share(logic, "SLVT")
    passed = slvt <= args.limit
    print(f"{'PASS' if passed else 'FAIL'} cells_slvt: SLVT {slvt:.1f}% of {total} logic cells, "
          f"limit {args.limit:.0f}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
