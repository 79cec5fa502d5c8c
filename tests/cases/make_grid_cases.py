#!/usr/bin/env python3
"""Write the small stacks and grids that tests/test_platform.py reads."""

from pathlib import Path

HERE = Path(__file__).resolve().parent

# name, direction, pitch, width, spacing, (wide width, wide spacing); ASAP7's values
LAYERS = [
    ("M1", "VERTICAL", 0.036, 0.018, 0.018, None),
    ("M2", "HORIZONTAL", 0.036, 0.018, 0.018, None),
    ("M3", "VERTICAL", 0.036, 0.018, 0.018, None),
    ("M4", "HORIZONTAL", 0.048, 0.024, 0.024, None),
    ("M5", "VERTICAL", 0.048, 0.024, 0.024, None),
    ("M6", "HORIZONTAL", 0.064, 0.032, 0.032, (0.033, 0.072)),
    ("M7", "VERTICAL", 0.064, 0.032, 0.032, (0.033, 0.072)),
]

# layer, axis, first track and step in DEF units, span of the 20 x 10 um die
TRACKS = [
    ("M1", "X", 18, 36, 20000), ("M2", "Y", 18, 36, 10000), ("M3", "X", 18, 36, 20000),
    ("M4", "Y", 24, 48, 10000), ("M5", "X", 24, 48, 20000), ("M6", "Y", 16, 64, 10000),
    ("M7", "X", 16, 64, 20000),
]


def technology(with_m8):
    out = ["# Written by tests/cases/make_grid_cases.py: a small stack for the platform tests.",
           "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
           "UNITS", " DATABASE MICRONS 1000 ;", "END UNITS", ""]
    stack = list(LAYERS)
    if with_m8:
        stack.append(("M8", "HORIZONTAL", 0.080, 0.040, 0.040, None))
    for index, (name, direction, pitch, width, spacing, wide) in enumerate(stack):
        if index:
            out += [f"LAYER V{index}", "  TYPE CUT ;", f"  WIDTH {width:.3f} ;",
                    f"  SPACING {spacing:.3f} ;", f"END V{index}", ""]
        out += [f"LAYER {name}", "  TYPE ROUTING ;", f"  DIRECTION {direction} ;",
                f"  PITCH {pitch:.3f} ;", f"  WIDTH {width:.3f} ;", f"  SPACING {spacing:.3f} ;"]
        if wide:
            out += ["  SPACINGTABLE", "  PARALLELRUNLENGTH 0.0",
                    f"  WIDTH 0.0 {spacing:.3f}", f"  WIDTH {wide[0]:.3f} {wide[1]:.3f} ;"]
        out += [f"END {name}", ""]
    for index in range(1, len(stack)):
        low, high = stack[index - 1][0], stack[index][0]
        out += [f"VIA VIA{index}{index + 1} Default",
                f"  LAYER {low} ;", "  RECT -0.016 -0.016 0.016 0.016 ;",
                f"  LAYER V{index} ;", "  RECT -0.009 -0.009 0.009 0.009 ;",
                f"  LAYER {high} ;", "  RECT -0.016 -0.016 0.016 0.016 ;",
                f"END VIA{index}{index + 1}", ""]
    out += ["END LIBRARY", ""]
    return "\n".join(out)


def grid(name, m7_straps, with_grid=True):
    out = ["# Written by tests/cases/make_grid_cases.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;',
           'BUSBITCHARS "[]" ;', f"DESIGN {name} ;", "UNITS DISTANCE MICRONS 1000 ;",
           "DIEAREA ( 0 0 ) ( 20000 10000 ) ;"]
    for layer, axis, start, step, span in TRACKS:
        count = (span - start) // step
        if start + (count - 1) * step >= span:
            count -= 1
        out.append(f"TRACKS {axis} {start} DO {count} STEP {step} LAYER {layer} ;")
    if with_grid:
        wires = [f"M7 544 + SHAPE STRIPE ( {x} 0 ) ( {x} 10000 )" for x in m7_straps]
        wires += [f"M6 288 + SHAPE STRIPE ( 0 {y} ) ( 20000 {y} )" for y in (2500, 7500)]
        wires += ["M6 0 + SHAPE STRIPE ( 5000 2500 ) VIA67_ARRAY"]
        out += ["SPECIALNETS 1 ;", "- VDD ( * VDD ) + USE POWER", "  + ROUTED " + wires[0]]
        out += ["    NEW " + wire for wire in wires[1:]]
        out += ["  ;", "END SPECIALNETS"]
    out += ["NETS 1 ;", "- n1 ( u1 Y ) ( u2 A ) + USE SIGNAL",
            "  + ROUTED M2 ( 1000 1000 ) ( 5000 * ) VIA23",
            "    NEW M3 ( 5000 1000 ) ( * 4000 )",
            "    NEW M3 ( 5000 4000 ) RECT ( -9 -9 9 9 )",
            "  ;", "END NETS", "END DESIGN", ""]
    return "\n".join(out)


def main():
    (HERE / "tech_seven_metal.lef").write_text(technology(False))
    (HERE / "tech_with_m8.lef").write_text(technology(True))
    (HERE / "grid_within_budget.def").write_text(grid("grid_within_budget", [5000, 15000]))
    (HERE / "grid_over_budget.def").write_text(grid("grid_over_budget", list(range(1000, 20000, 2000))))
    (HERE / "grid_missing.def").write_text(grid("grid_missing", [], with_grid=False))


if __name__ == "__main__":
    main()
