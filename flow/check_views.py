#!/usr/bin/env python3
"""Check the views: no shape above M7 in the GDS and the LEF abstract, and
each mode's SDC view against the mode's own constraints and a read-back."""

import argparse
import re
import sys
from pathlib import Path

# ASAP7's GDS layers above M7 (V7, M8, V8, M9, V9), any datatype
UPPER_GDS_LAYERS = {75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}
LOWER_GDS_LAYERS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7"}
LEF_LAYERS = set(LOWER_GDS_LAYERS.values())
TOP = "trough_cpc"
# write_sdc keeps four decimals of a ps
SDC_VALUE_TOLERANCE = 1e-3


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


# SDC reading

def tcl_words(text):
    """Split one Tcl command into words, keeping {...} and [...] whole."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start = index
        if text[index] in "{[":
            opener = text[index]
            closer = "}" if opener == "{" else "]"
            depth = 0
            while index < len(text):
                if text[index] == "\\":
                    index += 2
                    continue
                if text[index] == opener:
                    depth += 1
                elif text[index] == closer:
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            if depth:
                raise ValueError(f"unbalanced {opener} in: {text[:80]}")
            index += 1
            word = text[start:index]
            words.append(word[1:-1] if opener == "{" else word)
        else:
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def object_names(word):
    """Names of a word such as [get_ports {a b}] or [list [get_pins {x}] ...]."""
    if word.startswith("["):
        inner = tcl_words(word[1:-1])
        if inner[0] == "list":
            return [name for part in inner[1:] for name in object_names(part)]
        if inner[0] in ("get_ports", "get_pins", "get_clocks", "get_nets", "get_cells", "get_lib_cells"):
            return [name for part in inner[1:] if not part.startswith("-") for name in tcl_words(part)]
        raise ValueError(f"object command not understood: {word[:80]}")
    return tcl_words(word)


def sdc_commands(path):
    """(command, words) of an SDC file, with continued lines joined."""
    commands = []
    pending = ""
    for line in Path(path).read_text().splitlines():
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        text = pending + line
        pending = ""
        words = tcl_words(text)
        commands.append((words[0], words[1:]))
    if pending:
        raise ValueError(f"{path}: ends inside a continued line")
    return commands


def source_commands(path):
    """(command, words) of the record of the mode's own SDC, one tab-separated line a call."""
    commands = []
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        fields = line.split("\t")
        commands.append((fields[0], fields[1:]))
    return commands


FLAGS = {"-min", "-max", "-rise", "-fall", "-add_delay", "-clock_fall", "-add",
         "-source_latency_included", "-network_latency_included", "-level_sensitive"}


def split_options(words):
    """Options with their values, bare flags and positional words of one command."""
    options = {}
    flags = set()
    positional = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in FLAGS:
            flags.add(word)
        elif word.startswith("-") and not re.fullmatch(r"-?[\d.]+(e-?\d+)?", word):
            options[word] = words[index + 1]
            index += 1
        else:
            positional.append(word)
        index += 1
    return options, flags, positional


def constraints(commands):
    """Clocks, propagated clocks and port delays that the commands set."""
    clocks = {}
    propagated = set()
    delays = {}
    for command, words in commands:
        if command in ("create_clock", "create_generated_clock"):
            options, flags, positional = split_options(words)
            name = options.get("-name")
            sources = sorted(n for word in positional for n in object_names(word))
            if name is None:
                name = sources[0]
            period = float(options["-period"]) if "-period" in options else None
            waveform = tuple(float(v) for v in tcl_words(options["-waveform"])) if "-waveform" in options \
                else ((0.0, period / 2) if period is not None else None)
            extra = tuple(sorted((k, v) for k, v in options.items() if k not in ("-name", "-period", "-waveform")))
            clocks[name] = (period, waveform, tuple(sources), extra)
        elif command == "set_propagated_clock":
            propagated.update(n for word in words for n in object_names(word))
        elif command in ("set_input_delay", "set_output_delay"):
            options, flags, positional = split_options(words)
            if len(positional) != 2:
                raise ValueError(f"{command} with {len(positional)} positional words: {' '.join(words)[:120]}")
            value = float(positional[0])
            ports = object_names(positional[1])
            clock = object_names(options["-clock"])[0] if "-clock" in options else None
            reference = object_names(options["-reference_pin"])[0] if "-reference_pin" in options else None
            clock_edge = "fall" if "-clock_fall" in flags else "rise"
            sides = [s for s in ("min", "max") if f"-{s}" in flags] or ["min", "max"]
            edges = [e for e in ("rise", "fall") if f"-{e}" in flags] or ["rise", "fall"]
            kind = "input" if command == "set_input_delay" else "output"
            for port in ports:
                for side in sides:
                    for edge in edges:
                        if "-add_delay" not in flags:
                            for key in [k for k in delays if k[:2] == (kind, port) and k[4:] == (side, edge)]:
                                del delays[key]
                        delays[(kind, port, clock, clock_edge, side, edge)] = (value, reference)
    return clocks, propagated, delays


def compare_constraints(expected, found, what):
    """Faults where found differs from expected."""
    faults = []
    clocks, propagated, delays = expected
    other_clocks, other_propagated, other_delays = found
    if set(clocks) != set(other_clocks):
        faults.append(f"{what}: clocks {' '.join(sorted(other_clocks))}, expected {' '.join(sorted(clocks))}")
    for name in sorted(set(clocks) & set(other_clocks)):
        (period, waveform, sources, extra), (other_period, other_waveform, other_sources, other_extra) = \
            clocks[name], other_clocks[name]
        if (period is None) != (other_period is None) or (period is not None and abs(period - other_period) > SDC_VALUE_TOLERANCE):
            faults.append(f"{what}: clock {name} has period {other_period}, expected {period}")
        elif waveform and other_waveform and any(abs(a - b) > SDC_VALUE_TOLERANCE for a, b in zip(waveform, other_waveform)):
            faults.append(f"{what}: clock {name} has waveform {other_waveform}, expected {waveform}")
        if sources != other_sources:
            faults.append(f"{what}: clock {name} on {' '.join(other_sources)}, expected {' '.join(sources)}")
    if propagated != other_propagated:
        faults.append(f"{what}: propagated clocks {' '.join(sorted(other_propagated))}, expected {' '.join(sorted(propagated))}")
    missing = sorted(set(delays) - set(other_delays))
    extra = sorted(set(other_delays) - set(delays))
    if missing:
        faults.append(f"{what}: {len(missing)} port delays missing, such as {' '.join(str(v) for v in missing[0])}")
    if extra:
        faults.append(f"{what}: {len(extra)} port delays not expected, such as {' '.join(str(v) for v in extra[0])}")
    changed = [key for key in set(delays) & set(other_delays)
               if abs(delays[key][0] - other_delays[key][0]) > SDC_VALUE_TOLERANCE or delays[key][1] != other_delays[key][1]]
    if changed:
        key = sorted(changed)[0]
        faults.append(f"{what}: {len(changed)} port delays differ, such as {key[0]} {key[1]} {key[4]} {key[5]}: "
                      f"{other_delays[key]} against {delays[key]}")
    return faults


def check_sdc(folder, mode):
    """Faults of one mode's SDC view, and a summary."""
    folder = Path(folder)
    view = folder / f"{TOP}_{mode}.sdc"
    logs = folder / "logs"
    source = constraints(source_commands(logs / f"sdc_{mode}.source.tsv"))
    written = constraints(sdc_commands(view))
    readback_path = logs / f"sdc_{mode}.readback.sdc"
    readback = constraints(sdc_commands(readback_path))
    if not source[0] or not source[2]:
        raise ValueError(f"the record of the {mode} constraints has no clock or no port delay")
    faults = compare_constraints(source, written, f"{view.name} against the {mode} constraints")
    faults += compare_constraints(written, readback, f"{view.name} read back")

    # The read-back session writes the constraints again; apart from the
    # header, that text must be the view's own.
    body = [line for line in view.read_text().splitlines() if not line.startswith("#")]
    again = [line for line in readback_path.read_text().splitlines() if not line.startswith("#")]
    if body != again:
        first = next(i for i, (a, b) in enumerate(zip(body + [""], again + [""])) if a != b)
        faults.append(f"{view.name} read back: written again it differs from line {first + 1} of its body")
    # the session's own log as well as what read_sdc printed
    messages = (logs / f"sdc_{mode}.readback.log").read_text() + (logs / f"sdc_readback_{mode}.log").read_text()
    complaints = [line for line in messages.splitlines() if re.search(r"\b(WARNING|ERROR)\b", line)]
    if complaints:
        faults.append(f"{view.name} read back with {len(complaints)} warnings or errors, the first: {complaints[0]}")
    clocks, propagated, delays = written
    ports = {key[1] for key in delays}
    summary = (f"{view.name}: clocks {' '.join(sorted(clocks))} (propagated {' '.join(sorted(propagated))}), "
               f"{len(delays)} port delays on {len(ports)} ports as the {mode} constraints set them; read back clean")
    return faults, summary


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--sdc-dir", help="views folder, with the SDC views and their records in logs/")
    parser.add_argument("--modes", nargs="+", default=[])
    args = parser.parse_args(argv)
    if bool(args.sdc_dir) != bool(args.modes):
        parser.error("--sdc-dir and --modes go together")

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
        stray = sorted(set(layers) - LEF_LAYERS)
        if stray:
            print("FAIL lef: shapes on " + ", ".join(stray) + ", outside M1 to M7")
            failed += 1
        else:
            print(f"PASS lef: pins and obstructions on {' '.join(sorted(layers))} only")
    except (OSError, ValueError) as error:
        print(f"FAIL lef: check could not run: {error}")
        failed += 1

    for mode in args.modes:
        try:
            faults, summary = check_sdc(args.sdc_dir, mode)
        except (OSError, ValueError, KeyError, IndexError) as error:
            print(f"FAIL sdc {mode}: check could not run: {error}")
            failed += 1
            continue
        for fault in faults:
            print(f"FAIL sdc {mode}: {fault}")
        if faults:
            failed += 1
        else:
            print(f"PASS sdc {mode}: {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
