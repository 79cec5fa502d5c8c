#!/usr/bin/env python3
"""Trim the block's LEF abstract and check it against the routed DEF."""

import argparse
import re
import sys
from pathlib import Path

SIGNAL_LAYERS = [f"M{n}" for n in range(1, 8)]
SUPPLY_LAYER = "M7"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
# pins match when their centres lie this close (um); the LEF is written
# at the database's 1 nm grid, so only rounding is allowed for
PIN_TOLERANCE_UM = 0.001

# statements of a macro that the parser knows, apart from PIN, PORT and OBS
MACRO_WORDS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY"}
PIN_WORDS = {"DIRECTION", "USE", "SHAPE", "PROPERTY"}

DEF_ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class AbstractError(Exception):
    pass


def tech_layer_types(path):
    """Layer name to LEF type (ROUTING, CUT, IMPLANT, MASTERSLICE)."""
    types = {}
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name = words[1]
        elif name and words[:1] == ["TYPE"] and len(words) >= 2:
            types[name] = words[1].rstrip(";")
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
            name = None
    if not types:
        raise AbstractError(f"{path}: no layers")
    return types


def trim_obstructions(text, keep):
    """The LEF without the OBS groups on layers outside keep, and the layers dropped."""
    lines = text.splitlines(keepends=True)
    out = []
    dropped = {}
    in_obs = False
    skipping = None
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
            skipping = None
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1].rstrip(";")
            skipping = None if layer in keep else layer
            if skipping:
                dropped[layer] = 0
                continue
        elif in_obs and skipping:
            dropped[skipping] += 1
            continue
        out.append(line)
    return "".join(out), dropped


def read_lef_macro(path):
    """Outline, pins and obstructions of the file's one macro, in microns."""
    macro = None
    pins = {}
    obstructions = []
    pin = None
    section = None
    layer = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        head = words[0]
        if macro is None:
            if head == "MACRO":
                if len(words) < 2:
                    raise AbstractError(f"{path}:{number}: MACRO without a name")
                macro = {"name": words[1], "size": None, "origin": (0.0, 0.0), "foreign": None, "class": None}
            continue
        if section is None:
            if head == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                pins[pin["name"]] = pin
                section = "pin"
            elif head == "OBS":
                section = "obs"
                layer = None
            elif head == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif head == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif head == "FOREIGN":
                macro["foreign"] = (words[1], float(words[2]), float(words[3])) if len(words) >= 4 else (words[1], 0.0, 0.0)
            elif head == "CLASS":
                macro["class"] = words[1]
            elif head == "END":
                if len(words) >= 2 and words[1] == macro["name"]:
                    return macro, pins, obstructions
                raise AbstractError(f"{path}:{number}: unexpected {line.strip()}")
            elif head not in MACRO_WORDS:
                raise AbstractError(f"{path}:{number}: statement not understood: {line.strip()}")
        elif section == "pin":
            if head == "PORT":
                section = "port"
                layer = None
            elif head == "DIRECTION":
                pin["direction"] = words[1]
            elif head == "USE":
                pin["use"] = words[1]
            elif head == "END":
                section = None
            elif head not in PIN_WORDS and not head.startswith("ANTENNA"):
                raise AbstractError(f"{path}:{number}: pin statement not understood: {line.strip()}")
        elif section in ("port", "obs"):
            if head == "LAYER":
                layer = words[1]
            elif head == "RECT":
                if layer is None:
                    raise AbstractError(f"{path}:{number}: RECT before any LAYER")
                values = [float(word) for word in words[1:5]]
                box = (min(values[0], values[2]), min(values[1], values[3]),
                       max(values[0], values[2]), max(values[1], values[3]))
                if section == "port":
                    pin["shapes"].append((layer, box))
                else:
                    obstructions.append((layer, box))
            elif head == "END":
                section = "pin" if section == "port" else None
            else:
                raise AbstractError(f"{path}:{number}: shape statement not understood: {line.strip()}")
    raise AbstractError(f"{path}: no MACRO" if macro is None else f"{path}: MACRO {macro['name']} never ends")


def def_statements(lines, section):
    """The ';'-terminated statements of one DEF section."""
    inside = False
    buffer = []
    for line in lines:
        stripped = line.strip()
        if not inside:
            if stripped.startswith(section + " "):
                inside = True
            continue
        if stripped.startswith("END " + section):
            return
        buffer.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(buffer)
            buffer = []
    raise AbstractError(f"no END {section} in the DEF")


def read_def(path, routing_layers):
    """Die, pins and the routing layers that wires and pins use, in microns."""
    with open(path) as handle:
        lines = handle.readlines()
    units = None
    die = None
    for line in lines[:200]:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            die = (min(p[0] for p in points), min(p[1] for p in points),
                   max(p[0] for p in points), max(p[1] for p in points))
    if units is None or die is None:
        raise AbstractError(f"{path}: no UNITS or DIEAREA in its head")
    die = tuple(value / units for value in die)

    pins = {}
    for statement in def_statements(lines, "PINS"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if words[0] != "-":
            raise AbstractError(f"{path}: pin statement not understood: {statement[:80]}")
        pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
        ports = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "PORT":
                ports.append({"shapes": [], "at": None})
            elif word in ("DIRECTION", "USE"):
                pin[word.lower()] = words[index + 1]
            elif word == "LAYER":
                if not ports:
                    ports.append({"shapes": [], "at": None})
                numbers = [int(w) for w in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", w)][:4]
                if len(numbers) != 4:
                    raise AbstractError(f"{path}: pin {pin['name']}: LAYER without a rectangle")
                ports[-1]["shapes"].append((words[index + 1], numbers))
            elif word in ("FIXED", "PLACED", "COVER"):
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                if orient not in DEF_ORIENTATIONS:
                    raise AbstractError(f"{path}: pin {pin['name']}: orientation {orient}")
                ports[-1]["at"] = (x, y, orient)
            index += 1
        for port in ports:
            if port["at"] is None:
                raise AbstractError(f"{path}: pin {pin['name']} is not placed")
            x, y, orient = port["at"]
            turn = DEF_ORIENTATIONS[orient]
            for layer, (x0, y0, x1, y1) in port["shapes"]:
                corners = [turn(x0, y0), turn(x1, y1)]
                xs = [x + c[0] for c in corners]
                ys = [y + c[1] for c in corners]
                pin["shapes"].append((layer, (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)))
        pins[pin["name"]] = pin

    used = set()
    wiring = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER)|\bNEW)\s+(\S+)")
    section = None
    for line in lines:
        if line.startswith(("NETS ", "SPECIALNETS ")):
            section = line.split()[0]
        elif section and line.startswith("END " + section):
            section = None
        elif section:
            for layer in wiring.findall(line):
                if layer in routing_layers:
                    used.add(layer)
    for pin in pins.values():
        used.update(layer for layer, _ in pin["shapes"])
    return die, pins, used


def edge_of(box, width, height, slack=PIN_TOLERANCE_UM):
    x0, y0, x1, y1 = box
    edges = []
    if abs(x0) <= slack:
        edges.append("W")
    if abs(x1 - width) <= slack:
        edges.append("E")
    if abs(y0) <= slack:
        edges.append("S")
    if abs(y1 - height) <= slack:
        edges.append("N")
    return "".join(edges)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def strap_columns(shapes, height):
    """x ranges of the supply's M7 shapes that run the outline's full height."""
    columns = {}
    for layer, (x0, y0, x1, y1) in shapes:
        if layer == SUPPLY_LAYER and y0 <= PIN_TOLERANCE_UM and y1 >= height - PIN_TOLERANCE_UM:
            columns[(round(x0, 3), round(x1, 3))] = True
    return sorted(columns)


def check(lef_path, def_path, tech_layers=SIGNAL_LAYERS):
    """Faults of the abstract against the routed DEF, and a summary of what passed."""
    faults = []
    notes = []
    macro, lef_pins, obstructions = read_lef_macro(lef_path)
    die, def_pins, def_layers = read_def(def_path, set(tech_layers))

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    if macro["size"] is None:
        faults.append("outline: the abstract has no SIZE")
    elif abs(macro["size"][0] - width) > PIN_TOLERANCE_UM or abs(macro["size"][1] - height) > PIN_TOLERANCE_UM:
        faults.append(f"outline: SIZE {macro['size'][0]} by {macro['size'][1]}, the DEF's die {width:.3f} by {height:.3f}")
    if abs(macro["origin"][0] + die[0]) > PIN_TOLERANCE_UM or abs(macro["origin"][1] + die[1]) > PIN_TOLERANCE_UM:
        faults.append(f"outline: ORIGIN {macro['origin']} does not put the die at 0 0")
    if macro["class"] != "BLOCK":
        faults.append(f"outline: CLASS {macro['class']}, not BLOCK")
    notes.append(f"outline {width:.3f} x {height:.3f} um")

    # layers
    lef_layers = {layer for pin in lef_pins.values() for layer, _ in pin["shapes"]}
    lef_layers |= {layer for layer, _ in obstructions}
    stray = sorted(lef_layers - set(SIGNAL_LAYERS))
    if stray:
        faults.append(f"layers: shapes on {', '.join(stray)}, outside M1 to M7")
    if lef_layers != def_layers:
        faults.append(f"layers: the abstract has {' '.join(sorted(lef_layers))}, the DEF's wires and pins "
                      f"{' '.join(sorted(def_layers))}")
    notes.append(f"layers {' '.join(sorted(lef_layers))}")

    # supply straps
    for name, use in SUPPLIES.items():
        pin = lef_pins.get(name)
        if pin is None:
            faults.append(f"supply: no pin {name}")
            continue
        if pin["use"] != use:
            faults.append(f"supply: {name} has USE {pin['use']}, not {use}")
        off_layer = sorted({layer for layer, _ in pin["shapes"]} - {SUPPLY_LAYER})
        if off_layer:
            faults.append(f"supply: {name} has shapes on {' '.join(off_layer)}")
        columns = strap_columns(pin["shapes"], height)
        if len(columns) < 2:
            faults.append(f"supply: {name} has {len(columns)} full-height {SUPPLY_LAYER} straps")
            continue
        starts = [x0 for x0, _ in columns]
        pitch = max(b - a for a, b in zip(starts, starts[1:]))
        if columns[0][0] > pitch or width - columns[-1][1] > pitch:
            faults.append(f"supply: {name} straps leave {columns[0][0]:.3f} um at the west edge and "
                          f"{width - columns[-1][1]:.3f} um at the east, over their pitch of {pitch:.3f} um")
        notes.append(f"{name} {len(columns)} straps at most {pitch:.2f} um apart")

    # pins against the DEF
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    if missing:
        faults.append(f"pins: {len(missing)} DEF pins not in the abstract, such as {missing[0]}")
    if extra:
        faults.append(f"pins: {len(extra)} abstract pins not in the DEF, such as {extra[0]}")
    edges = {}
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        if (lef_pin["direction"] or "").upper() != (def_pin["direction"] or "").upper():
            faults.append(f"pins: {name} is {lef_pin['direction']} in the abstract, {def_pin['direction']} in the DEF")
        if name in SUPPLIES:
            lef_boxes = sorted((layer, tuple(round(v, 3) for v in box)) for layer, box in lef_pin["shapes"])
            def_boxes = sorted((layer, tuple(round(v, 3) for v in box)) for layer, box in def_pin["shapes"])
            if lef_boxes != def_boxes:
                faults.append(f"pins: {name}'s {len(lef_boxes)} shapes differ from the DEF's {len(def_boxes)}")
            continue
        if len(lef_pin["shapes"]) != 1 or len(def_pin["shapes"]) != 1:
            faults.append(f"pins: {name} has {len(lef_pin['shapes'])} shapes in the abstract, "
                          f"{len(def_pin['shapes'])} in the DEF")
            continue
        (lef_layer, lef_box), (def_layer, def_box) = lef_pin["shapes"][0], def_pin["shapes"][0]
        lef_edge = edge_of(lef_box, width, height)
        def_edge = edge_of(def_box, width, height)
        (lx, ly), (dx, dy) = centre(lef_box), centre(def_box)
        if lef_layer != def_layer:
            faults.append(f"pins: {name} on {lef_layer} in the abstract, {def_layer} in the DEF")
        if not lef_edge or lef_edge != def_edge:
            faults.append(f"pins: {name} on edge '{lef_edge}' in the abstract, '{def_edge}' in the DEF")
        if abs(lx - dx) > PIN_TOLERANCE_UM or abs(ly - dy) > PIN_TOLERANCE_UM:
            faults.append(f"pins: {name} at ({lx:.3f}, {ly:.3f}) in the abstract, ({dx:.3f}, {dy:.3f}) in the DEF")
        edges.setdefault((lef_edge, lef_layer), 0)
        edges[(lef_edge, lef_layer)] += 1
    notes.append("signal pins " + ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(edges.items())))
    return faults, notes


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("trim", help="drop OBS on layers that are neither routing nor cut layers")
    command.add_argument("--lef", required=True)
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("check", help="check the abstract against the routed DEF")
    command.add_argument("--lef", required=True)
    command.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args(argv)

    try:
        if args.command == "trim":
            types = tech_layer_types(args.tech_lef)
            keep = {name for name, kind in types.items() if kind in ("ROUTING", "CUT")}
            text, dropped = trim_obstructions(Path(args.lef).read_text(), keep)
            Path(args.out).write_text(text)
            summary = ", ".join(f"{layer} ({count} shapes)" for layer, count in sorted(dropped.items())) or "nothing"
            print(f"abstract: wrote {args.out}; OBS dropped on {summary}")
            return 0
        faults, notes = check(args.lef, args.def_path)
    except (OSError, ValueError, IndexError, AbstractError) as error:
        print(f"FAIL abstract: check could not run: {error}")
        return 1
    for fault in faults:
        print(f"FAIL abstract: {fault}")
    if not faults:
        print("PASS abstract: matches the routed DEF; " + "; ".join(notes))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
