#!/usr/bin/env python3
"""Check the block's Liberty models against the block's own port timing."""

import argparse
import re
import sys
from pathlib import Path

GROUPS = ["tap_inputs", "link_inputs", "fault_pulse", "link_outputs"]


class LibertyError(Exception):
    pass


# wrapper netlist

def cell_ports(text, cell):
    """Ports of a Liberty cell in order, as (name, direction, width or None)."""
    start = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text)
    if start is None:
        raise LibertyError(f"no cell {cell}")
    widths = {}
    for match in re.finditer(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        width = re.search(r"bit_width\s*:\s*(\d+)", match.group(2))
        if width:
            widths[match.group(1)] = int(width.group(1))
    ports = []
    depth = 0
    index = start.end()
    group = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\}|direction\s*:\s*(\w+)')
    current = None
    while index < len(text):
        match = group.search(text, index)
        if match is None:
            raise LibertyError(f"cell {cell} never ends")
        index = match.end()
        if match.group(0) == "}":
            if depth == 0:
                return ports
            depth -= 1
            if depth == 0:
                current = None
            continue
        if match.group(3):
            if depth == 1 and current is not None and current[1] is None:
                current[1] = match.group(3)
            continue
        kind, name = match.group(1), match.group(2)
        if depth == 0 and kind in ("pin", "bus"):
            width = None
            if kind == "bus":
                bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", text[index:index + 200])
                if bus_type is None or bus_type.group(1) not in widths:
                    raise LibertyError(f"bus {name} has no known bus_type")
                width = widths[bus_type.group(1)]
            current = [name, None, width]
            ports.append(current)
        depth += 1
    raise LibertyError(f"cell {cell} never ends")


def wrapper(lib_path, top):
    ports = cell_ports(Path(lib_path).read_text(), top)
    if not ports:
        raise LibertyError(f"{lib_path}: cell {top} has no pins")
    lines = [f"// one {top} model", f"module {top}_wrapper ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        if direction not in ("input", "output", "inout"):
            raise LibertyError(f"{lib_path}: pin {name} has direction {direction}")
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name, _, _ in ports)
    lines += [f"  {top} u_block (\n    {connections});", "endmodule", ""]
    return "\n".join(lines), len(ports)


# port timing reports

def parse_path(text):
    """Slack, data arrival and the launch and capture clock delays of one full path report."""
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack\s+\((?:MET|VIOLATED)\)", text, re.M)
    arrival = re.search(r"^\s*(-?[\d.]+)\s+data arrival time", text, re.M)
    if slack is None or arrival is None:
        raise LibertyError("a path without slack or arrival")
    head, _, tail = text.partition("data arrival time")
    # network delay of the launch clock, ahead of the arrival, and of the
    # capture clock after it; an ideal clock at the wrapper's pin has none
    launch = re.search(r"^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock network delay", head, re.M)
    capture = re.search(r"^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock network delay", tail, re.M)
    credit = re.search(r"^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism", text, re.M)
    start = re.search(r"^Startpoint:\s*(\S+)", text, re.M)
    end = re.search(r"^Endpoint:\s*(\S+)", text, re.M)
    return {
        "slack": float(slack.group(1)),
        "arrival": float(arrival.group(1)),
        "launch": float(launch.group(1)) if launch else 0.0,
        "capture": float(capture.group(1)) if capture else 0.0,
        "credit": float(credit.group(1)) if credit else 0.0,
        "start": start.group(1) if start else "?",
        "end": end.group(1) if end else "?",
    }


def read_ports(path):
    """{(group, kind): path} of one side's report."""
    sections = {}
    current = None
    for line in Path(path).read_text().splitlines(keepends=True):
        match = re.match(r"^== (\w+) (max|min)\s*$", line)
        if match:
            current = (match.group(1), match.group(2))
            sections[current] = ""
        elif current:
            sections[current] += line
    found = {}
    for group in GROUPS:
        for kind in ("max", "min"):
            if (group, kind) not in sections:
                raise LibertyError(f"{path}: no section {group} {kind}")
            text = sections[(group, kind)]
            if "No paths found" in text or not text.strip():
                raise LibertyError(f"{path}: no path for {group} {kind}")
            found[(group, kind)] = parse_path(text)
    return found


def figures(block, model):
    """Rows of (group, figure, model, block) in ps, with the model counted as the block counts.

    The block's budgets start at a reference register's clock pin; the
    wrapper has none, so its budgets start at the clock pin. An input's
    model slack is moved by the block's launch clock delay, and an
    output's by its capture clock delay. Slack is compared without the
    reconvergence credit that the block takes between its launching
    register and the reference register, which no top shares.
    """
    rows = []
    for group in GROUPS:
        inputs = group.endswith("inputs")
        for kind, name in (("max", "setup slack"), ("min", "hold slack")):
            b, m = block[(group, kind)], model[(group, kind)]
            if inputs:
                shift = b["launch"] - m["launch"]
                value = m["slack"] - shift if kind == "max" else m["slack"] + shift
            else:
                shift = b["capture"] - m["capture"]
                value = m["slack"] + shift if kind == "max" else m["slack"] - shift
            # the credit adds to the required time of setup and takes from that of hold
            sign = 1 if kind == "max" else -1
            rows.append((group, name, value - sign * m["credit"], b["slack"] - sign * b["credit"]))
        if not inputs:
            for kind, name in (("max", "clock to output, late"), ("min", "clock to output, early")):
                rows.append((group, name, model[(group, kind)]["arrival"], block[(group, kind)]["arrival"]))
    return rows


def compare(folder, corners, tolerance):
    """Report lines and the count of figures over the tolerance."""
    lines = []
    over = 0
    for corner in corners:
        block = read_ports(Path(folder) / f"liberty_block_{corner}.rpt")
        model = read_ports(Path(folder) / f"liberty_model_{corner}.rpt")
        lines.append(f"== {corner} (ps; tolerance {tolerance:g})")
        lines.append(f"{'ports':14}{'figure':24}{'model':>10}{'block':>10}{'diff':>8}")
        for group, name, value, reference in figures(block, model):
            difference = value - reference
            verdict = ""
            if abs(difference) > tolerance:
                over += 1
                verdict = "  over"
            lines.append(f"{group:14}{name:24}{value:>10.1f}{reference:>10.1f}{difference:>8.1f}{verdict}")
    return lines, over


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("wrapper", help="write a netlist with one instance of the model")
    command.add_argument("--lib", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("compare", help="compare the model's port timing with the block's")
    command.add_argument("--dir", required=True, help="folder with liberty_block_C.rpt and liberty_model_C.rpt")
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--tolerance", type=float, required=True, help="ps")
    command.add_argument("--out")
    args = parser.parse_args(argv)

    try:
        if args.command == "wrapper":
            text, count = wrapper(args.lib, args.top)
            Path(args.out).write_text(text)
            print(f"liberty: wrapper {args.out} with {count} ports")
            return 0
        lines, over = compare(args.dir, args.corners, args.tolerance)
    except (OSError, ValueError, LibertyError) as error:
        print(f"FAIL liberty: check could not run: {error}")
        return 1
    verdict = (f"FAIL liberty: {over} figures differ from the block by more than {args.tolerance:g} ps" if over
               else f"PASS liberty: every figure within {args.tolerance:g} ps of the block")
    text = "\n".join(lines + [verdict]) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
